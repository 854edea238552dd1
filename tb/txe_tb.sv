// ----------------------------------------------------------------------------
// txe_tb.sv
// Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module txe_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int MAX_BEATS  = 32768;
    localparam int MAX_BLOCKS = MAX_BEATS / 32;
    localparam int MAX_WORDS  = 16384;
    localparam int MAX_DCT    = 32768;
    localparam int MAX_FRAMES = 512;

    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_INFO        = 12'h004;
    localparam logic [11:0] REG_CTRL        = 12'h008;
    localparam logic [11:0] REG_THRESH      = 12'h00C;
    localparam logic [11:0] REG_STATUS      = 12'h010;
    localparam logic [11:0] REG_FRAME_COUNT = 12'h014;
    localparam logic [11:0] REG_BLOCK_COUNT = 12'h018;
    localparam logic [11:0] REG_DCT_COUNT   = 12'h01C;

    localparam logic [31:0] ID_VALUE       = 32'h5458_4531;
    localparam logic [31:0] CTRL_DEFAULT   = 32'h0000_0003;
    localparam logic [31:0] THRESH_DEFAULT = 32'h0000_0100;

    localparam int STATUS_CORE_READY    = 0;
    localparam int STATUS_CFG_BUSY      = 1;
    localparam int STATUS_FRAMING_ERROR = 2;

    localparam real AXIL_PERIOD_NS   = 13.333;
    localparam real RESET_MINIMUM_NS = 8.0 * AXIL_PERIOD_NS;
    localparam int  OCCUPANCY_LIMIT  = 280;
    localparam int  QUARTER_SPACING  = 128;
    localparam int  IDLE_CYCLES      = 8000;
    localparam int  ERROR_LIMIT      = 20;
    localparam real STALL_LIMIT_NS   = 150000.0;
    localparam real RUN_LIMIT_NS     = 5.0e6;

    localparam int GAPS_NONE    = 0;
    localparam int GAPS_RANDOM  = 1;
    localparam int GAPS_QUARTER = 2;

    localparam int READY_ALWAYS = 0;
    localparam int READY_MOSTLY = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_STALLS = 3;

    localparam int RNG_FRONT = 0;
    localparam int RNG_DMA   = 1;
    localparam int RNG_DCT   = 2;
    localparam int RNG_AXIL  = 3;
    localparam int RNG_TEST  = 4;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk        = 1'b0;
    logic axil_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic axil_rst_n = 1'b0;

    real clk_period_ns = 6.667;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    real axil_start_ns  = 4.321;
    real axil_phase     = 0.6;
    bit  axil_align     = 1'b0;

    // The control clock starts 4.321 ns late, so its edges drift across the
    // core clock's instead of lining up with every second one.
    //
    // A requested alignment stretches one low phase of axil_clk, so that its
    // next rising edge comes axil_phase core periods after a rising edge of
    // clk. The bench asks for it only while the control port and the
    // configuration crossing are idle (CFG_BUSY 0). A longer control cycle is
    // legal there, because the clocks are asynchronous and the design must
    // take any phase between them.
    initial begin
        void'($value$plusargs("axil_start_ns=%f", axil_start_ns));
        void'($value$plusargs("axil_phase=%f", axil_phase));
        #(axil_start_ns);
        forever begin
            #(AXIL_PERIOD_NS / 2.0) axil_clk = ~axil_clk;
            if (!axil_clk && axil_align) begin
                #(AXIL_PERIOD_NS / 2.0);
                @(posedge clk);
                #(axil_phase * clk_period_ns);
                axil_clk   = 1'b1;
                axil_align = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        s_pix_tvalid = 1'b0;
    wire         s_pix_tready;
    logic [47:0] s_pix_tdata  = '0;
    logic        s_pix_tlast  = 1'b0;
    logic [18:0] s_pix_tuser  = '0;

    wire         dct_valid;
    logic        dct_ready = 1'b0;
    wire  [47:0] dct_data;
    wire         dct_last;

    wire         m_dma_tvalid;
    logic        m_dma_tready = 1'b0;
    wire  [63:0] m_dma_tdata;
    wire  [7:0]  m_dma_tkeep;
    wire         m_dma_tlast;

    logic        s_axil_awvalid = 1'b0;
    wire         s_axil_awready;
    logic [11:0] s_axil_awaddr  = '0;
    logic        s_axil_wvalid  = 1'b0;
    wire         s_axil_wready;
    logic [31:0] s_axil_wdata   = '0;
    logic [3:0]  s_axil_wstrb   = '0;
    wire         s_axil_bvalid;
    logic        s_axil_bready  = 1'b0;
    wire  [1:0]  s_axil_bresp;
    logic        s_axil_arvalid = 1'b0;
    wire         s_axil_arready;
    logic [11:0] s_axil_araddr  = '0;
    wire         s_axil_rvalid;
    logic        s_axil_rready  = 1'b0;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;

    wire  [16:0] scan_out;

    txe_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axil_clk       (axil_clk),
        .axil_rst_n     (axil_rst_n),
        .s_pix_tvalid   (s_pix_tvalid),
        .s_pix_tready   (s_pix_tready),
        .s_pix_tdata    (s_pix_tdata),
        .s_pix_tlast    (s_pix_tlast),
        .s_pix_tuser    (s_pix_tuser),
        .dct_valid      (dct_valid),
        .dct_ready      (dct_ready),
        .dct_data       (dct_data),
        .dct_last       (dct_last),
        .m_dma_tvalid   (m_dma_tvalid),
        .m_dma_tready   (m_dma_tready),
        .m_dma_tdata    (m_dma_tdata),
        .m_dma_tkeep    (m_dma_tkeep),
        .m_dma_tlast    (m_dma_tlast),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (17'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    int error_count = 0;
    bit run_over    = 1'b0;

    // The simulator completes the time step after $finish, so anything found
    // after the verdict repeats it as a failure.
    function automatic void end_run();
        if (!run_over) begin
            if (error_count == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL (%0d errors)", error_count);
        end
        run_over = 1'b1;
        $finish;
    endfunction

    // Ends the run and holds the calling process until the simulator stops.
    task automatic stop_run();
        end_run();
        forever
            @(posedge clk);
    endtask

    function automatic void report_error(input string text);
        error_count = error_count + 1;
        if (error_count <= ERROR_LIMIT)
            $display("ERROR at %0.3f ns: %s", $realtime, text);
        if (run_over)
            $display("BENCH FAIL (%0d errors)", error_count);
        else if (error_count >= ERROR_LIMIT)
            end_run();
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // One xorshift generator per process keeps every run identical across
    // simulators, whatever order they wake processes in.
    logic [31:0] random_state [0:4];

    function automatic logic [31:0] random_next(input int stream);
        logic [31:0] x;
        x = random_state[stream];
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        random_state[stream] = x;
        return x;
    endfunction

    function automatic int random_range(input int stream, input int low, input int high);
        return low + int'(random_next(stream) % 32'(high - low + 1));
    endfunction

    function automatic bit random_percent(input int stream, input int percent);
        return int'(random_next(stream) % 32'd100) < percent;
    endfunction

    // ------------------------------------------------------------------------
    // Cycle count and progress
    // ------------------------------------------------------------------------

    longint cycle = 0;
    real    clk_edge_ns = 0.0;
    real    last_progress_ns = 0.0;

    // Inputs change a quarter period after each rising edge and outputs are
    // sampled on the falling edge before the rising edge that takes them, so
    // no sample races an update in any simulator.
    always @(posedge clk) begin
        cycle       = cycle + 1;
        clk_edge_ns = $realtime;
    end

    task automatic core_step();
        @(posedge clk);
        #(clk_period_ns * 0.25);
    endtask

    task automatic axil_step();
        @(posedge axil_clk);
        #(AXIL_PERIOD_NS * 0.25);
    endtask

    // ------------------------------------------------------------------------
    // Case vectors
    // ------------------------------------------------------------------------

    logic [31:0] case_meta   [0:4];
    logic [67:0] case_beats  [0:MAX_BEATS-1];
    logic [31:0] case_frames [0:MAX_FRAMES-1];
    logic [75:0] case_words  [0:MAX_WORDS-1];
    logic [51:0] case_dct    [0:MAX_DCT-1];
    int          block_frame [0:MAX_BLOCKS-1];

    int    beat_total  = 0;
    int    word_total  = 0;
    int    dct_total   = 0;
    int    frame_total = 0;
    int    block_total = 0;
    string case_dir    = "tests/cases";
    string case_name   = "";

    function automatic bit file_readable(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic logic beat_sof(input int block);
        return case_beats[block * 32][48];
    endfunction

    function automatic int beat_column(input int block);
        return int'(case_beats[block * 32][58:50]);
    endfunction

    task automatic load_case(input string name);
        string base;
        string suffix [5];
        int    frame;
        int    errors_before;

        errors_before = error_count;
        base = {case_dir, "/", name};
        suffix = '{".meta.hex", ".in.hex", ".frames.hex", ".dma.hex", ".dct.hex"};
        foreach (suffix[i]) begin
            if (!file_readable({base, suffix[i]})) begin
                report_error($sformatf("cannot read %s%s", base, suffix[i]));
                stop_run();
            end
        end

        // Sentinels over what the previous case filled
        for (int i = 0; i < 5; i++)
            case_meta[i] = '1;
        for (int i = 0; i <= beat_total && i < MAX_BEATS; i++)
            case_beats[i] = '1;
        for (int i = 0; i <= frame_total && i < MAX_FRAMES; i++)
            case_frames[i] = '1;
        for (int i = 0; i <= word_total && i < MAX_WORDS; i++)
            case_words[i] = '1;
        for (int i = 0; i <= dct_total && i < MAX_DCT; i++)
            case_dct[i] = '1;

        $readmemh({base, ".meta.hex"}, case_meta);
        for (int i = 0; i < 5; i++) begin
            if ($isunknown(case_meta[i]) || case_meta[i] == '1) begin
                report_error($sformatf("%s.meta.hex: line %0d missing or unreadable", base, i));
                stop_run();
            end
        end
        beat_total  = int'(case_meta[0]);
        word_total  = int'(case_meta[1]);
        dct_total   = int'(case_meta[2]);
        frame_total = int'(case_meta[3]);
        block_total = int'(case_meta[4]);
        if (beat_total > MAX_BEATS || word_total > MAX_WORDS || dct_total > MAX_DCT
                || frame_total > MAX_FRAMES || beat_total != 32 * block_total
                || dct_total % 32 != 0 || block_total == 0 || frame_total == 0) begin
            report_error($sformatf("%s.meta.hex: counts %0d %0d %0d %0d %0d out of range",
                                   base, beat_total, word_total, dct_total, frame_total, block_total));
            stop_run();
        end

        $readmemh({base, ".in.hex"}, case_beats);
        $readmemh({base, ".frames.hex"}, case_frames);
        $readmemh({base, ".dma.hex"}, case_words);
        if (dct_total > 0)
            $readmemh({base, ".dct.hex"}, case_dct);

        // Length of every file
        if ($isunknown(case_beats[beat_total - 1]) || case_beats[beat_total - 1] == '1
                || (beat_total < MAX_BEATS && case_beats[beat_total] != '1))
            report_error($sformatf("%s.in.hex does not hold %0d beats", base, beat_total));
        if ($isunknown(case_frames[frame_total - 1]) || case_frames[frame_total - 1] == '1
                || (frame_total < MAX_FRAMES && case_frames[frame_total] != '1))
            report_error($sformatf("%s.frames.hex does not hold %0d frames", base, frame_total));
        if (word_total > 0 && ($isunknown(case_words[word_total - 1]) || case_words[word_total - 1] == '1))
            report_error($sformatf("%s.dma.hex does not hold %0d words", base, word_total));
        if (word_total < MAX_WORDS && case_words[word_total] != '1)
            report_error($sformatf("%s.dma.hex holds more than %0d words", base, word_total));
        if (dct_total > 0 && ($isunknown(case_dct[dct_total - 1]) || case_dct[dct_total - 1] == '1))
            report_error($sformatf("%s.dct.hex does not hold %0d beats", base, dct_total));
        if (dct_total < MAX_DCT && case_dct[dct_total] != '1)
            report_error($sformatf("%s.dct.hex holds more than %0d beats", base, dct_total));

        // Frame of every block
        frame = -1;
        for (int block = 0; block < block_total; block++) begin
            if (beat_sof(block))
                frame = frame + 1;
            block_frame[block] = frame;
        end
        if (frame + 1 != frame_total || !beat_sof(0))
            report_error($sformatf("%s: %0d start-of-frame blocks against %0d frames",
                                   base, frame + 1, frame_total));
        if (error_count != errors_before)
            stop_run();

        case_name = name;
        $display("case %s: %0d blocks, %0d frames, %0d DMA words, %0d DCT beats",
                 name, block_total, frame_total, word_total, dct_total);
    endtask

    // ------------------------------------------------------------------------
    // Reset tracking
    // ------------------------------------------------------------------------

    int  core_reset_edges     = 0;
    int  core_release_edges   = 0;
    bit  core_reset_acted     = 1'b0;
    int  axil_reset_edges     = 0;
    int  axil_release_edges   = 0;
    bit  axil_reset_acted     = 1'b0;
    bit  core_release_pending = 1'b0;
    real ready_bound_ns       = 1.0e12;

    // ------------------------------------------------------------------------
    // Core-side protocol monitor
    // ------------------------------------------------------------------------

    bit          dma_stalled = 1'b0;
    bit          dct_stalled = 1'b0;
    logic [72:0] dma_held;
    logic [48:0] dct_held;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_reset_edges   = core_reset_edges + 1;
            core_release_edges = 0;
            if (core_reset_edges >= 3)
                core_reset_acted = 1'b1;
        end else begin
            core_reset_edges   = 0;
            core_release_edges = core_release_edges + 1;
        end
    end

    always @(negedge clk) begin
        // Reset and the cycle after it
        if (core_reset_acted && (!rst_n || core_release_edges <= 1)) begin
            if (s_pix_tready !== 1'b0)
                report_error("s_pix_tready is not 0 in or right after core reset");
            if (dct_valid !== 1'b0)
                report_error("dct_valid is not 0 in or right after core reset");
            if (m_dma_tvalid !== 1'b0)
                report_error("m_dma_tvalid is not 0 in or right after core reset");
        end

        // The configuration cannot have crossed before this bound.
        if (core_reset_acted && rst_n && $realtime + 0.5 * clk_period_ns <= ready_bound_ns
                && s_pix_tready === 1'b1)
            report_error("s_pix_tready rose before a configuration could reach the core");

        if (core_reset_acted && rst_n) begin
            if ($isunknown(s_pix_tready) || $isunknown(dct_valid) || $isunknown(m_dma_tvalid))
                report_error("unknown valid or ready on a core port");
            if (m_dma_tvalid === 1'b1) begin
                if ($isunknown({m_dma_tlast, m_dma_tkeep}))
                    report_error("unknown m_dma_tlast or m_dma_tkeep");
                if (!m_dma_tlast && m_dma_tkeep != 8'hFF)
                    report_error($sformatf("m_dma_tkeep %02h on a word that is not last", m_dma_tkeep));
                if (m_dma_tlast && !(m_dma_tkeep inside {8'h01, 8'h03, 8'h07, 8'h0F,
                                                         8'h1F, 8'h3F, 8'h7F, 8'hFF}))
                    report_error($sformatf("m_dma_tkeep %02h on a last word", m_dma_tkeep));
            end
            if (dct_valid === 1'b1 && $isunknown(dct_last))
                report_error("unknown dct_last");
            if (dma_stalled && (m_dma_tvalid !== 1'b1 || {m_dma_tlast, m_dma_tkeep, m_dma_tdata} !== dma_held))
                report_error("m_dma_ word dropped or changed while m_dma_tready was 0");
            if (dct_stalled && (dct_valid !== 1'b1 || {dct_last, dct_data} !== dct_held))
                report_error("dct_ beat dropped or changed while dct_ready was 0");
        end

        dma_stalled = rst_n && m_dma_tvalid === 1'b1 && !m_dma_tready;
        dct_stalled = rst_n && dct_valid === 1'b1 && !dct_ready;
        dma_held    = {m_dma_tlast, m_dma_tkeep, m_dma_tdata};
        dct_held    = {dct_last, dct_data};
    end

    // ------------------------------------------------------------------------
    // Output sinks
    // ------------------------------------------------------------------------

    int     dma_ready_mode = READY_ALWAYS;
    int     dct_ready_mode = READY_ALWAYS;
    bit     hold_outputs   = 1'b0;
    int     dma_stall_left = 0;
    int     dct_stall_left = 0;
    int     dma_index      = 0;
    int     dct_index      = 0;
    int     dct_blocks     = 0;
    longint last_output_cycle = 0;

    function automatic bit next_ready(input int stream, input int mode, inout int stall_left);
        if (hold_outputs)
            return 1'b0;
        if (mode == READY_ALWAYS)
            return 1'b1;
        if (mode == READY_MOSTLY)
            return random_percent(stream, 90);
        if (mode == READY_RANDOM)
            return random_percent(stream, 60);
        if (stall_left > 0) begin
            stall_left = stall_left - 1;
            return 1'b0;
        end
        if (random_percent(stream, 1)) begin
            stall_left = random_range(stream, 20, 400);
            return 1'b0;
        end
        return random_percent(stream, 50);
    endfunction

    always @(negedge clk) begin
        if (rst_n && m_dma_tvalid === 1'b1 && m_dma_tready) begin
            last_progress_ns  = $realtime;
            last_output_cycle = cycle + 1;
            if (dma_index >= word_total)
                report_error($sformatf("unexpected DMA word %0d: tlast %0d tkeep %02h tdata %016h",
                                       dma_index, m_dma_tlast, m_dma_tkeep, m_dma_tdata));
            else if ({m_dma_tlast, m_dma_tkeep, m_dma_tdata} !== case_words[dma_index][72:0])
                report_error($sformatf("DMA word %0d of %s: got tlast %0d tkeep %02h tdata %016h, expected tlast %0d tkeep %02h tdata %016h",
                                       dma_index, case_name, m_dma_tlast, m_dma_tkeep, m_dma_tdata,
                                       case_words[dma_index][72], case_words[dma_index][71:64],
                                       case_words[dma_index][63:0]));
            dma_index = dma_index + 1;
        end
    end

    always @(negedge clk) begin
        if (rst_n && dct_valid === 1'b1 && dct_ready) begin
            last_progress_ns  = $realtime;
            last_output_cycle = cycle + 1;
            if (dct_index >= dct_total)
                report_error($sformatf("unexpected DCT beat %0d: last %0d data %012h",
                                       dct_index, dct_last, dct_data));
            else if ({dct_last, dct_data} !== case_dct[dct_index][48:0])
                report_error($sformatf("DCT beat %0d of %s: got last %0d data %012h, expected last %0d data %012h",
                                       dct_index, case_name, dct_last, dct_data,
                                       case_dct[dct_index][48], case_dct[dct_index][47:0]));
            if (dct_last)
                dct_blocks = dct_blocks + 1;
            dct_index = dct_index + 1;
        end
    end

    always begin
        core_step();
        m_dma_tready = next_ready(RNG_DMA, dma_ready_mode, dma_stall_left);
        dct_ready    = next_ready(RNG_DCT, dct_ready_mode, dct_stall_left);
    end

    // Both outputs held low together for hundreds of cycles
    bit output_holds = 1'b0;

    initial forever begin
        wait (output_holds);
        repeat (random_range(RNG_TEST, 300, 1500)) begin
            @(posedge clk);
            if (!output_holds)
                break;
        end
        if (output_holds) begin
            hold_outputs = 1'b1;
            repeat (random_range(RNG_TEST, 200, 700))
                @(posedge clk);
            hold_outputs = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if ($realtime - last_progress_ns > STALL_LIMIT_NS) begin
            report_error($sformatf("watchdog: no transfer on any port for %0.0f ns (DMA word %0d of %0d, DCT beat %0d of %0d)",
                                   STALL_LIMIT_NS, dma_index, word_total, dct_index, dct_total));
            stop_run();
        end
        if ($realtime > RUN_LIMIT_NS) begin
            report_error("watchdog: run time limit reached");
            stop_run();
        end
    end

    // ------------------------------------------------------------------------
    // Control-side protocol monitor
    // ------------------------------------------------------------------------

    int  aw_count = 0;
    int  w_count  = 0;
    int  b_count  = 0;
    int  ar_count = 0;
    int  r_count  = 0;
    bit  b_stalled = 1'b0;
    bit  r_stalled = 1'b0;
    logic [1:0]  b_held;
    logic [33:0] r_held;
    int  release_axil_edges = 0;
    real write_taken_ns = 0.0;
    int  axil_cycle     = 0;
    int  aw_taken_cycle = -1;
    int  w_taken_cycle  = -1;
    int  ar_taken_cycle = -1;

    // Core cycle count at the control edge that takes a write. A sweep arms
    // the release of its held beat from that edge.
    bit     write_edge_pending = 1'b0;
    bit     release_armed      = 1'b0;
    longint beat_release       = -1;
    longint release_edge       = 0;
    int     release_offset     = 0;

    always @(posedge axil_clk) begin
        if (write_edge_pending) begin
            write_edge_pending = 1'b0;
            if (release_armed) begin
                release_edge  = cycle;
                beat_release  = cycle + longint'(release_offset);
                release_armed = 1'b0;
            end
        end
    end

    always @(posedge axil_clk) begin
        axil_cycle = axil_cycle + 1;
        if (!axil_rst_n) begin
            axil_reset_edges   = axil_reset_edges + 1;
            axil_release_edges = 0;
            if (axil_reset_edges >= 3)
                axil_reset_acted = 1'b1;
        end else begin
            axil_reset_edges   = 0;
            axil_release_edges = axil_release_edges + 1;
        end

        // Bound for the first configuration after a core reset
        if (core_release_pending && rst_n) begin
            release_axil_edges = release_axil_edges + 1;
            if (release_axil_edges == 3) begin
                ready_bound_ns       = $realtime + clk_period_ns;
                core_release_pending = 1'b0;
            end
        end
    end

    always @(negedge axil_clk) begin
        if (axil_reset_acted && (!axil_rst_n || axil_release_edges <= 1)) begin
            if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
                report_error("AXI4-Lite ready is not 0 in or right after control reset");
            if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
                report_error("AXI4-Lite response valid in or right after control reset");
        end

        if (!axil_rst_n) begin
            aw_count  = 0;
            w_count   = 0;
            b_count   = 0;
            ar_count  = 0;
            r_count   = 0;
            b_stalled = 1'b0;
            r_stalled = 1'b0;
        end else if (axil_reset_acted) begin
            if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
                report_error("unknown ready or valid on AXI4-Lite");
            if (b_stalled && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held))
                report_error("write response dropped or changed while bready was 0");
            if (r_stalled && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_held))
                report_error("read data dropped or changed while rready was 0");
            if (s_axil_bvalid === 1'b1 && b_count >= aw_count)
                report_error("write response without an accepted write address");
            if (s_axil_bvalid === 1'b1 && b_count >= w_count)
                report_error("write response without accepted write data");
            if (s_axil_rvalid === 1'b1 && r_count >= ar_count)
                report_error("read data without an accepted read address");
            if (s_axil_bvalid === 1'b1 && s_axil_bresp !== 2'b00)
                report_error($sformatf("write response %0d is not OKAY", s_axil_bresp));
            if (s_axil_rvalid === 1'b1 && s_axil_rresp !== 2'b00)
                report_error($sformatf("read response %0d is not OKAY", s_axil_rresp));

            if (s_axil_awvalid && s_axil_awready === 1'b1) begin
                aw_count       = aw_count + 1;
                aw_taken_cycle = axil_cycle;
            end
            if (s_axil_wvalid && s_axil_wready === 1'b1) begin
                w_count       = w_count + 1;
                w_taken_cycle = axil_cycle;
            end
            if (s_axil_awvalid && s_axil_awready === 1'b1 || s_axil_wvalid && s_axil_wready === 1'b1) begin
                write_taken_ns     = $realtime + 0.5 * AXIL_PERIOD_NS;
                write_edge_pending = 1'b1;
            end
            if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
                b_count = b_count + 1;
                last_progress_ns = $realtime;
            end
            if (s_axil_arvalid && s_axil_arready === 1'b1) begin
                ar_count       = ar_count + 1;
                ar_taken_cycle = axil_cycle;
            end
            if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
                r_count = r_count + 1;
                last_progress_ns = $realtime;
            end
            if (aw_count > b_count + 1 || w_count > b_count + 1 || ar_count > r_count + 1)
                report_error("AXI4-Lite slave accepted a second request before responding");
            b_stalled = s_axil_bvalid === 1'b1 && !s_axil_bready;
            r_stalled = s_axil_rvalid === 1'b1 && !s_axil_rready;
            b_held    = s_axil_bresp;
            r_held    = {s_axil_rresp, s_axil_rdata};
        end
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    bit          axil_lock   = 1'b0;
    bit          axil_abort  = 1'b0;
    logic [31:0] shadow_ctrl   = CTRL_DEFAULT;
    logic [31:0] shadow_thresh = THRESH_DEFAULT;

    task automatic axil_acquire();
        while (axil_lock)
            @(posedge axil_clk);
        axil_lock = 1'b1;
    endtask

    function automatic logic [31:0] apply_strobe(input logic [31:0] old_value, input logic [31:0] data,
                                                 input logic [3:0] strobe);
        logic [31:0] result;
        result = old_value;
        for (int i = 0; i < 4; i++)
            if (strobe[i])
                result[8*i +: 8] = data[8*i +: 8];
        return result;
    endfunction

    // Address and data go out after independent delays, so either can come
    // first. With presented set, the caller has already driven the request
    // channels. One loop serves every channel and nothing forks, because a
    // fork's state is lost when the Verilator build splits a long coroutine.
    task automatic axil_transfer(input bit write_enable, input logic [11:0] write_address,
                                 input logic [31:0] write_data, input logic [3:0] strobe,
                                 input bit read_enable, input logic [11:0] read_address,
                                 input bit presented, output bit write_done,
                                 output logic [31:0] read_data, output bit read_done);
        int step;
        int address_delay;
        int data_delay;
        int response_delay;
        int read_delay;
        bit address_done;
        bit data_done;
        bit response_done;
        bit request_done;
        bit read_response_done;
        bit address_taken;
        bit data_taken;
        bit response_taken;
        bit request_taken;
        bit read_response_taken;

        address_delay  = 0;
        data_delay     = 0;
        response_delay = 0;
        read_delay     = 0;
        if (write_enable) begin
            address_delay  = presented ? 0 : random_range(RNG_AXIL, 0, 3);
            data_delay     = presented ? 0 : random_range(RNG_AXIL, 0, 3);
            response_delay = random_range(RNG_AXIL, 0, 3);
        end
        if (read_enable)
            read_delay = random_range(RNG_AXIL, 0, 3);
        address_done       = !write_enable;
        data_done          = !write_enable;
        response_done      = !write_enable;
        request_done       = !read_enable;
        read_response_done = !read_enable;
        read_data          = 'x;
        if (!presented)
            axil_step();

        step = 0;
        while (!axil_abort && !(address_done && data_done && response_done
                                && request_done && read_response_done)) begin
            // Raise each channel after its delay
            if (!address_done && step == address_delay) begin
                s_axil_awvalid = 1'b1;
                s_axil_awaddr  = write_address;
            end
            if (!data_done && step == data_delay) begin
                s_axil_wvalid = 1'b1;
                s_axil_wdata  = write_data;
                s_axil_wstrb  = strobe;
            end
            if (!response_done && step == response_delay)
                s_axil_bready = 1'b1;
            if (!request_done && step == 0) begin
                s_axil_arvalid = 1'b1;
                s_axil_araddr  = read_address;
            end
            if (!read_response_done && step == read_delay)
                s_axil_rready = 1'b1;

            // Handshakes of the coming edge
            @(negedge axil_clk);
            address_taken       = !address_done && step >= address_delay
                                  && s_axil_awready === 1'b1 && !axil_abort;
            data_taken          = !data_done && step >= data_delay
                                  && s_axil_wready === 1'b1 && !axil_abort;
            response_taken      = !response_done && step >= response_delay
                                  && s_axil_bvalid === 1'b1 && !axil_abort;
            request_taken       = !request_done && s_axil_arready === 1'b1 && !axil_abort;
            read_response_taken = !read_response_done && step >= read_delay
                                  && s_axil_rvalid === 1'b1 && !axil_abort;
            if (read_response_taken)
                read_data = s_axil_rdata;
            axil_step();
            step = step + 1;

            // Drop what was taken
            if (address_taken) begin
                address_done   = 1'b1;
                s_axil_awvalid = 1'b0;
                s_axil_awaddr  = 12'(random_next(RNG_AXIL));
            end
            if (data_taken) begin
                data_done     = 1'b1;
                s_axil_wvalid = 1'b0;
                s_axil_wdata  = random_next(RNG_AXIL);
            end
            if (response_taken) begin
                response_done = 1'b1;
                s_axil_bready = 1'b0;
            end
            if (request_taken) begin
                request_done   = 1'b1;
                s_axil_arvalid = 1'b0;
                s_axil_araddr  = 12'(random_next(RNG_AXIL));
            end
            if (read_response_taken) begin
                read_response_done = 1'b1;
                s_axil_rready      = 1'b0;
            end
        end

        // After an abort the control reset has already dropped every channel.
        write_done = write_enable && address_done && data_done && response_done;
        read_done  = read_enable && request_done && read_response_done;
        if (write_done && write_address == REG_CTRL)
            shadow_ctrl = apply_strobe(shadow_ctrl, write_data, strobe) & 32'h3;
        if (write_done && write_address == REG_THRESH)
            shadow_thresh = apply_strobe(shadow_thresh, write_data, strobe) & 32'hFFFF;
    endtask

    task automatic axil_write_raw(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, input bit presented, output bit done);
        logic [31:0] unused_data;
        bit          unused_done;
        axil_transfer(1'b1, address, data, strobe, 1'b0, 12'h000, presented,
                      done, unused_data, unused_done);
    endtask

    task automatic axil_read_raw(input logic [11:0] address, input bit presented,
                                 output logic [31:0] data, output bit done);
        bit unused_done;
        axil_transfer(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, address, presented,
                      unused_done, data, done);
    endtask

    task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe = 4'hF);
        bit done;
        axil_acquire();
        axil_write_raw(address, data, strobe, 1'b0, done);
        axil_lock = 1'b0;
        if (!done)
            report_error($sformatf("write to %03h did not complete", address));
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
        bit done;
        axil_acquire();
        axil_read_raw(address, 1'b0, data, done);
        axil_lock = 1'b0;
        if (!done)
            report_error($sformatf("read of %03h did not complete", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;
        axil_read(address, value);
        if (value !== expected)
            report_error($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
    endtask

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    int lanes = 6;

    task automatic wait_config_idle();
        logic [31:0] status;
        int          reads;
        reads = 0;
        do begin
            axil_read(REG_STATUS, status);
            reads = reads + 1;
            if (reads > 200) begin
                report_error($sformatf("STATUS stays %08h, configuration never idle", status));
                stop_run();
            end
        end while (status[STATUS_CORE_READY] !== 1'b1 || status[STATUS_CFG_BUSY] !== 1'b0);
    endtask

    task automatic write_config(input logic [31:0] setting);
        if (shadow_ctrl != {30'd0, setting[17:16]})
            axil_write(REG_CTRL, {30'd0, setting[17:16]});
        if (shadow_thresh != {16'd0, setting[15:0]})
            axil_write(REG_THRESH, {16'd0, setting[15:0]});
    endtask

    task automatic program_frame(input logic [31:0] setting);
        write_config(setting);
        wait_config_idle();
    endtask

    task automatic read_identity();
        logic [31:0] value;
        expect_register(REG_ID, ID_VALUE);
        axil_read(REG_INFO, value);
        if (value[31:4] !== '0 || value[3:0] < 4 || value[3:0] > 8)
            report_error($sformatf("INFO reads %08h, no lane count from 4 to 8", value));
        else
            lanes = int'(value[3:0]);
        $display("INFO: %0d lanes", lanes);
    endtask

    // ------------------------------------------------------------------------
    // Front-end driver
    // ------------------------------------------------------------------------

    int     gap_mode          = GAPS_NONE;
    bit     stream_abort      = 1'b0;
    bit     sof_hold          = 1'b0;
    bit     check_occupancy   = 1'b0;
    int     stream_block      = 0;
    int     framing_block     = -1;
    int     framing_beat      = 15;
    bit     framing_extra     = 1'b0;
    bit     framing_expected  = 1'b0;
    bit     beat_hold         = 1'b0;
    bit     beat_waiting      = 1'b0;
    longint framing_accept_cycle = -1;
    bit     dropping          = 1'b0;
    int     beats_accepted    = 0;
    int     blocks_counted    = 0;
    int     frames_counted    = 0;
    longint first_accept_cycle = -1;
    longint last_accept_cycle  = -1;
    longint quarter_start_cycle = 0;
    int     quarter_index     = 0;
    longint offer_cycle  [0:MAX_BLOCKS-1];
    longint accept_cycle [0:MAX_BLOCKS-1];
    int     lane_last    [0:15];
    longint lane_gap_max = 0;

    task automatic idle_stream(input int cycles);
        s_pix_tvalid = 1'b0;
        s_pix_tdata  = {random_next(RNG_FRONT), 16'h0000};
        repeat (cycles) begin
            core_step();
            if (stream_abort)
                return;
        end
    endtask

    function automatic void present_beat(input int block, input int beat);
        logic [67:0] value;
        value = case_beats[block * 32 + beat];
        if (block == framing_block)
            value[67] = beat == framing_beat || framing_extra && value[67];
        s_pix_tvalid = 1'b1;
        s_pix_tdata  = value[47:0];
        s_pix_tuser  = value[66:48];
        s_pix_tlast  = value[67];
    endfunction

    task automatic note_first_beat(input int block);
        int lane;
        int previous;
        if (dropping && !beat_sof(block))
            return;
        dropping = 1'b0;
        blocks_counted = blocks_counted + 1;
        if (beat_sof(block))
            frames_counted = frames_counted + 1;
        lane = beat_column(block) % lanes;
        previous = lane_last[lane];
        lane_last[lane] = block;
        if (previous >= 0 && accept_cycle[block] - accept_cycle[previous] > lane_gap_max)
            lane_gap_max = accept_cycle[block] - accept_cycle[previous];
        if (check_occupancy && previous >= 0
                && offer_cycle[block] <= accept_cycle[previous] + OCCUPANCY_LIMIT
                && accept_cycle[block] - accept_cycle[previous] > OCCUPANCY_LIMIT)
            report_error($sformatf("lane %0d: block %0d accepted %0d cycles after block %0d",
                                   lane, block, accept_cycle[block] - accept_cycle[previous], previous));
    endtask

    // Offers blocks first to last. A block with SOF gets its frame's
    // configuration first, unless the caller has already written it.
    task automatic send_blocks(input int first, input int last, input bit preprogrammed);
        bit presented;
        bit accepted;

        // A beat presented at a reset release must stay valid.
        presented = s_pix_tvalid === 1'b1;
        if (!presented)
            core_step();

        for (int block = first; block <= last; block++) begin
            if (stream_abort)
                return;
            stream_block = block;

            // Configuration
            if (beat_sof(block) && !(preprogrammed && block == first)) begin
                s_pix_tvalid = 1'b0;
                while (sof_hold && block > first && !stream_abort)
                    core_step();
                program_frame(case_frames[block_frame[block]]);
                core_step();
                if (stream_abort)
                    return;
            end

            // Gap before the block
            if (gap_mode == GAPS_RANDOM && !(presented && block == first) && random_percent(RNG_FRONT, 25))
                idle_stream(random_range(RNG_FRONT, 1, 24));
            if (gap_mode == GAPS_QUARTER) begin
                if (quarter_index == 0)
                    quarter_start_cycle = cycle;
                while (cycle < quarter_start_cycle + longint'(quarter_index) * QUARTER_SPACING && !stream_abort)
                    idle_stream(1);
                quarter_index = quarter_index + 1;
            end

            for (int beat = 0; beat < 32; beat++) begin
                if (gap_mode == GAPS_RANDOM && beat > 0 && random_percent(RNG_FRONT, 8))
                    idle_stream(random_range(RNG_FRONT, 1, 3));
                if (stream_abort)
                    return;

                // Malformed beat held for the core cycle that a sweep names
                if (beat_hold && block == framing_block && beat == framing_beat) begin
                    s_pix_tvalid = 1'b0;
                    beat_waiting = 1'b1;
                    while (beat_release < 0 && !stream_abort)
                        core_step();
                    while (cycle + 1 < beat_release && !stream_abort)
                        core_step();
                    beat_waiting = 1'b0;
                    if (stream_abort)
                        return;
                end
                present_beat(block, beat);
                if (beat == 0)
                    offer_cycle[block] = cycle + 1;
                do begin
                    @(negedge clk);
                    accepted = s_pix_tready === 1'b1 && !stream_abort;
                    if (accepted) begin
                        last_progress_ns = $realtime;
                        beats_accepted = beats_accepted + 1;
                        if (first_accept_cycle < 0)
                            first_accept_cycle = cycle + 1;
                        last_accept_cycle = cycle + 1;
                        if (beat == 0)
                            accept_cycle[block] = cycle + 1;
                        if (block == framing_block && beat == framing_beat)
                            framing_accept_cycle = cycle + 1;
                    end
                    core_step();
                    if (stream_abort)
                        return;
                end while (!accepted);
                if (beat == 0)
                    note_first_beat(block);
            end
        end
        s_pix_tvalid = 1'b0;
        s_pix_tdata  = {random_next(RNG_FRONT), 16'h0000};
    endtask

    // Stream process
    bit stream_busy          = 1'b0;
    int stream_first         = 0;
    int stream_last          = 0;
    bit stream_preprogrammed = 1'b0;

    initial forever begin
        wait (stream_busy);
        send_blocks(stream_first, stream_last, stream_preprogrammed);
        stream_busy = 1'b0;
    end

    task automatic stream_start(input int first, input int last, input bit preprogrammed);
        stream_first         = first;
        stream_last          = last;
        stream_preprogrammed = preprogrammed;
        stream_busy          = 1'b1;
    endtask

    task automatic stream_wait();
        wait (!stream_busy);
    endtask

    task automatic drive_blocks(input int first, input int last, input bit preprogrammed);
        stream_start(first, last, preprogrammed);
        stream_wait();
    endtask

    // ------------------------------------------------------------------------
    // Reset sequences
    // ------------------------------------------------------------------------

    // The front end and both sinks belong to the same video pipeline, so a
    // core reset also drops the stream and every partial expectation.
    task automatic core_reset_assert();
        rst_n          = 1'b0;
        stream_abort   = 1'b1;
        s_pix_tvalid   = 1'b0;
        dma_index      = 0;
        dct_index      = 0;
        dct_blocks     = 0;
        blocks_counted = 0;
        frames_counted = 0;
        dropping       = 1'b1;
        core_release_pending = 1'b0;
        framing_expected     = 1'b0;
        for (int i = 0; i < 16; i++)
            lane_last[i] = -1;
    endtask

    // With first_block set, that block's first beat is offered from the
    // instant of release.
    task automatic core_reset_release(input int first_block);
        stream_abort = 1'b0;
        if (first_block >= 0)
            present_beat(first_block, 0);
        rst_n                = 1'b1;
        ready_bound_ns       = 1.0e12;
        release_axil_edges   = 0;
        core_release_pending = 1'b1;
    endtask

    task automatic axil_reset_assert();
        axil_rst_n     = 1'b0;
        axil_abort     = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_rready  = 1'b0;
        shadow_ctrl    = CTRL_DEFAULT;
        shadow_thresh  = THRESH_DEFAULT;
    endtask

    task automatic axil_reset_release();
        while (axil_lock)
            @(posedge axil_clk);
        axil_abort = 1'b0;
        axil_rst_n = 1'b1;
    endtask

    // Moves to a random point of a core clock cycle, clear of the edges and
    // of the bench's drive point.
    task automatic mid_cycle(input int stream);
        @(posedge clk);
        #(clk_period_ns * (0.31 + 0.12 * real'(random_range(stream, 0, 99)) / 100.0));
    endtask

    // ------------------------------------------------------------------------
    // Common run steps
    // ------------------------------------------------------------------------

    task automatic wait_outputs();
        while (dma_index < word_total || dct_index < dct_total)
            @(posedge clk);
    endtask

    task automatic run_case(input string name);
        load_case(name);
        dma_index = 0;
        dct_index = 0;
        drive_blocks(0, block_total - 1, 1'b0);
        wait_outputs();
    endtask

    // Counters are snapshots refreshed continuously, so they are read until
    // they settle on the expected values.
    task automatic check_counters();
        logic [31:0] frames;
        logic [31:0] blocks;
        logic [31:0] dct_records;
        logic [31:0] status;
        int          reads;

        reads = 0;
        do begin
            axil_read(REG_FRAME_COUNT, frames);
            axil_read(REG_BLOCK_COUNT, blocks);
            axil_read(REG_DCT_COUNT, dct_records);
            reads = reads + 1;
        end while (reads < 30 && (frames !== 32'(frames_counted) || blocks !== 32'(blocks_counted)
                                  || dct_records !== 32'(dct_blocks)));
        if (frames !== 32'(frames_counted) || blocks !== 32'(blocks_counted) || dct_records !== 32'(dct_blocks))
            report_error($sformatf("counters read frames %0d blocks %0d DCT %0d, expected %0d %0d %0d",
                                   frames, blocks, dct_records, frames_counted, blocks_counted, dct_blocks));
        axil_read(REG_STATUS, status);
        if (status[STATUS_CORE_READY] !== 1'b1 || status[STATUS_CFG_BUSY] !== 1'b0
                || status[STATUS_FRAMING_ERROR] !== framing_expected || status[31:3] !== '0)
            report_error($sformatf("STATUS reads %08h, expected %08h", status,
                                   {29'd0, framing_expected, 2'b01}));
    endtask

    task automatic finish_checks();
        hold_outputs   = 1'b0;
        dma_ready_mode = READY_ALWAYS;
        dct_ready_mode = READY_ALWAYS;
        wait_outputs();
        repeat (300)
            @(posedge clk);
        check_counters();
        expect_register(REG_ID, ID_VALUE);
    endtask

    task automatic initial_reset();
        rst_n      = 1'b0;
        axil_rst_n = 1'b0;
        core_reset_assert();
        axil_reset_assert();
        repeat (16)
            @(posedge axil_clk);
        #3.1;
        axil_rst_n = 1'b1;
        axil_abort = 1'b0;
        repeat (3)
            @(posedge clk);
        #1.7;
        core_reset_release(-1);
        repeat (4)
            @(posedge axil_clk);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic test_workload();
        real    microseconds;
        real    rate;
        real    required;
        longint start_ns;

        check_occupancy = 1'b1;
        load_case("workload");
        program_frame(case_frames[0]);
        @(posedge clk);
        start_ns = longint'($realtime);
        drive_blocks(0, block_total - 1, 1'b1);
        wait_outputs();
        $display("FIGURE workload_start_ns %0d", start_ns);
        $display("FIGURE workload_end_ns %0d", longint'($realtime));

        microseconds = real'(last_accept_cycle - first_accept_cycle + 1) * clk_period_ns / 1000.0;
        rate = 2.0 * real'(beats_accepted) / microseconds;
        $display("FIGURE mpixels_per_s %0.1f", rate);
        $display("FIGURE cycles %0d", last_output_cycle - first_accept_cycle);
        $display("FIGURE lane_gap_max %0d", lane_gap_max);

        // Six lanes give 6 x 64 / 280 x 150 = 205.7 Mpixel/s.
        required = real'(int'(real'(lanes) * 64.0 / 280.0 * 150.0 * 10.0 - 0.5)) / 10.0;
        if (rate < required)
            report_error($sformatf("throughput %0.1f Mpixel/s below %0.1f", rate, required));
    endtask

    task automatic test_quarter();
        real microseconds;
        check_occupancy = 1'b1;
        gap_mode = GAPS_QUARTER;
        load_case("workload");
        program_frame(case_frames[0]);
        @(posedge clk);
        $display("FIGURE quarter_start_ns %0d", longint'($realtime));
        drive_blocks(0, block_total - 1, 1'b1);
        wait_outputs();
        $display("FIGURE quarter_end_ns %0d", longint'($realtime));
        microseconds = real'(last_accept_cycle - first_accept_cycle + 1) * clk_period_ns / 1000.0;
        $display("FIGURE quarter_mpixels_per_s %0.1f", 2.0 * real'(beats_accepted) / microseconds);
    endtask

    task automatic test_idle();
        logic [31:0] status;
        longint      stop_cycle;
        int          polls;

        gap_mode = GAPS_RANDOM;
        run_case("restart");
        repeat (100)
            @(posedge clk);
        $display("FIGURE idle_start_ns %0d", longint'($realtime));
        stop_cycle = cycle + IDLE_CYCLES;
        polls = 0;
        while (cycle < stop_cycle) begin
            axil_read(REG_STATUS, status);
            polls = polls + 1;
            if (status[2:0] !== 3'b001)
                report_error($sformatf("STATUS reads %08h while idle", status));
            if (dct_valid === 1'b1 || m_dma_tvalid === 1'b1)
                report_error("output while no block was offered");
        end
        $display("FIGURE idle_end_ns %0d", longint'($realtime));
        $display("FIGURE idle_status_reads %0d", polls);
    endtask

    task automatic test_mixed(input string name, input int dma_mode, input int dct_mode);
        gap_mode       = GAPS_RANDOM;
        dma_ready_mode = dma_mode;
        dct_ready_mode = dct_mode;
        run_case(name);
    endtask

    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] info_value;
        bit          write_done;
        bit          read_done;

        expect_register(REG_CTRL, CTRL_DEFAULT);
        expect_register(REG_THRESH, THRESH_DEFAULT);

        // Field widths and byte strobes
        axil_write(REG_CTRL, 32'hFFFF_FFFC);
        expect_register(REG_CTRL, 32'h0000_0000);
        axil_write(REG_CTRL, 32'hFFFF_FFFF);
        expect_register(REG_CTRL, 32'h0000_0003);
        axil_write(REG_CTRL, 32'h0000_0002, 4'h2);
        expect_register(REG_CTRL, 32'h0000_0003);
        axil_write(REG_CTRL, 32'h0000_0001, 4'h1);
        expect_register(REG_CTRL, 32'h0000_0001);
        axil_write(REG_THRESH, 32'hABCD_1234);
        expect_register(REG_THRESH, 32'h0000_1234);
        axil_write(REG_THRESH, 32'h0000_FF56, 4'h1);
        expect_register(REG_THRESH, 32'h0000_1256);
        axil_write(REG_THRESH, 32'h1111_78FF, 4'h2);
        expect_register(REG_THRESH, 32'h0000_7856);
        axil_write(REG_THRESH, 32'hFFFF_FFFF, 4'h0);
        expect_register(REG_THRESH, 32'h0000_7856);
        axil_write(REG_THRESH, 32'hFFFF_FFFF, 4'hC);
        expect_register(REG_THRESH, 32'h0000_7856);

        // Read-only and unused addresses
        axil_write(REG_ID, 32'h0000_0000);
        expect_register(REG_ID, ID_VALUE);
        axil_read(REG_INFO, info_value);
        axil_write(REG_INFO, 32'hFFFF_FFFF);
        expect_register(REG_INFO, info_value);
        axil_write(12'h020, 32'hFFFF_FFFF);
        expect_register(12'h020, 32'h0000_0000);
        axil_write(12'h80C, 32'h0000_0042);
        expect_register(12'h80C, 32'h0000_0000);
        expect_register(REG_THRESH, 32'h0000_7856);
        axil_write(12'h40C, 32'h0000_0043);
        expect_register(REG_THRESH, 32'h0000_7856);
        expect_register(12'hFFC, 32'h0000_0000);
        axil_write(REG_STATUS, 32'hFFFF_FFFF);
        axil_write(REG_FRAME_COUNT, 32'hFFFF_FFFF);
        expect_register(REG_FRAME_COUNT, 32'h0000_0000);

        // Write and read of THRESH offered together to the idle port. Taken
        // on one edge, they take effect in the same cycle, and the read must
        // return the value from before the write.
        axil_acquire();
        axil_step();
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = REG_THRESH;
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = 32'h0000_0321;
        s_axil_wstrb   = 4'hF;
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = REG_THRESH;
        axil_transfer(1'b1, REG_THRESH, 32'h0000_0321, 4'hF, 1'b1, REG_THRESH, 1'b1,
                      write_done, value, read_done);
        axil_lock = 1'b0;
        if (!write_done || !read_done)
            report_error("simultaneous write and read of THRESH did not complete");
        else if (aw_taken_cycle != ar_taken_cycle || w_taken_cycle != ar_taken_cycle)
            report_error($sformatf("write and read of THRESH taken on control edges %0d, %0d and %0d, so the same-cycle rule went unchecked",
                                   aw_taken_cycle, w_taken_cycle, ar_taken_cycle));
        else if (value !== 32'h0000_7856)
            report_error($sformatf("THRESH read in the cycle of a write gives %08h, expected the old value 00007856", value));
        expect_register(REG_THRESH, 32'h0000_0321);
        wait_config_idle();
    endtask

    task automatic test_config();
        test_registers();
        test_mixed("config", READY_MOSTLY, READY_MOSTLY);
    endtask

    task automatic test_backpressure();
        gap_mode       = GAPS_RANDOM;
        dma_ready_mode = READY_STALLS;
        dct_ready_mode = READY_STALLS;
        load_case("backpressure");
        output_holds = 1'b1;
        drive_blocks(0, block_total - 1, 1'b0);
        wait_outputs();
        output_holds = 1'b0;
        wait (!hold_outputs);
    endtask

    task automatic test_random();
        gap_mode       = GAPS_RANDOM;
        dma_ready_mode = READY_RANDOM;
        dct_ready_mode = READY_RANDOM;
        load_case("random");
        framing_block    = random_range(RNG_TEST, 0, block_total - 1);
        framing_expected = 1'b1;
        $display("tlast moved to beat 15 in block %0d", framing_block);
        dma_index = 0;
        dct_index = 0;
        drive_blocks(0, block_total - 1, 1'b0);
        wait_outputs();
    endtask

    // Offers blocks from the current case until the given beat has been
    // accepted, then asserts the core reset inside that cycle.
    real core_reset_time_ns = 0.0;

    task automatic core_reset_in_traffic(input int beat_target);
        int start;
        int target;
        start     = beats_accepted;
        target    = start + beat_target;
        dma_index = 0;
        dct_index = 0;
        stream_start(0, block_total - 1, 1'b0);
        while (beats_accepted < target)
            @(posedge clk);
        #(clk_period_ns * 0.37);
        $display("core reset after %0d beats of %s, %0d DMA words, %0d DCT beats",
                 beats_accepted - start, case_name, dma_index, dct_index);
        core_reset_assert();
        core_reset_time_ns = $realtime;
        stream_wait();
        s_pix_tvalid = 1'b0;
    endtask

    task automatic expect_core_ready(input bit expected);
        logic [31:0] status;
        int          reads;
        reads = 0;
        do begin
            axil_read(REG_STATUS, status);
            reads = reads + 1;
        end while (status[STATUS_CORE_READY] !== expected && reads < 20);
        if (status[STATUS_CORE_READY] !== expected)
            report_error($sformatf("STATUS.CORE_READY stays %0d", status[STATUS_CORE_READY]));
    endtask

    task automatic test_core_reset();
        int  target;
        int  skipped [2];
        int  found;
        real asserted_ns;

        // Reset inside a block with DCT blocks staged and records in flight
        gap_mode       = GAPS_RANDOM;
        dma_ready_mode = READY_RANDOM;
        dct_ready_mode = READY_STALLS;
        load_case("workload");
        target = random_range(RNG_TEST, 10, 18) * 32;
        target = target + random_range(RNG_TEST, 1, 30);

        // FRAMING_ERROR set here must be cleared by the reset.
        framing_block = 2;
        core_reset_in_traffic(target);
        asserted_ns = $realtime;
        framing_block = -1;

        // Control side during the reset
        repeat (4)
            @(posedge axil_clk);
        expect_core_ready(1'b0);
        load_case("restart");
        write_config(case_frames[0]);
        expect_register(REG_CTRL, shadow_ctrl);
        expect_register(REG_THRESH, shadow_thresh);
        while ($realtime < asserted_ns + 2.0 * RESET_MINIMUM_NS)
            @(posedge axil_clk);

        // Restart case offered from the release on
        dma_ready_mode = READY_ALWAYS;
        dct_ready_mode = READY_MOSTLY;
        mid_cycle(RNG_TEST);
        core_reset_release(0);
        stream_start(0, block_total - 1, 1'b1);
        expect_core_ready(1'b1);
        stream_wait();
        wait_outputs();
        check_counters();

        // Blocks without SOF after a reset are dropped
        found = 0;
        for (int block = 0; block < block_total && found < 2; block++) begin
            if (!beat_sof(block)) begin
                skipped[found] = block;
                found = found + 1;
            end
        end
        if (found < 2) begin
            report_error("restart case has fewer than two blocks without SOF");
            stop_run();
        end
        mid_cycle(RNG_TEST);
        core_reset_assert();
        asserted_ns = $realtime;
        while ($realtime < asserted_ns + RESET_MINIMUM_NS + 20.0)
            @(posedge axil_clk);
        mid_cycle(RNG_TEST);
        core_reset_release(skipped[0]);
        drive_blocks(skipped[0], skipped[0], 1'b1);
        drive_blocks(skipped[1], skipped[1], 1'b1);
        drive_blocks(0, block_total - 1, 1'b1);
        wait_outputs();
        check_counters();

        // New configuration written while the core is in reset
        load_case("restart");
        core_reset_in_traffic(random_range(RNG_TEST, 1, beat_total - 2));
        asserted_ns = $realtime;
        load_case("restart_cfg");
        write_config(case_frames[0]);
        if (shadow_ctrl == CTRL_DEFAULT && shadow_thresh == THRESH_DEFAULT)
            report_error("restart_cfg starts with the default configuration");
        expect_register(REG_THRESH, shadow_thresh);
        while ($realtime < asserted_ns + RESET_MINIMUM_NS + 20.0)
            @(posedge axil_clk);
        mid_cycle(RNG_TEST);
        core_reset_release(0);
        drive_blocks(0, block_total - 1, 1'b1);
        wait_outputs();
    endtask

    // Status polls for the control reset run
    bit status_polls = 1'b0;

    initial forever begin
        logic [31:0] status;
        bit          read_done;
        wait (status_polls);
        while (beats_accepted < 1)
            @(posedge clk);
        while (status_polls) begin
            axil_acquire();
            axil_read_raw(REG_STATUS, 1'b0, status, read_done);
            axil_lock = 1'b0;
        end
    end

    task automatic test_axil_reset();
        int          target;
        int          first_frame_end;
        bit          write_done;
        bit          read_done;
        logic [31:0] value;

        gap_mode       = GAPS_RANDOM;
        dma_ready_mode = READY_MOSTLY;
        dct_ready_mode = READY_MOSTLY;
        load_case("restart");
        first_frame_end = 0;
        while (first_frame_end < block_total && block_frame[first_frame_end] == 0)
            first_frame_end = first_frame_end + 1;
        target = random_range(RNG_TEST, 1, first_frame_end * 32 - 2);
        sof_hold     = 1'b1;
        status_polls = 1'b1;
        stream_start(0, block_total - 1, 1'b0);

        // Reset with a status poll open
        while (beats_accepted < target)
            @(posedge clk);
        #(AXIL_PERIOD_NS * 0.41);
        status_polls = 1'b0;
        axil_reset_assert();
        $display("control reset after %0d beats", target);
        repeat (random_range(RNG_TEST, 8, 12))
            @(posedge axil_clk);
        #(AXIL_PERIOD_NS * 0.53);

        // Access from the instant of release
        axil_reset_release();
        axil_acquire();
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = REG_THRESH;
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = THRESH_DEFAULT;
        s_axil_wstrb   = 4'hF;
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = REG_CTRL;
        axil_transfer(1'b1, REG_THRESH, THRESH_DEFAULT, 4'hF, 1'b1, REG_CTRL, 1'b1,
                      write_done, value, read_done);
        axil_lock = 1'b0;
        if (!write_done || !read_done)
            report_error("access after control reset did not complete");
        if (value !== CTRL_DEFAULT)
            report_error($sformatf("CTRL reads %08h after control reset", value));

        expect_register(REG_ID, ID_VALUE);
        expect_register(REG_CTRL, CTRL_DEFAULT);
        expect_register(REG_THRESH, THRESH_DEFAULT);
        wait_config_idle();
        if (case_frames[1] != {14'd0, CTRL_DEFAULT[1:0], THRESH_DEFAULT[15:0]})
            $display("note: frame 1 of restart is not the default configuration and is programmed");
        sof_hold = 1'b0;
        stream_wait();
        wait_outputs();
    endtask

    // Reset at a given core cycle after a write is taken
    bit  sweep_armed    = 1'b0;
    bit  sweep_control  = 1'b0;
    int  sweep_point    = 0;
    real sweep_start_ns = 0.0;

    initial forever begin
        wait (sweep_armed);
        wait (write_taken_ns > sweep_start_ns);
        #(write_taken_ns - $realtime + clk_period_ns * (real'(sweep_point) + 0.37));
        if (sweep_control) begin
            axil_reset_assert();
            #(RESET_MINIMUM_NS);
            axil_reset_release();
        end else begin
            core_reset_assert();
            #(RESET_MINIMUM_NS);
            core_reset_release(-1);
        end
        sweep_armed = 1'b0;
    end

    task automatic test_reset_length();
        int  sweep_cycles;
        real busy_ns;
        bit  write_done;

        gap_mode       = GAPS_RANDOM;
        dma_ready_mode = READY_ALWAYS;
        dct_ready_mode = READY_ALWAYS;

        // Core reset alone at its minimum length, inside traffic
        load_case("restart");
        core_reset_in_traffic(random_range(RNG_TEST, 1, beat_total - 2));
        #(core_reset_time_ns + RESET_MINIMUM_NS - $realtime);
        core_reset_release(-1);
        run_case("restart");

        // Control reset alone
        mid_cycle(RNG_TEST);
        axil_reset_assert();
        #(RESET_MINIMUM_NS);
        axil_reset_release();
        run_case("restart");

        // Both together
        mid_cycle(RNG_TEST);
        core_reset_assert();
        axil_reset_assert();
        #(RESET_MINIMUM_NS);
        axil_reset_release();
        core_reset_release(-1);
        run_case("restart");

        // Length of one transfer, seen from the bus
        load_case("restart_cfg");
        axil_write(REG_THRESH, shadow_thresh ^ 32'h1);
        busy_ns = write_taken_ns;
        wait_config_idle();
        busy_ns = $realtime - busy_ns;
        sweep_cycles = int'(busy_ns / clk_period_ns) + 2;
        $display("configuration transfer seen within %0.1f ns, sweep over %0d core cycles", busy_ns, sweep_cycles);

        // Core reset at each cycle of a transfer. The registers are written
        // with restart_cfg's first frame, which the core must get afterwards.
        for (int point = 0; point < sweep_cycles; point++) begin
            load_case("restart");
            program_frame(case_frames[0]);
            load_case("restart_cfg");
            if (shadow_ctrl == {30'd0, case_frames[0][17:16]} && shadow_thresh == {16'd0, case_frames[0][15:0]}) begin
                report_error("restart and restart_cfg start with the same configuration");
                stop_run();
            end
            sweep_control  = 1'b0;
            sweep_point    = point;
            sweep_start_ns = $realtime;
            sweep_armed    = 1'b1;
            write_config(case_frames[0]);
            wait (!sweep_armed);
            run_case("restart_cfg");
        end

        // Control reset at each cycle of a transfer. The defaults must win.
        for (int point = 0; point < sweep_cycles; point++) begin
            load_case("restart_cfg");
            sweep_control  = 1'b1;
            sweep_point    = point;
            sweep_start_ns = $realtime;
            sweep_armed    = 1'b1;
            axil_acquire();
            axil_write_raw(REG_THRESH, {16'd0, case_frames[0][15:0]}, 4'hF, 1'b0, write_done);
            axil_lock = 1'b0;
            wait (!sweep_armed);
            run_case("restart");
        end
    endtask

    // ------------------------------------------------------------------------
    // Framing error clear
    // ------------------------------------------------------------------------

    localparam logic [31:0] CLEAR_VALUE    = 32'h0000_0004;
    localparam int          SETTLE_CYCLES  = 32;
    localparam int          SWEEP_LIMIT    = 64;
    localparam int          MALFORMED_BEAT = 4;

    localparam int WRITE_NONE        = -1;
    localparam int WRITE_CTRL        = 0;
    localparam int WRITE_CLEAR       = 1;
    localparam int WRITE_BIT2_ZERO   = 2;
    localparam int WRITE_UPPER_BYTES = 3;
    localparam int WRITE_NO_STROBE   = 4;
    localparam int WRITE_BYTE_1      = 5;
    localparam int WRITE_BYTE_2      = 6;
    localparam int WRITE_BYTE_3      = 7;

    localparam int SWEEP_CLEAR      = 0;
    localparam int SWEEP_CLEAR_OPEN = 1;
    localparam int SWEEP_CTRL_AFTER = 2;

    int next_block = 0;
    int idle_edge  = 0;

    // Address and data offered together, so one edge takes both and the
    // monitor's record of that edge belongs to this write.
    task automatic write_together(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe);
        bit          write_done;
        bit          read_done;
        logic [31:0] unused_data;
        axil_acquire();
        axil_step();
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = address;
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = strobe;
        axil_transfer(1'b1, address, data, strobe, 1'b0, 12'h000, 1'b1,
                      write_done, unused_data, read_done);
        axil_lock = 1'b0;
        if (!write_done)
            report_error($sformatf("write of %08h (strobe %h) to %03h did not complete", data, strobe, address));
        else if (aw_taken_cycle != w_taken_cycle)
            report_error($sformatf("address and data of a write to %03h taken on control edges %0d and %0d",
                                   address, aw_taken_cycle, w_taken_cycle));
    endtask

    task automatic write_code(input int code);
        case (code)
            WRITE_CTRL:        write_together(REG_CTRL, shadow_ctrl, 4'hF);
            WRITE_CLEAR:       write_together(REG_STATUS, CLEAR_VALUE, 4'h1);
            WRITE_BIT2_ZERO:   write_together(REG_STATUS, 32'hFFFF_FFFB, 4'hF);
            WRITE_UPPER_BYTES: write_together(REG_STATUS, 32'hFFFF_FFFF, 4'hE);
            WRITE_NO_STROBE:   write_together(REG_STATUS, 32'hFFFF_FFFF, 4'h0);
            WRITE_BYTE_1:      write_together(REG_STATUS, 32'hFFFF_FFFF, 4'h2);
            WRITE_BYTE_2:      write_together(REG_STATUS, 32'hFFFF_FFFF, 4'h4);
            WRITE_BYTE_3:      write_together(REG_STATUS, 32'hFFFF_FFFF, 4'h8);
            default: ;
        endcase
    endtask

    // Reads STATUS back to back, one read every three control cycles, until
    // CFG_BUSY reads 0. idle_edge keeps the edge of the last read. A
    // first_busy of -1 leaves the first read unchecked.
    task automatic poll_idle(input int first_busy, input string what, output logic [31:0] status);
        int reads;
        axil_acquire();
        axil_step();
        s_axil_rready = 1'b1;
        reads = 0;
        do begin
            s_axil_arvalid = 1'b1;
            s_axil_araddr  = REG_STATUS;
            do
                @(negedge axil_clk);
            while (s_axil_arready !== 1'b1 && !axil_abort);
            axil_step();
            s_axil_arvalid = 1'b0;
            do
                @(negedge axil_clk);
            while (s_axil_rvalid !== 1'b1 && !axil_abort);
            status = s_axil_rdata;
            axil_step();
            if (reads == 0 && first_busy >= 0 && status[STATUS_CFG_BUSY] !== 1'(first_busy))
                report_error($sformatf("%s: first STATUS read gives %08h, CFG_BUSY should be %0d",
                                       what, status, first_busy));
            if (status[STATUS_CORE_READY] !== 1'b1 && status[STATUS_CFG_BUSY] !== 1'b1 || status[31:3] !== '0)
                report_error($sformatf("%s: STATUS reads %08h while polling CFG_BUSY", what, status));
            reads = reads + 1;
        end while (!axil_abort && status[STATUS_CFG_BUSY] !== 1'b0 && reads < 200);
        s_axil_rready = 1'b0;
        axil_lock     = 1'b0;
        idle_edge     = ar_taken_cycle;
        if (status[STATUS_CFG_BUSY] !== 1'b0) begin
            report_error($sformatf("%s: CFG_BUSY stays 1", what));
            stop_run();
        end
    endtask

    // STATUS read taking effect a given number of control cycles after the
    // read that saw CFG_BUSY = 0
    task automatic settle_read(input int delay, output logic [31:0] status);
        while (axil_cycle < idle_edge + delay - 1)
            axil_step();
        axil_read(REG_STATUS, status);
        if (ar_taken_cycle - idle_edge < delay)
            report_error($sformatf("STATUS read only %0d cycles after CFG_BUSY read 0", ar_taken_cycle - idle_edge));
    endtask

    task automatic expect_framing(input bit expected, input string what);
        logic [31:0] status;
        settle_read(SETTLE_CYCLES, status);
        if (status[STATUS_FRAMING_ERROR] !== expected || status[1:0] !== 2'b01)
            report_error($sformatf("%s: STATUS reads %08h %0d cycles after CFG_BUSY read 0, expected FRAMING_ERROR %0d",
                                   what, status, ar_taken_cycle - idle_edge, expected));
        framing_expected = expected;
    endtask

    // Next block of the restart case. A new pass starts a new frame once
    // the outputs of the previous pass are complete.
    task automatic next_restart_block(output int block);
        if (next_block >= block_total) begin
            wait_outputs();
            dma_index  = 0;
            dct_index  = 0;
            next_block = 0;
        end
        block      = next_block;
        next_block = next_block + 1;
    endtask

    task automatic finish_pass();
        if (next_block < block_total)
            drive_blocks(next_block, block_total - 1, 1'b0);
        next_block = block_total;
        wait_outputs();
    endtask

    // One block of the restart case with tlast also on beat 4, which the
    // core detects as a framing error. STATUS is read until it shows it.
    task automatic raise_framing_error();
        logic [31:0] status;
        int          block;
        int          reads;
        next_restart_block(block);
        framing_block = block;
        framing_beat  = MALFORMED_BEAT;
        framing_extra = 1'b1;
        drive_blocks(block, block, 1'b0);
        framing_block = -1;
        reads = 0;
        do begin
            axil_read(REG_STATUS, status);
            reads = reads + 1;
        end while (status[STATUS_FRAMING_ERROR] !== 1'b1 && reads < 40);
        if (status[STATUS_FRAMING_ERROR] !== 1'b1)
            report_error($sformatf("malformed block %0d did not set FRAMING_ERROR, STATUS %08h", block, status));
        framing_expected = 1'b1;
    endtask

    // Control cycles from the edge that takes the first write to the read
    // that sees CFG_BUSY = 0
    task automatic busy_span(input int first, input int second, input int third,
                             input string what, output int span);
        logic [31:0] status;
        int          start;
        write_code(first);
        start = aw_taken_cycle;
        write_code(second);
        write_code(third);
        // A transfer may already be over when a STATUS write without a
        // clear follows it, so the first read is left unchecked there.
        if (second >= WRITE_BIT2_ZERO)
            poll_idle(-1, what, status);
        else
            poll_idle(first == WRITE_CTRL || first == WRITE_CLEAR, what, status);
        span = idle_edge - start;
        $display("%s: CFG_BUSY for %0d control cycles", what, span);
    endtask

    task automatic expect_span(input int span, input int low, input int high, input string what);
        if (span < low || span > high)
            report_error($sformatf("%s: CFG_BUSY for %0d control cycles, expected %0d to %0d",
                                   what, span, low, high));
    endtask

    // Aligned sequences
    localparam int ALIGN_LEAD = 1;

    int align_edge = 0;

    task automatic align_clocks();
        axil_acquire();
        axil_align = 1'b1;
        while (axil_align)
            @(posedge axil_clk);
        #(AXIL_PERIOD_NS * 0.25);
        align_edge = axil_cycle;
        axil_lock  = 1'b0;
    endtask

    task automatic aligned_write(input int code, input string what, output int start);
        align_clocks();
        write_code(code);
        start = aw_taken_cycle;
        if (start - align_edge != ALIGN_LEAD) begin
            report_error($sformatf("%s: first write taken %0d control cycles after the aligned edge, expected %0d",
                                   what, start - align_edge, ALIGN_LEAD));
            stop_run();
        end
    endtask

    // A transfer queued behind an open one loads on the first edge at which
    // a STATUS read would return CFG_BUSY = 0 had nothing been queued. That
    // edge is found with a lone CTRL write and one read per aligned
    // sequence, so the read before it must return 1 and the read on it 0.
    task automatic measure_load_edge(output int load_edge);
        logic [31:0] status;
        int          start;
        int          offset;
        bit          busy_before;

        load_edge   = -1;
        busy_before = 1'b0;
        for (offset = 1; offset < SWEEP_LIMIT && load_edge < 0; offset++) begin
            aligned_write(WRITE_CTRL, "load edge", start);
            while (axil_cycle < start + offset - 1)
                axil_step();
            axil_read(REG_STATUS, status);
            if (ar_taken_cycle != start + offset) begin
                busy_before = 1'b0;
            end else if (status[STATUS_CFG_BUSY] === 1'b1) begin
                busy_before = 1'b1;
            end else if (busy_before) begin
                load_edge = offset;
            end else begin
                report_error($sformatf("STATUS reads %08h %0d control cycles after a CTRL write, no read before it saw CFG_BUSY = 1",
                                       status, offset));
                stop_run();
            end
            poll_idle(-1, "load edge", status);
        end
        if (load_edge < 0) begin
            report_error("CFG_BUSY never read 0 after a lone CTRL write");
            stop_run();
        end
        $display("queued transfer loads %0d control cycles after the first write", load_edge);
    endtask

    // CTRL, a clear in its transfer, then a third write at the given delay
    // from the first
    task automatic queued_write(input int third, input int delay, input int load_edge, input string what,
                                output int offset, output int span);
        logic [31:0] status;
        int          start;
        aligned_write(WRITE_CTRL, what, start);
        write_code(WRITE_CLEAR);
        if (aw_taken_cycle - start >= load_edge)
            report_error($sformatf("%s: clear taken %0d control cycles after CTRL, on or after the load at %0d",
                                   what, aw_taken_cycle - start, load_edge));
        while (axil_cycle < start + delay - 1)
            axil_step();
        write_code(third);
        offset = aw_taken_cycle - start;
        poll_idle(1'b1, what, status);
        span = idle_edge - start;
        $display("%s: third write taken %0d control cycles after the first, load at %0d, CFG_BUSY for %0d control cycles",
                 what, offset, load_edge, span);
    endtask

    // Third write placed on the last edge before the queued transfer loads
    task automatic queued_before_load(input int third, input int load_edge, input string what,
                                      output int span);
        int offset;
        queued_write(third, load_edge - 1, load_edge, what, offset, span);
        if (offset >= load_edge)
            report_error($sformatf("%s: third write taken %0d control cycles after the first, not before the load at %0d, so the case went unchecked",
                                   what, offset, load_edge));
    endtask

    // The malformed beat of one block is held until the given core cycle
    // after the edge that takes the first write of the sequence.
    task automatic malformed_point(input int kind, input int offset, output int actual, output bit outcome);
        logic [31:0] early;
        logic [31:0] late;
        int          block;

        next_restart_block(block);
        framing_block        = block;
        framing_beat         = MALFORMED_BEAT;
        framing_extra        = 1'b1;
        framing_accept_cycle = -1;
        beat_release         = -1;
        beat_hold            = 1'b1;
        stream_start(block, block, 1'b0);
        while (!beat_waiting && stream_busy)
            @(posedge clk);
        if (!beat_waiting) begin
            report_error($sformatf("block %0d sent without holding beat %0d", block, MALFORMED_BEAT));
            stop_run();
        end

        // The capture follows the write edge by a fixed number of core
        // cycles only if every point starts at the same clock phase.
        align_clocks();
        release_offset = offset;
        release_armed  = 1'b1;
        if (kind == SWEEP_CLEAR_OPEN) begin
            write_code(WRITE_CTRL);
            write_code(WRITE_CLEAR);
        end else begin
            write_code(WRITE_CLEAR);
            if (kind == SWEEP_CTRL_AFTER)
                write_code(WRITE_CTRL);
        end
        poll_idle(1'b1, "sweep", early);
        stream_wait();
        beat_hold     = 1'b0;
        framing_block = -1;
        actual        = int'(framing_accept_cycle - release_edge);

        // A flag cleared must show after 32 cycles, a late error may show later.
        settle_read(SETTLE_CYCLES, early);
        settle_read(3 * SETTLE_CYCLES, late);
        outcome = late[STATUS_FRAMING_ERROR];
        if (early[STATUS_FRAMING_ERROR] !== 1'b0 && outcome !== 1'b1)
            report_error($sformatf("FRAMING_ERROR still 1 %0d cycles after CFG_BUSY read 0, 0 later",
                                   SETTLE_CYCLES));
        framing_expected = outcome;
    endtask

    // The error moves one core cycle later at each point. The flag must go
    // from cleared to set once and never back.
    task automatic run_sweep(input int kind, input string name, output int switch_point);
        int actual;
        int span;
        bit outcome;
        int ones;
        int zeros;

        switch_point = -1;
        ones         = 0;
        zeros        = 0;
        for (int offset = 2; offset < SWEEP_LIMIT && ones < 3; offset++) begin
            malformed_point(kind, offset, actual, outcome);
            $display("sweep %s: malformed beat %0d core cycles after the write edge, FRAMING_ERROR %0d",
                     name, actual, outcome);
            if (outcome) begin
                if (switch_point < 0)
                    switch_point = actual;
                ones = ones + 1;

                // The clear is used up, so a later transfer must leave the flag set.
                if (kind == SWEEP_CLEAR && ones <= 2) begin
                    busy_span(WRITE_CTRL, WRITE_NONE, WRITE_NONE, "CTRL after the sweep point", span);
                    expect_framing(1'b1, "CTRL write after an error that met the clear");
                end
            end else begin
                zeros = zeros + 1;
                if (ones > 0)
                    report_error($sformatf("sweep %s: error at %0d cleared after an earlier one was kept",
                                           name, actual));
            end
        end
        if (zeros == 0 || ones == 0)
            report_error($sformatf("sweep %s: %0d points cleared and %0d kept, the window misses the capture",
                                   name, zeros, ones));
    endtask

    task automatic test_clear();
        int span;
        int single_low;
        int single_high;
        int double_low;
        int double_high;
        int switch_clear;
        int switch_open;
        int switch_after;
        int triple_low;
        int triple_high;
        int load_edge;
        int offset;
        int twos;
        int threes;
        int start;
        bit write_done;
        bit read_done;
        logic [31:0] value;

        gap_mode       = GAPS_NONE;
        dma_ready_mode = READY_MOSTLY;
        dct_ready_mode = READY_MOSTLY;
        load_case("restart");
        next_block = 0;
        dma_index  = 0;
        dct_index  = 0;
        program_frame(case_frames[0]);

        // Clear with the flag at 0
        busy_span(WRITE_CLEAR, WRITE_NONE, WRITE_NONE, "clear with FRAMING_ERROR at 0", span);
        expect_framing(1'b0, "clear with FRAMING_ERROR at 0");

        // STATUS writes that are no clear, idle and with the flag set
        raise_framing_error();
        for (int code = WRITE_BIT2_ZERO; code <= WRITE_BYTE_3; code++) begin
            busy_span(code, WRITE_NONE, WRITE_NONE, $sformatf("STATUS write %0d without a clear", code), span);
            expect_framing(1'b1, $sformatf("STATUS write %0d without a clear", code));
        end

        // One and two transfers of CTRL, as references
        single_low  = 1000;
        single_high = 0;
        double_low  = 1000;
        double_high = 0;
        for (int i = 0; i < 4; i++) begin
            busy_span(WRITE_CTRL, WRITE_NONE, WRITE_NONE, "CTRL write", span);
            single_low  = span < single_low ? span : single_low;
            single_high = span > single_high ? span : single_high;
            busy_span(WRITE_CTRL, WRITE_CTRL, WRITE_NONE, "two CTRL writes", span);
            double_low  = span < double_low ? span : double_low;
            double_high = span > double_high ? span : double_high;
        end
        if (double_low < single_high + 5) begin
            report_error($sformatf("one transfer takes %0d to %0d cycles and two %0d to %0d, too close to tell apart",
                                   single_low, single_high, double_low, double_high));
            stop_run();
        end
        // Three transfers take one step more than two, and their range starts
        // past the range of two with its polling margin.
        triple_low  = 2 * double_low - single_high;
        triple_low  = triple_low > double_high + 5 ? triple_low : double_high + 5;
        triple_high = 2 * double_high - single_low;
        expect_framing(1'b1, "CTRL writes");

        // STATUS write without a clear while a transfer is open
        for (int code = WRITE_BIT2_ZERO; code <= WRITE_NO_STROBE; code++) begin
            busy_span(WRITE_CTRL, code, WRITE_NONE, "CTRL and a STATUS write without a clear", span);
            expect_span(span, single_low - 2, single_high + 2, "CTRL and a STATUS write without a clear");
        end
        expect_framing(1'b1, "STATUS writes without a clear in an open transfer");

        // Clear alone
        busy_span(WRITE_CLEAR, WRITE_NONE, WRITE_NONE, "clear", span);
        expect_span(span, single_low - 2, single_high + 2, "clear");
        expect_framing(1'b0, "clear");

        // Clear while a transfer is open
        raise_framing_error();
        busy_span(WRITE_CTRL, WRITE_CLEAR, WRITE_NONE, "clear in an open transfer", span);
        expect_span(span, double_low - 2, double_high + 2, "clear in an open transfer");
        expect_framing(1'b0, "clear in an open transfer");

        // A write on the edge that loads the queued transfer goes by a third
        // one, so the cases below place their last write before that edge.
        measure_load_edge(load_edge);

        // Two clears before a transfer opens merge into one
        raise_framing_error();
        queued_before_load(WRITE_CLEAR, load_edge, "two clears in an open transfer", span);
        expect_span(span, double_low - 2, double_high + 2, "two clears in an open transfer");
        expect_framing(1'b0, "two clears in an open transfer");

        // Clear and CTRL before the transfer opens go together
        raise_framing_error();
        queued_before_load(WRITE_CTRL, load_edge, "clear and CTRL in an open transfer", span);
        expect_span(span, double_low - 2, double_high + 2, "clear and CTRL in an open transfer");
        expect_framing(1'b0, "clear and CTRL in an open transfer");

        // CTRL moved over the edge that loads the queued transfer
        twos   = 0;
        threes = 0;
        for (int delay = load_edge - 4; delay <= load_edge + 3; delay++) begin
            raise_framing_error();
            queued_write(WRITE_CTRL, delay, load_edge, "CTRL near a load", offset, span);
            if (offset < load_edge) begin
                expect_span(span, double_low - 2, double_high + 2, "CTRL before the load of a queued transfer");
                twos = twos + 1;
            end else begin
                expect_span(span, triple_low - 2, triple_high + 2, "CTRL on or after the load of a queued transfer");
                threes = threes + 1;
            end
            expect_framing(1'b0, "CTRL near the load of a queued transfer");
        end
        if (twos == 0 || threes == 0)
            report_error($sformatf("CTRL sweep over the load: %0d points before it and %0d on or after it",
                                   twos, threes));

        // Clear moved over the edge that loads a queued transfer. On that
        // edge it waits for the next transfer, and it must never be lost.
        for (int delay = 6; delay <= 16; delay++) begin
            raise_framing_error();
            write_code(WRITE_CTRL);
            start = aw_taken_cycle;
            write_code(WRITE_CTRL);
            while (axil_cycle < start + delay - 1)
                axil_step();
            write_code(WRITE_CLEAR);
            $display("clear taken %0d control cycles after a CTRL write with a second one queued",
                     aw_taken_cycle - start);
            poll_idle(1'b1, "clear near a load", value);
            expect_framing(1'b0, "clear near the load of a queued transfer");
        end

        // Clear and STATUS read taking effect on one edge
        raise_framing_error();
        axil_acquire();
        axil_step();
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = REG_STATUS;
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = CLEAR_VALUE;
        s_axil_wstrb   = 4'h1;
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = REG_STATUS;
        axil_transfer(1'b1, REG_STATUS, CLEAR_VALUE, 4'h1, 1'b1, REG_STATUS, 1'b1,
                      write_done, value, read_done);
        axil_lock = 1'b0;
        if (!write_done || !read_done)
            report_error("clear and STATUS read offered together did not complete");
        else if (aw_taken_cycle != ar_taken_cycle || w_taken_cycle != ar_taken_cycle)
            report_error($sformatf("clear and STATUS read taken on control edges %0d, %0d and %0d, so the same-edge rule went unchecked",
                                   aw_taken_cycle, w_taken_cycle, ar_taken_cycle));
        else if (value !== 32'h0000_0005)
            report_error($sformatf("STATUS read on the edge of a clear gives %08h, expected 00000005", value));
        poll_idle(1'b1, "clear with a STATUS read", value);
        expect_framing(1'b0, "clear with a STATUS read");

        // Error against the capture of the transfer, one core cycle at a time
        run_sweep(SWEEP_CLEAR, "clear", switch_clear);
        run_sweep(SWEEP_CTRL_AFTER, "clear then CTRL", switch_after);
        run_sweep(SWEEP_CLEAR_OPEN, "clear in an open transfer", switch_open);
        $display("sweeps switch at core cycles %0d, %0d and %0d", switch_clear, switch_after, switch_open);
        if (switch_after < switch_clear - 1 || switch_after > switch_clear + 1)
            report_error($sformatf("a CTRL write after the clear moved the clear from cycle %0d to %0d",
                                   switch_clear, switch_after));
        if (switch_open < switch_clear + 8)
            report_error($sformatf("a clear written in an open transfer acted at cycle %0d, the open transfer acts at %0d",
                                   switch_open, switch_clear));
        finish_pass();

        // Clear in mid-traffic
        clear_in_traffic();
    endtask

    task automatic clear_in_traffic();
        logic [31:0] status;
        int          base;
        int          reads;

        gap_mode       = GAPS_RANDOM;
        dma_ready_mode = READY_RANDOM;
        dct_ready_mode = READY_RANDOM;
        load_case("exact");
        dma_index     = 0;
        dct_index     = 0;
        framing_block = random_range(RNG_TEST, 3, 12);
        framing_beat  = random_range(RNG_TEST, 0, 30);
        framing_extra = 1'b1;
        base          = beats_accepted;
        $display("tlast added on beat %0d of block %0d", framing_beat, framing_block);
        stream_start(0, block_total - 1, 1'b0);

        while (beats_accepted < base + 32 * (framing_block + 1))
            @(posedge clk);
        framing_block = -1;
        reads = 0;
        do begin
            axil_read(REG_STATUS, status);
            reads = reads + 1;
        end while (status[STATUS_FRAMING_ERROR] !== 1'b1 && reads < 40);
        if (status[STATUS_FRAMING_ERROR] !== 1'b1)
            report_error($sformatf("FRAMING_ERROR not set in traffic, STATUS %08h", status));

        axil_write(REG_STATUS, CLEAR_VALUE, 4'h1);
        poll_idle(1'b1, "clear in traffic", status);
        settle_read(SETTLE_CYCLES, status);
        if (status[STATUS_FRAMING_ERROR] !== 1'b0)
            report_error($sformatf("STATUS reads %08h after a clear in traffic", status));
        framing_expected = 1'b0;

        // A later malformed block sets the flag again.
        framing_block = stream_block + 3;
        framing_beat  = 32;
        framing_extra = 1'b0;
        if (framing_block < block_total) begin
            $display("tlast removed from block %0d", framing_block);
            framing_expected = 1'b1;
        end
        stream_wait();
        wait_outputs();
        framing_block = -1;
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Clear against the resets
    // ------------------------------------------------------------------------

    task automatic access_after_axil_reset();
        logic [31:0] status;
        logic [31:0] value;
        bit          write_done;
        bit          read_done;
        int          reads;
        bit          seen;

        // Reset with the flag set and a clear waiting behind an open transfer
        raise_framing_error();
        write_code(WRITE_CTRL);
        sweep_control  = 1'b1;
        sweep_point    = 2;
        sweep_start_ns = $realtime;
        sweep_armed    = 1'b1;
        axil_acquire();
        axil_step();
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = REG_STATUS;
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = CLEAR_VALUE;
        s_axil_wstrb   = 4'h1;
        axil_write_raw(REG_STATUS, CLEAR_VALUE, 4'h1, 1'b1, write_done);
        axil_lock = 1'b0;
        while (sweep_armed && axil_rst_n)
            @(posedge clk);

        // Access offered in the first cycle after the release
        wait (axil_rst_n);
        axil_acquire();
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = REG_CTRL;
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = 32'h0000_0001;
        s_axil_wstrb   = 4'hF;
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = REG_STATUS;
        axil_transfer(1'b1, REG_CTRL, 32'h0000_0001, 4'hF, 1'b1, REG_STATUS, 1'b1,
                      write_done, value, read_done);
        axil_lock = 1'b0;
        wait (!sweep_armed);
        if (!write_done || !read_done)
            report_error("access offered at the end of a control reset did not complete");
        else if (value[1:0] !== 2'b11 || value[31:3] !== '0)
            report_error($sformatf("STATUS reads %08h right after a control reset, expected CORE_READY and CFG_BUSY", value));
        seen = value[STATUS_FRAMING_ERROR];
        expect_register(REG_CTRL, 32'h0000_0001);

        // The flag reads 0 until the first copy and then shows the core's 1.
        reads = 0;
        do begin
            axil_read(REG_STATUS, status);
            if (seen && status[STATUS_FRAMING_ERROR] !== 1'b1)
                report_error($sformatf("FRAMING_ERROR fell back to 0 after a control reset, STATUS %08h", status));
            seen  = status[STATUS_FRAMING_ERROR];
            reads = reads + 1;
        end while (reads < 12);
        poll_idle(1'b0, "control reset", status);
        expect_framing(1'b1, "clear dropped by a control reset");
    endtask

    task automatic access_after_core_reset();
        logic [31:0] value;
        logic [31:0] setting;
        bit          write_done;
        bit          read_done;
        real         asserted_ns;
        int          release_cycle;

        // Registers hold restart's first frame, and the new THRESH is
        // written in the first cycle after the release.
        load_case("restart");
        program_frame(case_frames[0]);
        load_case("restart_cfg");
        setting = case_frames[0];
        mid_cycle(RNG_TEST);
        core_reset_assert();
        asserted_ns = $realtime;
        next_block  = 0;
        if (shadow_ctrl != {30'd0, setting[17:16]})
            axil_write(REG_CTRL, {30'd0, setting[17:16]});
        if (shadow_thresh == {16'd0, setting[15:0]})
            report_error("restart and restart_cfg start with the same threshold");
        while ($realtime < asserted_ns + RESET_MINIMUM_NS + 20.0)
            @(posedge axil_clk);

        // The access goes out at the control drive point, so the monitor sees
        // its handshake, and the release follows before the falling edge at a
        // point clear of the core clock edges.
        axil_acquire();
        axil_step();
        release_cycle  = axil_cycle;
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = REG_THRESH;
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = {16'd0, setting[15:0]};
        s_axil_wstrb   = 4'hF;
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = REG_STATUS;
        if ($realtime - clk_edge_ns < 0.2 * clk_period_ns)
            #(0.4 * clk_period_ns - ($realtime - clk_edge_ns));
        else if ($realtime - clk_edge_ns > 0.8 * clk_period_ns)
            #(1.25 * clk_period_ns - ($realtime - clk_edge_ns));
        core_reset_release(0);
        stream_start(0, block_total - 1, 1'b1);
        axil_transfer(1'b1, REG_THRESH, {16'd0, setting[15:0]}, 4'hF, 1'b1, REG_STATUS, 1'b1,
                      write_done, value, read_done);
        axil_lock = 1'b0;
        if (!write_done || !read_done)
            report_error("access offered at the end of a core reset did not complete");
        else if (value[STATUS_CFG_BUSY] !== 1'b1 || value[31:3] !== '0)
            report_error($sformatf("STATUS reads %08h right after a core reset, expected CFG_BUSY", value));
        else if (ar_taken_cycle + 2 - release_cycle <= 2 && value[STATUS_CORE_READY] !== 1'b0)
            report_error($sformatf("STATUS reads %08h within two control cycles of a core reset", value));
        else if (ar_taken_cycle + 2 - release_cycle > 2)
            $display("note: the read after the core reset took effect on control edge %0d, CORE_READY unchecked",
                     ar_taken_cycle + 2 - release_cycle);
        stream_wait();
        wait_outputs();
        expect_register(REG_THRESH, {16'd0, setting[15:0]});
        check_counters();
    endtask

    // Flag set after a core reset must survive the next transfer.
    task automatic error_after_core_reset(input string what);
        int block;
        logic [31:0] status;
        poll_idle(1'b1, what, status);
        expect_framing(1'b0, what);
        next_block = 0;
        next_restart_block(block);
        drive_blocks(block, block, 1'b0);
        raise_framing_error();
        write_code(WRITE_CTRL);
        poll_idle(1'b1, what, status);
        expect_framing(1'b1, {what, ", error after the reset"});
    endtask

    task automatic test_clear_reset();
        logic [31:0] status;
        real         asserted_ns;
        int          span;
        int          sweep_cycles;
        int          ones;
        int          zeros;
        bit          write_done;

        gap_mode       = GAPS_NONE;
        dma_ready_mode = READY_MOSTLY;
        dct_ready_mode = READY_MOSTLY;
        load_case("restart");
        next_block = 0;
        program_frame(case_frames[0]);
        busy_span(WRITE_CTRL, WRITE_NONE, WRITE_NONE, "CTRL write", span);
        sweep_cycles = 2 * span + 4;

        // Control reset alone, with an access in the first cycle after it
        access_after_axil_reset();

        // Control reset at each core cycle of the transfer with the clear:
        // applied once captured, dropped before, never later
        ones  = 0;
        zeros = 0;
        for (int point = 0; point < sweep_cycles; point++) begin
            raise_framing_error();
            sweep_control  = 1'b1;
            sweep_point    = point;
            sweep_start_ns = $realtime;
            sweep_armed    = 1'b1;
            axil_acquire();
            axil_step();
            s_axil_awvalid = 1'b1;
            s_axil_awaddr  = REG_STATUS;
            s_axil_wvalid  = 1'b1;
            s_axil_wdata   = CLEAR_VALUE;
            s_axil_wstrb   = 4'h1;
            axil_write_raw(REG_STATUS, CLEAR_VALUE, 4'h1, 1'b1, write_done);
            axil_lock = 1'b0;
            wait (!sweep_armed);
            poll_idle(1'b1, "control reset in a clear", status);
            settle_read(SETTLE_CYCLES, status);
            $display("control reset %0d core cycles into the clear: FRAMING_ERROR %0d",
                     point, status[STATUS_FRAMING_ERROR]);
            if (status[STATUS_FRAMING_ERROR]) begin
                ones = ones + 1;
                if (zeros > 0)
                    report_error($sformatf("control reset %0d cycles into the clear dropped it, an earlier one let it act", point));
            end else begin
                zeros = zeros + 1;
            end
            framing_expected = status[STATUS_FRAMING_ERROR];
            settle_read(3 * SETTLE_CYCLES, status);
            if (status[STATUS_FRAMING_ERROR] !== framing_expected)
                report_error("FRAMING_ERROR changed after a control reset with no new error");
        end
        if (ones == 0 || zeros == 0)
            report_error($sformatf("control reset sweep: %0d dropped and %0d applied", ones, zeros));

        // Core reset at each core cycle of the transfer with the clear
        for (int point = 0; point < sweep_cycles; point += 2) begin
            raise_framing_error();
            sweep_control  = 1'b0;
            sweep_point    = point;
            sweep_start_ns = $realtime;
            sweep_armed    = 1'b1;
            write_code(WRITE_CLEAR);
            wait (!sweep_armed);
            $display("core reset %0d core cycles into the clear", point);
            error_after_core_reset($sformatf("core reset %0d cycles into the clear", point));
        end

        // Clear written while the core is in reset
        raise_framing_error();
        mid_cycle(RNG_TEST);
        core_reset_assert();
        asserted_ns = $realtime;
        expect_core_ready(1'b0);
        axil_write(REG_STATUS, CLEAR_VALUE, 4'h1);

        // A snapshot requested just before the reset may still be copied,
        // with the core's reset values, so the flag may read either value.
        axil_read(REG_STATUS, status);
        if (status[1:0] !== 2'b10 || status[31:3] !== '0)
            report_error($sformatf("STATUS reads %08h after a clear in core reset", status));
        while ($realtime < asserted_ns + RESET_MINIMUM_NS + 20.0)
            @(posedge axil_clk);
        mid_cycle(RNG_TEST);
        core_reset_release(-1);
        error_after_core_reset("clear in core reset");

        // Core reset with an access in the first cycle after it
        access_after_core_reset();
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    string test_name = "workload";
    int    seed      = 1;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_dir));
        for (int i = 0; i < 5; i++)
            random_state[i] = (32'(seed) * 32'h9E37_79B9) ^ (32'(i + 1) * 32'h85EB_CA6B) | 32'h1;
        for (int i = 0; i < 16; i++)
            lane_last[i] = -1;
        for (int i = 0; i < MAX_BEATS; i++)
            case_beats[i] = '1;
        for (int i = 0; i < MAX_FRAMES; i++)
            case_frames[i] = '1;
        for (int i = 0; i < MAX_WORDS; i++)
            case_words[i] = '1;
        for (int i = 0; i < MAX_DCT; i++)
            case_dct[i] = '1;
        $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, clk_period_ns);

        initial_reset();
        read_identity();

        case (test_name)
            "workload":     test_workload();
            "quarter":      test_quarter();
            "idle":         test_idle();
            "exact":        test_mixed("exact", READY_ALWAYS, READY_MOSTLY);
            "cluster":      test_mixed("cluster", READY_MOSTLY, READY_ALWAYS);
            "cache": begin
                test_mixed("exact", READY_ALWAYS, READY_MOSTLY);
                test_mixed("cluster", READY_MOSTLY, READY_ALWAYS);
                test_mixed("cache", READY_MOSTLY, READY_MOSTLY);
            end
            "config":       test_config();
            "backpressure": test_backpressure();
            "core_reset":   test_core_reset();
            "axil_reset":   test_axil_reset();
            "reset_length": test_reset_length();
            "random":       test_random();
            "clear":        test_clear();
            "clear_reset":  test_clear_reset();
            default: begin
                report_error($sformatf("unknown test %s", test_name));
                stop_run();
            end
        endcase

        finish_checks();
        stop_run();
    end

endmodule
