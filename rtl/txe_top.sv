// ----------------------------------------------------------------------------
// txe_top.sv
// Text-block encoder top level
// ----------------------------------------------------------------------------

// The lane count is a parameter of the build: by default the block has seven
// lanes and is the cell txe_top; with TXE_SIX_LANES defined it has six lanes,
// the seventh lane is not built, and the cell is txe_6lane_top, so that both
// parts can stand in one library (specification, section 21). Every other
// unit takes the count as its LANES parameter.
`ifdef TXE_SIX_LANES
module txe_6lane_top (
`else
module txe_top (
`endif
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axil_clk,
    input  logic        axil_rst_n,

    input  logic        s_pix_tvalid,
    output logic        s_pix_tready,
    input  logic [47:0] s_pix_tdata,
    input  logic        s_pix_tlast,
    input  logic [18:0] s_pix_tuser,

    output logic        dct_valid,
    input  logic        dct_ready,
    output logic [47:0] dct_data,
    output logic        dct_last,

    output logic        m_dma_tvalid,
    input  logic        m_dma_tready,
    output logic [63:0] m_dma_tdata,
    output logic [7:0]  m_dma_tkeep,
    output logic        m_dma_tlast,

    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    input  logic [11:0] s_axil_araddr,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [16:0] scan_in,
    output logic [16:0] scan_out
);

`ifdef TXE_SIX_LANES
    localparam int LANES = 6;
`else
    localparam int LANES = 7;
`endif

    // Scan chains are stitched in the layout flow
    assign scan_out = 17'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic axil_rst_sync_n;

    txe_reset_sync u_rst_sync_core (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    txe_reset_sync u_rst_sync_axil (
        .clk       (axil_clk),
        .rst_n_in  (axil_rst_n),
        .test_mode (test_mode),
        .rst_n_out (axil_rst_sync_n)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic        cfg_valid;
    logic [15:0] cfg_thresh;
    logic        cfg_cache_en;
    logic        cfg_pass2_en;
    logic        inc_frame;
    logic        inc_block;
    logic        inc_dct;
    logic        set_framing_error;

    txe_csr #(
        .LANES (LANES)
    ) u_csr (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .axil_clk          (axil_clk),
        .axil_rst_n        (axil_rst_sync_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .cfg_valid         (cfg_valid),
        .cfg_thresh        (cfg_thresh),
        .cfg_cache_en      (cfg_cache_en),
        .cfg_pass2_en      (cfg_pass2_en),
        .inc_frame         (inc_frame),
        .inc_block         (inc_block),
        .inc_dct           (inc_dct),
        .set_framing_error (set_framing_error)
    );

    // ------------------------------------------------------------------------
    // Distributor
    // ------------------------------------------------------------------------

    logic [LANES-1:0] lane_free;
    logic [LANES-1:0] beat_valid;
    logic [47:0]      beat_data;
    logic             beat_first;
    logic             beat_new_frame;
    logic [15:0]      beat_thresh;
    logic             beat_cache_en;
    logic             beat_pass2_en;
    logic             oq_valid;
    logic             oq_ready;
    logic             oq_sof;
    logic             oq_eof;
    logic [2:0]       oq_lane;
    logic [8:0]       oq_col;
    logic [7:0]       oq_row;
    logic [15:0]      oq_thresh;
    logic             oq_cache_en;
    logic             oq_pass2_en;

    txe_dist #(
        .LANES (LANES)
    ) u_dist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .s_pix_tvalid      (s_pix_tvalid),
        .s_pix_tready      (s_pix_tready),
        .s_pix_tdata       (s_pix_tdata),
        .s_pix_tlast       (s_pix_tlast),
        .s_pix_tuser       (s_pix_tuser),
        .cfg_valid         (cfg_valid),
        .cfg_thresh        (cfg_thresh),
        .cfg_cache_en      (cfg_cache_en),
        .cfg_pass2_en      (cfg_pass2_en),
        .lane_free         (lane_free),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_first        (beat_first),
        .beat_new_frame    (beat_new_frame),
        .beat_thresh       (beat_thresh),
        .beat_cache_en     (beat_cache_en),
        .beat_pass2_en     (beat_pass2_en),
        .oq_valid          (oq_valid),
        .oq_ready          (oq_ready),
        .oq_sof            (oq_sof),
        .oq_eof            (oq_eof),
        .oq_lane           (oq_lane),
        .oq_col            (oq_col),
        .oq_row            (oq_row),
        .oq_thresh         (oq_thresh),
        .oq_cache_en       (oq_cache_en),
        .oq_pass2_en       (oq_pass2_en),
        .inc_frame         (inc_frame),
        .inc_block         (inc_block),
        .set_framing_error (set_framing_error)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [LANES-1:0]     rec_valid;
    logic [LANES-1:0]     rec_ready;
    logic [LANES*2-1:0]   rec_type;
    logic [LANES*3-1:0]   rec_ncolors;
    logic [LANES*4-1:0]   rec_hit;
    logic [LANES*96-1:0]  rec_palette;
    logic [LANES*32-1:0]  rec_index;
    logic [LANES*128-1:0] rec_mask;
    logic [LANES*4-1:0]   rec_slot;
    logic [LANES-1:0]     slot_req;
    logic [LANES-1:0]     slot_gnt;
    logic [3:0]           slot_id;
    logic [LANES-1:0]     wr_valid;
    logic [LANES-1:0]     wr_ready;
    logic [LANES*5-1:0]   wr_word;
    logic [LANES*48-1:0]  wr_data;

    // Lanes, one instance each so that flat names start with u_lane_N
    txe_lane u_lane_0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .lane_free   (lane_free[0]),
        .beat_valid  (beat_valid[0]),
        .beat_data   (beat_data),
        .beat_first  (beat_first),
        .new_frame   (beat_new_frame),
        .thresh      (beat_thresh),
        .cache_en    (beat_cache_en),
        .pass2_en    (beat_pass2_en),
        .rec_valid   (rec_valid[0]),
        .rec_ready   (rec_ready[0]),
        .rec_type    (rec_type[1:0]),
        .rec_ncolors (rec_ncolors[2:0]),
        .rec_hit     (rec_hit[3:0]),
        .rec_palette (rec_palette[95:0]),
        .rec_index   (rec_index[31:0]),
        .rec_mask    (rec_mask[127:0]),
        .rec_slot    (rec_slot[3:0]),
        .slot_req    (slot_req[0]),
        .slot_gnt    (slot_gnt[0]),
        .slot_id     (slot_id),
        .wr_valid    (wr_valid[0]),
        .wr_ready    (wr_ready[0]),
        .wr_word     (wr_word[4:0]),
        .wr_data     (wr_data[47:0])
    );

    txe_lane u_lane_1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .lane_free   (lane_free[1]),
        .beat_valid  (beat_valid[1]),
        .beat_data   (beat_data),
        .beat_first  (beat_first),
        .new_frame   (beat_new_frame),
        .thresh      (beat_thresh),
        .cache_en    (beat_cache_en),
        .pass2_en    (beat_pass2_en),
        .rec_valid   (rec_valid[1]),
        .rec_ready   (rec_ready[1]),
        .rec_type    (rec_type[3:2]),
        .rec_ncolors (rec_ncolors[5:3]),
        .rec_hit     (rec_hit[7:4]),
        .rec_palette (rec_palette[191:96]),
        .rec_index   (rec_index[63:32]),
        .rec_mask    (rec_mask[255:128]),
        .rec_slot    (rec_slot[7:4]),
        .slot_req    (slot_req[1]),
        .slot_gnt    (slot_gnt[1]),
        .slot_id     (slot_id),
        .wr_valid    (wr_valid[1]),
        .wr_ready    (wr_ready[1]),
        .wr_word     (wr_word[9:5]),
        .wr_data     (wr_data[95:48])
    );

    txe_lane u_lane_2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .lane_free   (lane_free[2]),
        .beat_valid  (beat_valid[2]),
        .beat_data   (beat_data),
        .beat_first  (beat_first),
        .new_frame   (beat_new_frame),
        .thresh      (beat_thresh),
        .cache_en    (beat_cache_en),
        .pass2_en    (beat_pass2_en),
        .rec_valid   (rec_valid[2]),
        .rec_ready   (rec_ready[2]),
        .rec_type    (rec_type[5:4]),
        .rec_ncolors (rec_ncolors[8:6]),
        .rec_hit     (rec_hit[11:8]),
        .rec_palette (rec_palette[287:192]),
        .rec_index   (rec_index[95:64]),
        .rec_mask    (rec_mask[383:256]),
        .rec_slot    (rec_slot[11:8]),
        .slot_req    (slot_req[2]),
        .slot_gnt    (slot_gnt[2]),
        .slot_id     (slot_id),
        .wr_valid    (wr_valid[2]),
        .wr_ready    (wr_ready[2]),
        .wr_word     (wr_word[14:10]),
        .wr_data     (wr_data[143:96])
    );

    txe_lane u_lane_3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .lane_free   (lane_free[3]),
        .beat_valid  (beat_valid[3]),
        .beat_data   (beat_data),
        .beat_first  (beat_first),
        .new_frame   (beat_new_frame),
        .thresh      (beat_thresh),
        .cache_en    (beat_cache_en),
        .pass2_en    (beat_pass2_en),
        .rec_valid   (rec_valid[3]),
        .rec_ready   (rec_ready[3]),
        .rec_type    (rec_type[7:6]),
        .rec_ncolors (rec_ncolors[11:9]),
        .rec_hit     (rec_hit[15:12]),
        .rec_palette (rec_palette[383:288]),
        .rec_index   (rec_index[127:96]),
        .rec_mask    (rec_mask[511:384]),
        .rec_slot    (rec_slot[15:12]),
        .slot_req    (slot_req[3]),
        .slot_gnt    (slot_gnt[3]),
        .slot_id     (slot_id),
        .wr_valid    (wr_valid[3]),
        .wr_ready    (wr_ready[3]),
        .wr_word     (wr_word[19:15]),
        .wr_data     (wr_data[191:144])
    );

    txe_lane u_lane_4 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .lane_free   (lane_free[4]),
        .beat_valid  (beat_valid[4]),
        .beat_data   (beat_data),
        .beat_first  (beat_first),
        .new_frame   (beat_new_frame),
        .thresh      (beat_thresh),
        .cache_en    (beat_cache_en),
        .pass2_en    (beat_pass2_en),
        .rec_valid   (rec_valid[4]),
        .rec_ready   (rec_ready[4]),
        .rec_type    (rec_type[9:8]),
        .rec_ncolors (rec_ncolors[14:12]),
        .rec_hit     (rec_hit[19:16]),
        .rec_palette (rec_palette[479:384]),
        .rec_index   (rec_index[159:128]),
        .rec_mask    (rec_mask[639:512]),
        .rec_slot    (rec_slot[19:16]),
        .slot_req    (slot_req[4]),
        .slot_gnt    (slot_gnt[4]),
        .slot_id     (slot_id),
        .wr_valid    (wr_valid[4]),
        .wr_ready    (wr_ready[4]),
        .wr_word     (wr_word[24:20]),
        .wr_data     (wr_data[239:192])
    );

    txe_lane u_lane_5 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .lane_free   (lane_free[5]),
        .beat_valid  (beat_valid[5]),
        .beat_data   (beat_data),
        .beat_first  (beat_first),
        .new_frame   (beat_new_frame),
        .thresh      (beat_thresh),
        .cache_en    (beat_cache_en),
        .pass2_en    (beat_pass2_en),
        .rec_valid   (rec_valid[5]),
        .rec_ready   (rec_ready[5]),
        .rec_type    (rec_type[11:10]),
        .rec_ncolors (rec_ncolors[17:15]),
        .rec_hit     (rec_hit[23:20]),
        .rec_palette (rec_palette[575:480]),
        .rec_index   (rec_index[191:160]),
        .rec_mask    (rec_mask[767:640]),
        .rec_slot    (rec_slot[23:20]),
        .slot_req    (slot_req[5]),
        .slot_gnt    (slot_gnt[5]),
        .slot_id     (slot_id),
        .wr_valid    (wr_valid[5]),
        .wr_ready    (wr_ready[5]),
        .wr_word     (wr_word[29:25]),
        .wr_data     (wr_data[287:240])
    );

`ifndef TXE_SIX_LANES
    txe_lane u_lane_6 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .lane_free   (lane_free[6]),
        .beat_valid  (beat_valid[6]),
        .beat_data   (beat_data),
        .beat_first  (beat_first),
        .new_frame   (beat_new_frame),
        .thresh      (beat_thresh),
        .cache_en    (beat_cache_en),
        .pass2_en    (beat_pass2_en),
        .rec_valid   (rec_valid[6]),
        .rec_ready   (rec_ready[6]),
        .rec_type    (rec_type[13:12]),
        .rec_ncolors (rec_ncolors[20:18]),
        .rec_hit     (rec_hit[27:24]),
        .rec_palette (rec_palette[671:576]),
        .rec_index   (rec_index[223:192]),
        .rec_mask    (rec_mask[895:768]),
        .rec_slot    (rec_slot[27:24]),
        .slot_req    (slot_req[6]),
        .slot_gnt    (slot_gnt[6]),
        .slot_id     (slot_id),
        .wr_valid    (wr_valid[6]),
        .wr_ready    (wr_ready[6]),
        .wr_word     (wr_word[34:30]),
        .wr_data     (wr_data[335:288])
    );
`endif

    // ------------------------------------------------------------------------
    // Staging and DCT link
    // ------------------------------------------------------------------------

    localparam int DCT_DEPTH = 8;

    logic        rd_pending;
    logic        rd_valid;
    logic        rd_ready;
    logic [3:0]  rd_slot;
    logic        push_valid;
    logic [47:0] push_data;
    logic        push_last;
    logic        return_valid;
    logic        return_last;

    txe_stage #(
        .LANES   (LANES),
        .CREDITS (DCT_DEPTH + 1)
    ) u_stage (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .slot_req     (slot_req),
        .slot_gnt     (slot_gnt),
        .slot_id      (slot_id),
        .wr_valid     (wr_valid),
        .wr_ready     (wr_ready),
        .wr_word      (wr_word),
        .wr_data      (wr_data),
        .rd_pending   (rd_pending),
        .rd_valid     (rd_valid),
        .rd_ready     (rd_ready),
        .rd_slot      (rd_slot),
        .push_valid   (push_valid),
        .push_data    (push_data),
        .push_last    (push_last),
        .return_valid (return_valid),
        .return_last  (return_last)
    );

    txe_dct_out #(
        .DEPTH (DCT_DEPTH)
    ) u_dct_out (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .push_valid   (push_valid),
        .push_data    (push_data),
        .push_last    (push_last),
        .return_valid (return_valid),
        .return_last  (return_last),
        .dct_valid    (dct_valid),
        .dct_ready    (dct_ready),
        .dct_data     (dct_data),
        .dct_last     (dct_last)
    );

    // ------------------------------------------------------------------------
    // Merger, packer and output FIFO
    // ------------------------------------------------------------------------

    logic        chunk_valid;
    logic        chunk_ready;
    logic [63:0] chunk_data;
    logic [3:0]  chunk_bytes;
    logic        chunk_close;
    logic        word_valid;
    logic        word_ready;
    logic [63:0] word_data;
    logic [7:0]  word_keep;
    logic        word_last;

    txe_merge #(
        .LANES (LANES)
    ) u_merge (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .oq_valid    (oq_valid),
        .oq_ready    (oq_ready),
        .oq_sof      (oq_sof),
        .oq_eof      (oq_eof),
        .oq_lane     (oq_lane),
        .oq_col      (oq_col),
        .oq_row      (oq_row),
        .oq_thresh   (oq_thresh),
        .oq_cache_en (oq_cache_en),
        .oq_pass2_en (oq_pass2_en),
        .rec_valid   (rec_valid),
        .rec_ready   (rec_ready),
        .rec_type    (rec_type),
        .rec_ncolors (rec_ncolors),
        .rec_hit     (rec_hit),
        .rec_palette (rec_palette),
        .rec_index   (rec_index),
        .rec_mask    (rec_mask),
        .rec_slot    (rec_slot),
        .rd_pending  (rd_pending),
        .rd_valid    (rd_valid),
        .rd_ready    (rd_ready),
        .rd_slot     (rd_slot),
        .chunk_valid (chunk_valid),
        .chunk_ready (chunk_ready),
        .chunk_data  (chunk_data),
        .chunk_bytes (chunk_bytes),
        .chunk_close (chunk_close),
        .inc_dct     (inc_dct)
    );

    txe_pack u_pack (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .chunk_valid (chunk_valid),
        .chunk_ready (chunk_ready),
        .chunk_data  (chunk_data),
        .chunk_bytes (chunk_bytes),
        .chunk_close (chunk_close),
        .word_valid  (word_valid),
        .word_ready  (word_ready),
        .word_data   (word_data),
        .word_keep   (word_keep),
        .word_last   (word_last)
    );

    txe_fifo u_fifo (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .word_valid   (word_valid),
        .word_ready   (word_ready),
        .word_data    (word_data),
        .word_keep    (word_keep),
        .word_last    (word_last),
        .m_dma_tvalid (m_dma_tvalid),
        .m_dma_tready (m_dma_tready),
        .m_dma_tdata  (m_dma_tdata),
        .m_dma_tkeep  (m_dma_tkeep),
        .m_dma_tlast  (m_dma_tlast)
    );

endmodule
