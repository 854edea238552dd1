// ----------------------------------------------------------------------------
// bench_copy_two_duts.sv
// Copy fault: two dut lines of the cell
// ----------------------------------------------------------------------------

// Each branch instantiates the cell as dut, so the copy script cannot tell
// which line to change and must refuse this bench.
module txe_tb;

    logic clk = 1'b0;

    if (1) begin : g_first
        txe_top dut (
            .clk (clk)
        );
    end else begin : g_second
        txe_top dut (
            .clk (clk)
        );
    end

endmodule
