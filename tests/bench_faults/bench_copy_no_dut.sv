// ----------------------------------------------------------------------------
// bench_copy_no_dut.sv
// Copy fault: no dut line of the cell
// ----------------------------------------------------------------------------

// The cell is instantiated under another name, and the only dut line is a
// comment, so the copy script must refuse this bench.
module txe_tb;

    logic clk = 1'b0;

    // txe_top dut (
    txe_top u_top (
        .clk (clk)
    );

endmodule
