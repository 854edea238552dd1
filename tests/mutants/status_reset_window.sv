// ----------------------------------------------------------------------------
// status_reset_window.sv
// Status snapshot copies of two designs under reset rules
// ----------------------------------------------------------------------------

// Latch model of the kit's clock gate, for a proof with real clocks
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic CLK,
    input  logic GATE,
    input  logic SCE
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module txe_status_window (
    input logic clk,
    input logic rst_n,
    input logic axil_clk,
    input logic axil_rst_n,
    input logic inc_frame,
    input logic inc_block,
    input logic inc_dct,
    input logic set_framing_error
);

    logic [96:0] original_copy;
    logic [96:0] mutated_copy;

    // Driven by the proof script from the original's copy clock, because the
    // frontend takes no hierarchical names
    logic observed_copy_clk;

    txe_status_cdc u_original (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .inc_frame         (inc_frame),
        .inc_block         (inc_block),
        .inc_dct           (inc_dct),
        .set_framing_error (set_framing_error),
        .axil_clk          (axil_clk),
        .axil_rst_n        (axil_rst_n),
        .frame_count       (original_copy[31:0]),
        .block_count       (original_copy[63:32]),
        .dct_count         (original_copy[95:64]),
        .framing_error     (original_copy[96])
    );

    txe_status_cdc_mutated u_mutated (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .inc_frame         (inc_frame),
        .inc_block         (inc_block),
        .inc_dct           (inc_dct),
        .set_framing_error (set_framing_error),
        .axil_clk          (axil_clk),
        .axil_rst_n        (axil_rst_n),
        .frame_count       (mutated_copy[31:0]),
        .block_count       (mutated_copy[63:32]),
        .dct_count         (mutated_copy[95:64]),
        .framing_error     (mutated_copy[96])
    );

    // ------------------------------------------------------------------------
    // Clock and reset edges
    // ------------------------------------------------------------------------

    (* gclk *) logic step;

    // Power-up with both clocks low and both resets asserted
    logic power_up;

    initial power_up = 1'b1;

    always @(posedge step) begin
        power_up <= 1'b0;
    end

    always @(*) begin
        if (power_up) begin
            assume (!clk && !axil_clk && !rst_n && !axil_rst_n);
        end
    end

    logic clk_last;
    logic axil_clk_last;
    logic rst_n_last;
    logic axil_rst_n_last;
    logic copy_clk_last;

    initial begin
        clk_last        = 1'b0;
        axil_clk_last   = 1'b0;
        rst_n_last      = 1'b0;
        axil_rst_n_last = 1'b0;
        copy_clk_last   = 1'b0;
    end

    always @(posedge step) begin
        clk_last        <= clk;
        axil_clk_last   <= axil_clk;
        rst_n_last      <= rst_n;
        axil_rst_n_last <= axil_rst_n;
        copy_clk_last   <= observed_copy_clk;
    end

    logic clk_rise;
    logic axil_clk_rise;
    logic copy_rise;

    assign clk_rise      = clk && !clk_last;
    assign axil_clk_rise = axil_clk && !axil_clk_last;
    assign copy_rise     = observed_copy_clk && !copy_clk_last;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // The clocks are asynchronous at a nominal ratio of 2. Every period of
    // axil_clk must hold at least one rising edge of clk, and holds at most
    // four, the last of them on the edge of axil_clk that ends it.
    logic [1:0] clk_rises;
    logic       axil_clk_started;

    initial begin
        clk_rises        = 2'd0;
        axil_clk_started = 1'b0;
    end

    always @(posedge step) begin
        if (axil_clk_rise) begin
            clk_rises        <= 2'd0;
            axil_clk_started <= 1'b1;
        end else if (clk_rise) begin
            clk_rises <= clk_rises + 2'd1;
        end
    end

    always @(*) begin
        if (axil_clk_rise && axil_clk_started) begin
            assume (clk_rises != 2'd0 || clk_rise);
        end
        if (clk_rise && !axil_clk_rise) begin
            assume (clk_rises != 2'd3);
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Both resets are asserted at power-up, and each is held for at least
    // 8 rising edges of axil_clk.
    logic [3:0] core_reset_edges;
    logic [3:0] control_reset_edges;

    initial begin
        core_reset_edges    = 4'd0;
        control_reset_edges = 4'd0;
    end

    always @(posedge step) begin
        if (rst_n) begin
            core_reset_edges <= 4'd0;
        end else if (axil_clk_rise && core_reset_edges != 4'd8) begin
            core_reset_edges <= core_reset_edges + 4'd1;
        end

        if (axil_rst_n) begin
            control_reset_edges <= 4'd0;
        end else if (axil_clk_rise && control_reset_edges != 4'd8) begin
            control_reset_edges <= control_reset_edges + 4'd1;
        end
    end

    always @(*) begin
        if (rst_n && !rst_n_last) begin
            assume (core_reset_edges == 4'd8);
        end
        if (axil_rst_n && !axil_rst_n_last) begin
            assume (control_reset_edges == 4'd8);
        end
    end

    // ------------------------------------------------------------------------
    // Copies after a control reset
    // ------------------------------------------------------------------------

    // The copies may differ only from the first copy after a control reset
    // until the second.
    logic [1:0] copies;

    initial copies = 2'd0;

    always @(posedge step) begin
        if (!axil_rst_n) begin
            copies <= 2'd0;
        end else if (copy_rise && copies != 2'd2) begin
            copies <= copies + 2'd1;
        end
    end

    // With EQUAL_ALWAYS the copies are compared in every step, so that the
    // solver returns a trace of the allowed difference.
`ifdef EQUAL_ALWAYS
    always @(*) begin
        assert (mutated_copy == original_copy);
    end
`else
    always @(*) begin
        if (!axil_rst_n || copies == 2'd2 || (copies == 2'd0 && !copy_rise)) begin
            assert (mutated_copy == original_copy);
        end
    end
`endif

endmodule
