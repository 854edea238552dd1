// ----------------------------------------------------------------------------
// txe_scan_tb.sv
// Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module txe_scan_tb;

    localparam real PERIOD  = 20.0;
    localparam int  CHAINS  = 17;
    localparam int  WINDOW  = 64;
    localparam int  EXTRA   = 3 * WINDOW;
    localparam int  MAX_BITS = 8192;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        axil_clk = 1'b0;
    logic        axil_rst_n = 1'b1;

    logic        s_pix_tvalid = 1'b0;
    logic        s_pix_tready;
    logic [47:0] s_pix_tdata = '0;
    logic        s_pix_tlast = 1'b0;
    logic [18:0] s_pix_tuser = '0;
    logic        dct_valid;
    logic        dct_ready = 1'b0;
    logic [47:0] dct_data;
    logic        dct_last;
    logic        m_dma_tvalid;
    logic        m_dma_tready = 1'b0;
    logic [63:0] m_dma_tdata;
    logic [7:0]  m_dma_tkeep;
    logic        m_dma_tlast;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [11:0] s_axil_awaddr = '0;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_wready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = '0;
    logic        s_axil_bvalid;
    logic        s_axil_bready = 1'b0;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [11:0] s_axil_araddr = '0;
    logic        s_axil_rvalid;
    logic        s_axil_rready = 1'b0;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;

    // In shift mode both resets bypass their synchronizers and stay released
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

`ifdef TXE_SIX_LANES
    txe_6lane_top dut (.*);
`else
    txe_top dut (.*);
`endif

    // ------------------------------------------------------------------------
    // Chain lengths and streams
    // ------------------------------------------------------------------------

    int   expected [CHAINS];
    int   longest;
    int   total;
    logic sent     [CHAINS][MAX_BITS];
    logic received [CHAINS][MAX_BITS];

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
                $fatal(1, "SCAN FAIL: no +length%0d given", chain);
            end
            if (expected[chain] > longest) begin
                longest = expected[chain];
            end
        end
        total = longest + EXTRA;
        if (total > MAX_BITS) begin
            $fatal(1, "SCAN FAIL: chains of %0d flops exceed the bench's %0d bits", longest, MAX_BITS);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < total; bit_index++) begin
                sent[chain][bit_index] = 1'($urandom);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Both clocks run at the shift period and in phase. Inputs change a
    // quarter period after the rising edge and outputs are read a quarter
    // period before it.
    initial begin
        #1;
        for (int cycle = 0; cycle < total; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = sent[chain][cycle];
            end
            #(PERIOD / 4.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][cycle] = scan_out[chain];
            end
            #(PERIOD / 4.0);
            clk      = 1'b1;
            axil_clk = 1'b1;
            #(PERIOD / 2.0);
            clk      = 1'b0;
            axil_clk = 1'b0;
        end
        check();
        $finish;
    end

    // ------------------------------------------------------------------------
    // Lag of each chain
    // ------------------------------------------------------------------------

    task automatic check();
        int failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int observed = -1;
            int errors = 0;
            int unknown = 0;

            // The first stream bits must appear as one block, at the smallest lag
            for (int lag = 1; lag + WINDOW <= total && observed < 0; lag++) begin
                bit match = 1'b1;
                for (int offset = 0; offset < WINDOW && match; offset++) begin
                    match = (received[chain][lag + offset] === sent[chain][offset]);
                end
                if (match) begin
                    observed = lag;
                end
            end

            // Every later bit must follow at the same lag
            if (observed > 0) begin
                for (int cycle = observed; cycle < total; cycle++) begin
                    if (received[chain][cycle] !== sent[chain][cycle - observed]) begin
                        errors++;
                    end
                end
            end
            for (int cycle = expected[chain]; cycle < total; cycle++) begin
                if ($isunknown(received[chain][cycle])) begin
                    unknown++;
                end
            end

            if (observed != expected[chain] || errors != 0 || unknown != 0) begin
                failures++;
            end
            $display("SCAN chain %0d length %0d observed %0d errors %0d unknown %0d",
                     chain, expected[chain], observed, errors, unknown);
        end
        $display("SCAN shifted %0d cycles", total);
        if (failures != 0) begin
            $error("SCAN FAIL: %0d chains do not flush", failures);
        end else begin
            $display("SCAN PASS");
        end
    endtask

endmodule
