// ----------------------------------------------------------------------------
// txe_cache.sv
// Direct-mapped 256-entry color cache
// ----------------------------------------------------------------------------

module txe_cache (
    input  logic        clk,
    input  logic        ram_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        clear,
    input  logic        start,
    input  logic [2:0]  entries,
    input  logic [95:0] palette,
    output logic        done,
    output logic [3:0]  hit
);

    function automatic logic [7:0] color_hash(input logic [23:0] color);
        logic [7:0] y;
        logic [7:0] cb;
        logic [7:0] cr;
        y  = color[23:16];
        cb = color[15:8];
        cr = color[7:0];
        return y ^ {cb[4:0], cb[7:5]} ^ {cr[2:0], cr[7:3]};
    endfunction

    // ------------------------------------------------------------------------
    // Lookup sequencer
    // ------------------------------------------------------------------------

    // Each entry takes four cycles: load, read, capture, compare. The
    // write-back of a miss overlaps the load of the next entry.
    localparam logic [1:0] PHASE_LOAD    = 2'd0;
    localparam logic [1:0] PHASE_READ    = 2'd1;
    localparam logic [1:0] PHASE_CAPTURE = 2'd2;
    localparam logic [1:0] PHASE_COMPARE = 2'd3;

    logic        active;
    logic [1:0]  phase;
    logic [1:0]  entry;
    logic        last_entry;
    logic        match;

    assign last_entry = 3'(entry) + 3'd1 == entries;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            phase  <= PHASE_LOAD;
            entry  <= 2'd0;
            done   <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                active <= 1'b1;
                phase  <= PHASE_READ;
                entry  <= 2'd0;
            end else if (active) begin
                phase <= phase + 2'd1;
                if (phase == PHASE_COMPARE) begin
                    entry <= entry + 2'd1;
                    if (last_entry) begin
                        active <= 1'b0;
                        done   <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry under lookup
    // ------------------------------------------------------------------------

    logic        load;
    logic [1:0]  load_entry;
    logic [23:0] color;
    logic [7:0]  address;
    logic        entry_clk;

    // The start cycle loads entry 0
    assign load       = start || (active && phase == PHASE_LOAD);
    assign load_entry = start ? 2'd0 : entry;

    txe_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        color   <= palette[24*load_entry +: 24];
        address <= color_hash(palette[24*load_entry +: 24]);
    end

    // ------------------------------------------------------------------------
    // SRAM
    // ------------------------------------------------------------------------

    logic        ram_enable;
    logic        ram_write;
    logic [31:0] ram_rdata;
    logic [23:0] stored;
    logic        capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
        end else if (load) begin
            ram_enable <= 1'b1;
            ram_write  <= 1'b0;
        end else if (active && phase == PHASE_COMPARE) begin
            ram_enable <= !match;
            ram_write  <= !match;
        end else begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
        end
    end

    // The SRAM takes the free clock and gates it in its wrapper, since the
    // layout gives every SRAM clock pin its own early branch from the root.
    txe_sram_256x32 u_ram (
        .clk            (ram_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .access_pending (ram_enable),
        .en             (ram_enable),
        .we             (ram_write),
        .addr           (address),
        .wdata          ({8'd0, color}),
        .rdata          (ram_rdata)
    );

    // Read data goes straight into the capture row
    txe_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (active && phase == PHASE_CAPTURE),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        stored <= ram_rdata[23:0];
    end

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------

    logic [255:0] valid;
    logic [15:0]  valid_clk;

    assign match = valid[address] && stored == color;

    // A miss sets its valid bit in the write-back cycle, while the address
    // register still holds the entry just compared.
    for (genvar g = 0; g < 16; g++) begin : g_valid
        txe_clock_gate u_gate (
            .clk         (clk),
            .enable      (clear || (ram_write && address[7:4] == g)),
            .test_enable (scan_en),
            .gated_clk   (valid_clk[g])
        );

        logic [15:0] group;

        always_ff @(posedge valid_clk[g] or negedge rst_n) begin
            if (!rst_n) begin
                group <= 16'd0;
            end else if (clear) begin
                group <= 16'd0;
            end else begin
                for (int j = 0; j < 16; j++) begin
                    if (address[3:0] == 4'(j)) begin
                        group[j] <= 1'b1;
                    end
                end
            end
        end

        assign valid[16*g +: 16] = group;
    end

    // ------------------------------------------------------------------------
    // Hit flags
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit <= 4'd0;
        end else if (start) begin
            hit <= 4'd0;
        end else if (active && phase == PHASE_COMPARE) begin
            hit[entry] <= match;
        end
    end

endmodule
