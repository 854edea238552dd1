// ----------------------------------------------------------------------------
// txe_sram_256x32.sv
// Single-port 256x32 SRAM macro wrapper
// ----------------------------------------------------------------------------

module txe_sram_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        access_pending,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic macro_enable;
    logic macro_clk;

    // Clock only in cycles that may access the array. The macro ignores an
    // edge while A_MEN is low and holds A_DOUT, so a stopped clock reads the
    // same. The gate sits at the root of the SRAM's clock branch, so
    // access_pending must come from registers through at most a small gate.
    txe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (access_pending),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    assert property (@(posedge clk) en |-> access_pending);

    // Enable held off in test mode so scan shift never disturbs the array
    assign macro_enable = en & ~test_mode;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (macro_enable),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule
