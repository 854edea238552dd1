// ----------------------------------------------------------------------------
// txe_lane.sv
// Text-block lane with clustering and cache
// ----------------------------------------------------------------------------

module txe_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,

    output logic         lane_free,
    input  logic         beat_valid,
    input  logic [47:0]  beat_data,
    input  logic         beat_first,
    input  logic         new_frame,
    input  logic [15:0]  thresh,
    input  logic         cache_en,
    input  logic         pass2_en,

    output logic         rec_valid,
    input  logic         rec_ready,
    output logic [1:0]   rec_type,
    output logic [2:0]   rec_ncolors,
    output logic [3:0]   rec_hit,
    output logic [95:0]  rec_palette,
    output logic [31:0]  rec_index,
    output logic [127:0] rec_mask,
    output logic [3:0]   rec_slot,

    output logic         slot_req,
    input  logic         slot_gnt,
    input  logic [3:0]   slot_id,
    output logic         wr_valid,
    input  logic         wr_ready,
    output logic [4:0]   wr_word,
    output logic [47:0]  wr_data
);

    localparam logic [1:0] TYPE_MASK1   = 2'd0;
    localparam logic [1:0] TYPE_EXACT   = 2'd1;
    localparam logic [1:0] TYPE_CLUSTER = 2'd2;
    localparam logic [1:0] TYPE_DCT     = 2'd3;

    function automatic logic [7:0] color_hash(input logic [23:0] color);
        logic [7:0] y;
        logic [7:0] cb;
        logic [7:0] cr;
        y  = color[23:16];
        cb = color[15:8];
        cr = color[7:0];
        return y ^ {cb[4:0], cb[7:5]} ^ {cr[2:0], cr[7:3]};
    endfunction

    typedef enum logic [3:0] {
        IDLE,
        LOAD,
        RANK,
        SEED,
        PASS,
        DECIDE,
        REFRESH,
        LOOKUP,
        POST,
        SLOT,
        WRITE
    } state_t;

    state_t       state;

    logic         accept;
    logic [47:0]  incoming;
    logic [5:0]   beat_count;
    logic         pair_valid;
    logic [4:0]   pair_index;
    logic [47:0]  pair_data;
    logic         pair_clk;

    logic         attribute_clk;
    logic [15:0]  block_thresh;
    logic         block_cache_en;
    logic         block_pass2_en;
    logic         cache_clear;

    logic [1:0]   entry_first;
    logic [1:0]   entry_second;
    logic [7:0]   entry_used;
    logic         untracked;
    logic [95:0]  exact_palette;
    logic [95:0]  seeds;

    logic [6:0]   read_count;
    logic         pass_read;
    logic         word_load;
    logic         store_read;
    logic [47:0]  store_pair;
    logic         pixel_valid;

    logic         accumulate_clear;
    logic         second_pass;
    logic [2:0]   refresh_step;
    logic [95:0]  centroids;
    logic         choice_valid;
    logic [1:0]   choice;
    logic [15:0]  error;
    logic [5:0]   choice_count;

    logic [1:0]   block_type;
    logic [2:0]   block_ncolors;
    logic [95:0]  palette;
    logic         cache_start;
    logic         cache_done;
    logic [3:0]   cache_hit;

    logic [127:0] assignment;
    logic [7:0]   assignment_clk;
    logic [3:0]   slot;

    logic         lane_active;
    logic         lane_clk;

    logic         post_mask;
    logic         post_dct;
    logic         record_clk;
    logic         payload_clk;
    logic [127:0] mask_packed;

    // ------------------------------------------------------------------------
    // Lane clock
    // ------------------------------------------------------------------------

    // Every register of the lane holds while it is idle with no beat arriving
    // and no record to hand over, so the whole lane sits behind one gate.
    assign lane_active = state != IDLE || beat_valid || rec_valid || cache_clear;

    txe_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_active),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // ------------------------------------------------------------------------
    // Beat input
    // ------------------------------------------------------------------------

    assign lane_free = state == IDLE;
    assign accept    = beat_valid && ((state == IDLE && beat_first) || (state == LOAD && !beat_count[5]));

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count  <= 6'd0;
            pair_valid  <= 1'b0;
            pair_index  <= 5'd0;
            cache_clear <= 1'b0;
        end else begin
            pair_valid  <= accept;
            cache_clear <= state == IDLE && beat_valid && beat_first && new_frame;
            if (accept) begin
                pair_index <= state == IDLE ? 5'd0 : beat_count[4:0];
                beat_count <= state == IDLE ? 6'd1 : beat_count + 6'd1;
            end
        end
    end

    // The beat bus is shared by all lanes. Gating it with this lane's valid
    // keeps the histogram comparators still while other lanes load.
    assign incoming = beat_valid ? beat_data : 48'd0;

    txe_clock_gate u_pair_gate (
        .clk         (lane_clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_data <= beat_data;
    end

    // Attributes of the block, taken with its first beat
    txe_clock_gate u_attribute_gate (
        .clk         (lane_clk),
        .enable      (state == IDLE && beat_valid && beat_first),
        .test_enable (scan_en),
        .gated_clk   (attribute_clk)
    );

    always_ff @(posedge attribute_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_thresh   <= 16'd0;
            block_cache_en <= 1'b0;
            block_pass2_en <= 1'b0;
        end else begin
            block_thresh   <= thresh;
            block_cache_en <= cache_en;
            block_pass2_en <= pass2_en;
        end
    end

    // ------------------------------------------------------------------------
    // Block store and histogram
    // ------------------------------------------------------------------------

    assign pass_read  = state == PASS && !read_count[6];
    assign word_load  = state == WRITE && !read_count[6] && (!wr_valid || wr_ready);
    assign store_read = (pass_read && !read_count[0]) || word_load;

    txe_lane_store u_store (
        .clk         (lane_clk),
        .scan_en     (scan_en),
        .write_valid (pair_valid),
        .write_index (pair_index),
        .write_pair  (pair_data),
        .read_enable (store_read),
        .read_shift  (pass_read && read_count[0]),
        .read_index  (read_count[5:1]),
        .read_pair   (store_pair)
    );

    txe_histogram u_histogram (
        .clk            (lane_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .clear          (state == IDLE && beat_valid && beat_first),
        .incoming_valid (accept),
        .incoming       (incoming),
        .pair_valid     (pair_valid),
        .pair           (pair_data),
        .rank_enable    (state == RANK),
        .entry_first    (entry_first),
        .entry_second   (entry_second),
        .entry_used     (entry_used),
        .untracked      (untracked),
        .palette        (exact_palette),
        .seeds          (seeds)
    );

    // ------------------------------------------------------------------------
    // Cluster passes
    // ------------------------------------------------------------------------

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
        end else begin
            pixel_valid <= pass_read;
        end
    end

    assign accumulate_clear = state == SEED || (state == REFRESH && refresh_step == 3'd7);

    txe_cluster u_cluster (
        .clk          (lane_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .seed_load    (state == SEED),
        .seeds        (seeds),
        .clear        (accumulate_clear),
        .pixel_valid  (pixel_valid),
        .pixel        (store_pair[23:0]),
        .refresh      (state == REFRESH),
        .refresh_step (refresh_step),
        .centroids    (centroids),
        .choice_valid (choice_valid),
        .choice       (choice),
        .error        (error)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            choice_count <= 6'd0;
        end else if (accumulate_clear) begin
            choice_count <= 6'd0;
        end else if (choice_valid) begin
            choice_count <= choice_count + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pixel assignments
    // ------------------------------------------------------------------------

    // Loading writes the low two bits of each pixel's entry number, and each
    // pass overwrites them with its cluster choices. Group g holds pixels
    // 8g to 8g+7.
    for (genvar g = 0; g < 8; g++) begin : g_assignment
        txe_clock_gate u_gate (
            .clk         (lane_clk),
            .enable      ((pair_valid && pair_index[4:2] == g) || (choice_valid && choice_count[5:3] == g)),
            .test_enable (scan_en),
            .gated_clk   (assignment_clk[g])
        );

        logic [15:0] group;

        always_ff @(posedge assignment_clk[g]) begin
            for (int f = 0; f < 8; f++) begin
                if (pair_valid && pair_index[1:0] == 2'(f / 2)) begin
                    group[2*f +: 2] <= f % 2 == 1 ? entry_second : entry_first;
                end else if (choice_valid && choice_count[2:0] == 3'(f)) begin
                    group[2*f +: 2] <= choice;
                end
            end
        end

        assign assignment[16*g +: 16] = group;
    end

    // ------------------------------------------------------------------------
    // Cache lookups
    // ------------------------------------------------------------------------

    assign palette = block_type == TYPE_CLUSTER ? centroids : exact_palette;

    txe_cache u_cache (
        .clk       (lane_clk),
        .ram_clk   (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .clear     (cache_clear),
        .start     (cache_start),
        .entries   (block_ncolors),
        .palette   (palette),
        .done      (cache_done),
        .hit       (cache_hit)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic         exact_single;
    logic         exact_double;
    logic         within_thresh;

    assign exact_single  = !untracked && !entry_used[2];
    assign exact_double  = !untracked && !entry_used[4];
    assign within_thresh = error <= block_thresh;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            read_count    <= 7'd0;
            second_pass   <= 1'b0;
            refresh_step  <= 3'd0;
            block_type    <= TYPE_MASK1;
            block_ncolors <= 3'd0;
            cache_start   <= 1'b0;
        end else begin
            cache_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (beat_valid && beat_first) begin
                        state <= LOAD;
                    end
                end

                LOAD: begin
                    if (pair_valid && pair_index == 5'd31) begin
                        state <= RANK;
                    end
                end

                RANK: begin
                    if (exact_double) begin
                        block_type <= exact_single ? TYPE_MASK1 : TYPE_EXACT;
                        if (entry_used[3]) begin
                            block_ncolors <= 3'd4;
                        end else if (entry_used[2]) begin
                            block_ncolors <= 3'd3;
                        end else if (entry_used[1]) begin
                            block_ncolors <= 3'd2;
                        end else begin
                            block_ncolors <= 3'd1;
                        end
                        if (block_cache_en) begin
                            state       <= LOOKUP;
                            cache_start <= 1'b1;
                        end else begin
                            state <= POST;
                        end
                    end else begin
                        state <= SEED;
                    end
                end

                SEED: begin
                    state       <= PASS;
                    read_count  <= 7'd0;
                    second_pass <= 1'b0;
                end

                PASS: begin
                    if (pass_read) begin
                        read_count <= read_count + 7'd1;
                    end
                    if (choice_valid && choice_count == 6'd63) begin
                        state <= DECIDE;
                    end
                end

                DECIDE: begin
                    if (within_thresh) begin
                        block_type    <= TYPE_CLUSTER;
                        block_ncolors <= 3'd4;
                        if (block_cache_en) begin
                            state       <= LOOKUP;
                            cache_start <= 1'b1;
                        end else begin
                            state <= POST;
                        end
                    end else if (!second_pass && block_pass2_en) begin
                        state        <= REFRESH;
                        refresh_step <= 3'd0;
                    end else begin
                        block_type <= TYPE_DCT;
                        state      <= SLOT;
                    end
                end

                REFRESH: begin
                    refresh_step <= refresh_step + 3'd1;
                    if (refresh_step == 3'd7) begin
                        state       <= PASS;
                        read_count  <= 7'd0;
                        second_pass <= 1'b1;
                    end
                end

                LOOKUP: begin
                    if (cache_done) begin
                        state <= POST;
                    end
                end

                POST: begin
                    if (post_mask) begin
                        state <= IDLE;
                    end
                end

                SLOT: begin
                    if (slot_req && slot_gnt) begin
                        state      <= WRITE;
                        read_count <= 7'd0;
                    end
                end

                WRITE: begin
                    if (word_load) begin
                        read_count <= read_count + 7'd2;
                    end
                    if (post_dct) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Staging write
    // ------------------------------------------------------------------------

    // A slot is asked for only once the previous record has been taken
    assign slot_req = state == SLOT && !rec_valid;
    assign wr_data  = store_pair;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot     <= 4'd0;
            wr_valid <= 1'b0;
            wr_word  <= 5'd0;
        end else begin
            if (slot_req && slot_gnt) begin
                slot <= slot_id;
            end
            if (word_load) begin
                wr_valid <= 1'b1;
                wr_word  <= read_count[5:1];
            end else if (wr_ready) begin
                wr_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Record
    // ------------------------------------------------------------------------

    assign post_mask = state == POST && (!rec_valid || rec_ready);
    assign post_dct  = state == WRITE && wr_valid && wr_ready && wr_word == 5'd31;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
        end else if (post_mask || post_dct) begin
            rec_valid <= 1'b1;
        end else if (rec_ready) begin
            rec_valid <= 1'b0;
        end
    end

    txe_clock_gate u_record_gate (
        .clk         (lane_clk),
        .enable      (post_mask || post_dct),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_type    <= TYPE_MASK1;
            rec_ncolors <= 3'd0;
            rec_hit     <= 4'd0;
            rec_slot    <= 4'd0;
        end else begin
            rec_type    <= block_type;
            rec_ncolors <= post_dct ? 3'd0 : block_ncolors;
            rec_hit     <= post_mask && block_cache_en ? cache_hit : 4'd0;
            rec_slot    <= slot;
        end
    end

    // A 1-bit mask keeps bit 0 of each entry number
    for (genvar p = 0; p < 64; p++) begin : g_mask
        assign mask_packed[p]      = assignment[2*p];
        assign mask_packed[64 + p] = 1'b0;
    end

    txe_clock_gate u_payload_gate (
        .clk         (lane_clk),
        .enable      (post_mask),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        rec_palette <= palette;
        if (block_type == TYPE_MASK1) begin
            rec_mask <= mask_packed;
        end else begin
            rec_mask <= assignment;
        end
    end

    // Cache index of each palette entry, as the cache hashes it
    for (genvar i = 0; i < 4; i++) begin : g_index
        assign rec_index[8*i +: 8] = color_hash(rec_palette[24*i +: 24]);
    end

endmodule
