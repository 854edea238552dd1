// ----------------------------------------------------------------------------
// txe_xcheck_tb.sv
// Four-state check of outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 100fs

module txe_xcheck_tb;

    localparam real CLK_PERIOD  = 6.667;
    localparam real AXIL_PERIOD = 13.333;
    localparam int  RESET_CYCLES = 8;
    localparam int  RUN_CYCLES   = 4000;
    localparam int  MAX_BEATS    = 4096;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        axil_clk = 1'b0;
    logic        axil_rst_n = 1'b0;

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

    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [16:0] scan_in = '0;
    logic [16:0] scan_out;

`ifdef TXE_SIX_LANES
    txe_6lane_top dut (.*);
`else
    txe_top dut (.*);
`endif

    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(AXIL_PERIOD / 2.0) axil_clk = ~axil_clk;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [66:0] beats [MAX_BEATS];
    logic [31:0] meta [5];
    int          beat_count;
    string       case_name;

    initial begin
        // The stripes, and so the output counts, follow the lane count
        if (!$value$plusargs("case=%s", case_name)) begin
`ifdef TXE_SIX_LANES
            case_name = "tests/cases/six_lanes/restart";
`else
            case_name = "tests/cases/restart";
`endif
        end
        meta = '{default: 'x};
        $readmemh({case_name, ".meta.hex"}, meta);
        if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > MAX_BEATS) begin
            $fatal(1, "XCHECK FAIL: cannot read %s.meta.hex", case_name);
        end
        beat_count = meta[0];
        $readmemh({case_name, ".in.hex"}, beats, 0, beat_count - 1);
    end

    // ------------------------------------------------------------------------
    // Unknown values at the outputs
    // ------------------------------------------------------------------------

    int core_cycles;
    int axil_cycles;
    int violations;

    task automatic flag(input string name, input logic [63:0] value, input string clock_name, input int cycle);
        violations++;
        if (violations <= 20) begin
            $display("XCHECK %s is %h in %s cycle %0d at %0.3f ns", name, value, clock_name, cycle, $realtime);
        end
    endtask

    // Sampled half a period after each rising edge, while reset is held too
    always @(negedge clk) begin
        core_cycles++;
        if ($isunknown(s_pix_tready)) flag("s_pix_tready", 64'(s_pix_tready), "clk", core_cycles);
        if ($isunknown(dct_valid))    flag("dct_valid", 64'(dct_valid), "clk", core_cycles);
        if ($isunknown(dct_last))     flag("dct_last", 64'(dct_last), "clk", core_cycles);
        if ($isunknown(m_dma_tvalid)) flag("m_dma_tvalid", 64'(m_dma_tvalid), "clk", core_cycles);
        if ($isunknown(m_dma_tlast))  flag("m_dma_tlast", 64'(m_dma_tlast), "clk", core_cycles);
        if ($isunknown(m_dma_tkeep))  flag("m_dma_tkeep", 64'(m_dma_tkeep), "clk", core_cycles);
        if (dct_valid === 1'b1 && $isunknown(dct_data)) begin
            flag("dct_data", 64'(dct_data), "clk", core_cycles);
        end
        if (m_dma_tvalid === 1'b1 && $isunknown(m_dma_tdata)) begin
            flag("m_dma_tdata", m_dma_tdata, "clk", core_cycles);
        end
    end

    always @(negedge axil_clk) begin
        axil_cycles++;
        if ($isunknown(s_axil_awready)) flag("s_axil_awready", 64'(s_axil_awready), "axil_clk", axil_cycles);
        if ($isunknown(s_axil_wready))  flag("s_axil_wready", 64'(s_axil_wready), "axil_clk", axil_cycles);
        if ($isunknown(s_axil_bvalid))  flag("s_axil_bvalid", 64'(s_axil_bvalid), "axil_clk", axil_cycles);
        if ($isunknown(s_axil_bresp))   flag("s_axil_bresp", 64'(s_axil_bresp), "axil_clk", axil_cycles);
        if ($isunknown(s_axil_arready)) flag("s_axil_arready", 64'(s_axil_arready), "axil_clk", axil_cycles);
        if ($isunknown(s_axil_rvalid))  flag("s_axil_rvalid", 64'(s_axil_rvalid), "axil_clk", axil_cycles);
        if ($isunknown(s_axil_rresp))   flag("s_axil_rresp", 64'(s_axil_rresp), "axil_clk", axil_cycles);
        if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) begin
            flag("s_axil_rdata", 64'(s_axil_rdata), "axil_clk", axil_cycles);
        end
    end

    // ------------------------------------------------------------------------
    // Front-end stream and output readiness
    // ------------------------------------------------------------------------

    int beats_sent;
    int dma_words;
    int dct_beats;
    logic released = 1'b0;

    always @(posedge clk) begin
        if (s_pix_tvalid && s_pix_tready) begin
            beats_sent <= beats_sent + 1;
        end
        if (m_dma_tvalid === 1'b1 && m_dma_tready) begin
            dma_words <= dma_words + 1;
        end
        if (dct_valid === 1'b1 && dct_ready) begin
            dct_beats <= dct_beats + 1;
        end
    end

    // Inputs change a quarter period after the edge, and a beat once offered
    // stays offered until it is taken.
    always @(posedge clk) begin
        logic held;
        held = s_pix_tvalid && !s_pix_tready;
        #(CLK_PERIOD / 4.0);
        if (!held) begin
            s_pix_tvalid <= released && beats_sent < beat_count && ($urandom_range(7) != 0);
            {s_pix_tlast, s_pix_tuser, s_pix_tdata} <= (beats_sent < beat_count) ? beats[beats_sent] : '0;
        end
        dct_ready    <= released && ($urandom_range(3) != 0);
        m_dma_tready <= released && ($urandom_range(5) != 0);
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite
    // ------------------------------------------------------------------------

    task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge axil_clk);
        #(AXIL_PERIOD / 4.0);
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = address;
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = 4'hf;
        s_axil_bready  = 1'b1;
        fork
            begin
                do @(posedge axil_clk); while (s_axil_awready !== 1'b1);
                #(AXIL_PERIOD / 4.0);
                s_axil_awvalid = 1'b0;
            end
            begin
                do @(posedge axil_clk); while (s_axil_wready !== 1'b1);
                #(AXIL_PERIOD / 4.0);
                s_axil_wvalid = 1'b0;
            end
        join
        while (s_axil_bvalid !== 1'b1) @(posedge axil_clk);
        @(posedge axil_clk);
        #(AXIL_PERIOD / 4.0);
        s_axil_bready = 1'b0;
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
        @(posedge axil_clk);
        #(AXIL_PERIOD / 4.0);
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = address;
        s_axil_rready  = 1'b1;
        do @(posedge axil_clk); while (s_axil_arready !== 1'b1);
        #(AXIL_PERIOD / 4.0);
        s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1) @(posedge axil_clk);
        data = s_axil_rdata;
        @(posedge axil_clk);
        #(AXIL_PERIOD / 4.0);
        s_axil_rready = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] read_data;
    logic [31:0] thresh;

    initial begin
        // Both resets at the specification's minimum length, from time 0
        #(RESET_CYCLES * AXIL_PERIOD);
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
        released   = 1'b1;

        // Register traffic while blocks flow
        repeat (40) @(posedge axil_clk);
        axil_write(12'h00c, 32'h0000_0100);
        axil_read(12'h00c, read_data);
        thresh = read_data;
        axil_read(12'h000, read_data);
        axil_read(12'h010, read_data);
    end

    initial begin
        // Watchdog, far beyond the run length
        #(CLK_PERIOD * RUN_CYCLES * 4);
        $fatal(1, "XCHECK FAIL: watchdog at %0t", $time);
    end

    initial begin
        wait (released);
        repeat (RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        $display("XCHECK cycles %0d axil_cycles %0d beats %0d/%0d dma_words %0d/%0d dct_beats %0d/%0d violations %0d",
                 core_cycles, axil_cycles, beats_sent, beat_count, dma_words, meta[1], dct_beats, meta[2],
                 violations);
        if (violations != 0) begin
            $error("XCHECK FAIL: %0d unknown output values", violations);
        end else if (beats_sent != beat_count || dma_words != meta[1] || dct_beats != meta[2]) begin
            $error("XCHECK FAIL: the traffic did not complete");
        end else if (thresh !== 32'h0000_0100) begin
            $error("XCHECK FAIL: THRESH read back as %h", thresh);
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
