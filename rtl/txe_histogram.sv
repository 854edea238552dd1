// ----------------------------------------------------------------------------
// txe_histogram.sv
// Eight-entry color histogram and seed ranking
// ----------------------------------------------------------------------------

module txe_histogram (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         clear,
    input  logic         incoming_valid,
    input  logic [47:0]  incoming,
    input  logic         pair_valid,
    input  logic [47:0]  pair,
    input  logic         rank_enable,
    output logic [1:0]   entry_first,
    output logic [1:0]   entry_second,
    output logic [7:0]   entry_used,
    output logic         untracked,
    output logic [95:0]  palette,
    output logic [95:0]  seeds
);

    logic [23:0] color [8];
    logic [6:0]  count [8];
    logic [7:0]  used;
    logic        untracked_reg;

    logic [23:0] pixel_first;
    logic [23:0] pixel_second;
    logic [7:0]  match_first;
    logic [7:0]  match_second;
    logic [7:0]  create_first;
    logic [7:0]  create_second;
    logic [7:0]  used_after_first;
    logic [7:0]  increment_first;
    logic [7:0]  increment_second;
    logic        hit_first;
    logic        hit_second;

    logic [7:0]  color_clk;
    logic        compare_clk;
    logic        count_clk;
    logic        rank_clk;

    // ------------------------------------------------------------------------
    // Compare stage
    // ------------------------------------------------------------------------

    // The incoming beat is compared with the entries while the beat ahead of
    // it is still being entered. Entries that the beat ahead creates are
    // caught by comparing with its pixels and using its create vectors.
    logic [23:0] incoming_first;
    logic [23:0] incoming_second;
    logic [7:0]  stored_match_first;
    logic [7:0]  stored_match_second;
    logic        same_color;
    logic        first_as_first;
    logic        first_as_second;
    logic        second_as_first;
    logic        second_as_second;
    logic [7:0]  created_first;
    logic [7:0]  created_second;

    assign incoming_first  = incoming[23:0];
    assign incoming_second = incoming[47:24];

    txe_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (incoming_valid),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    // Entries left from the previous block are masked on a first beat
    always_ff @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_match_first  <= 8'd0;
            stored_match_second <= 8'd0;
            same_color          <= 1'b0;
            first_as_first      <= 1'b0;
            first_as_second     <= 1'b0;
            second_as_first     <= 1'b0;
            second_as_second    <= 1'b0;
        end else begin
            for (int j = 0; j < 8; j++) begin
                stored_match_first[j]  <= !clear && used[j] && color[j] == incoming_first;
                stored_match_second[j] <= !clear && used[j] && color[j] == incoming_second;
            end
            same_color       <= incoming_first == incoming_second;
            first_as_first   <= incoming_first == pair[23:0];
            first_as_second  <= incoming_first == pair[47:24];
            second_as_first  <= incoming_second == pair[23:0];
            second_as_second <= incoming_second == pair[47:24];
        end
    end

    // ------------------------------------------------------------------------
    // Update stage, two pixels a cycle
    // ------------------------------------------------------------------------

    assign pixel_first  = pair[23:0];
    assign pixel_second = pair[47:24];

    assign match_first  = stored_match_first
                        | (first_as_first ? created_first : 8'd0)
                        | (first_as_second ? created_second : 8'd0);
    assign match_second = stored_match_second
                        | (second_as_first ? created_first : 8'd0)
                        | (second_as_second ? created_second : 8'd0);

    // The lowest unused entry is the next one handed out, none once all are used
    assign hit_first        = |match_first;
    assign create_first     = hit_first ? 8'd0 : ~used & {used[6:0], 1'b1};
    assign used_after_first = used | create_first;

    // The second pixel also matches an entry that the first pixel just made
    assign hit_second    = |match_second || (same_color && |create_first);
    assign create_second = hit_second ? 8'd0 : ~used_after_first & {used_after_first[6:0], 1'b1};

    assign increment_first  = match_first | create_first;
    assign increment_second = match_second | (same_color ? create_first : 8'd0) | create_second;

    // Low two bits of the entry number, enough for an exact mask
    assign entry_first[0]  = |(increment_first & 8'b1010_1010);
    assign entry_first[1]  = |(increment_first & 8'b1100_1100);
    assign entry_second[0] = |(increment_second & 8'b1010_1010);
    assign entry_second[1] = |(increment_second & 8'b1100_1100);

    // ------------------------------------------------------------------------
    // Entry colors
    // ------------------------------------------------------------------------

    for (genvar j = 0; j < 8; j++) begin : g_color
        txe_clock_gate u_gate (
            .clk         (clk),
            .enable      (pair_valid && (create_first[j] || create_second[j])),
            .test_enable (scan_en),
            .gated_clk   (color_clk[j])
        );

        logic [23:0] entry_color;

        always_ff @(posedge color_clk[j]) begin
            if (create_first[j]) begin
                entry_color <= pixel_first;
            end else begin
                entry_color <= pixel_second;
            end
        end

        assign color[j] = entry_color;
    end

    // ------------------------------------------------------------------------
    // Counts and occupancy
    // ------------------------------------------------------------------------

    txe_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (clear || pair_valid),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            used           <= 8'd0;
            untracked_reg  <= 1'b0;
            created_first  <= 8'd0;
            created_second <= 8'd0;
            for (int j = 0; j < 8; j++) begin
                count[j] <= 7'd0;
            end
        end else if (clear) begin
            used           <= 8'd0;
            untracked_reg  <= 1'b0;
            created_first  <= 8'd0;
            created_second <= 8'd0;
            for (int j = 0; j < 8; j++) begin
                count[j] <= 7'd0;
            end
        end else begin
            used           <= used_after_first | create_second;
            created_first  <= create_first;
            created_second <= create_second;
            untracked_reg  <= untracked_reg || increment_first == 8'd0 || increment_second == 8'd0;
            for (int j = 0; j < 8; j++) begin
                count[j] <= count[j] + 7'(increment_first[j]) + 7'(increment_second[j]);
            end
        end
    end

    assign entry_used = used;
    assign untracked  = untracked_reg;

    // Entries 0 to 3 form the palette of an exact block
    for (genvar j = 0; j < 4; j++) begin : g_palette
        assign palette[24*j +: 24] = color[j];
    end

    // ------------------------------------------------------------------------
    // Seed ranking
    // ------------------------------------------------------------------------

    // Entry k ranks above entry j when its count is higher, or equal with k < j.
    // Unused entries hold count 0 and come after every used one. Bit
    // j*(j-1)/2 + k holds count[k] >= count[j] for each pair k < j.
    logic [27:0] ahead;
    logic [27:0] ahead_reg;
    logic [2:0]  rank [8];

    for (genvar j = 1; j < 8; j++) begin : g_ahead
        for (genvar k = 0; k < j; k++) begin : g_lower
            assign ahead[j*(j-1)/2 + k] = count[k] >= count[j];
        end
    end

    txe_clock_gate u_rank_gate (
        .clk         (clk),
        .enable      (rank_enable),
        .test_enable (scan_en),
        .gated_clk   (rank_clk)
    );

    always_ff @(posedge rank_clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_reg <= 28'd0;
        end else begin
            ahead_reg <= ahead;
        end
    end

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            rank[j] = 3'd0;
            for (int k = 0; k < 8; k++) begin
                if (k < j) begin
                    rank[j] = rank[j] + 3'(ahead_reg[j*(j-1)/2 + k]);
                end else if (k > j) begin
                    rank[j] = rank[j] + 3'(!ahead_reg[k*(k-1)/2 + j]);
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            seeds[24*i +: 24] = 24'd0;
            for (int j = 0; j < 8; j++) begin
                if (rank[j] == 3'(i)) begin
                    seeds[24*i +: 24] = seeds[24*i +: 24] | color[j];
                end
            end
        end
    end

endmodule
