// ----------------------------------------------------------------------------
// txe_lane_store.sv
// Lane block store with pixel-pair read port
// ----------------------------------------------------------------------------

module txe_lane_store (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic [4:0]  write_index,
    input  logic [47:0] write_pair,
    input  logic        read_enable,
    input  logic        read_shift,
    input  logic [4:0]  read_index,
    output logic [47:0] read_pair
);

    logic [47:0] pair [32];
    logic [31:0] pair_clk;
    logic        read_clk;
    logic        read_high_clk;

    // Pair rows, each clocked only when written
    for (genvar k = 0; k < 32; k++) begin : g_pair
        txe_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_valid && write_index == k),
            .test_enable (scan_en),
            .gated_clk   (pair_clk[k])
        );

        logic [47:0] row;

        always_ff @(posedge pair_clk[k]) begin
            row <= write_pair;
        end

        assign pair[k] = row;
    end

    // Read register. A shift moves the upper pixel down, so the reader
    // always takes bits 23:0 and needs no half select. The upper half loads
    // only on a read and has a gate of its own, so that synthesis adds no
    // third gate level behind the lower half's.
    txe_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable || read_shift),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    txe_clock_gate u_read_high_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_high_clk)
    );

    always_ff @(posedge read_clk) begin
        if (read_enable) begin
            read_pair[23:0] <= pair[read_index][23:0];
        end else begin
            read_pair[23:0] <= read_pair[47:24];
        end
    end

    always_ff @(posedge read_high_clk) begin
        read_pair[47:24] <= pair[read_index][47:24];
    end

endmodule
