// ----------------------------------------------------------------------------
// txe_csr.sv
// AXI4-Lite control registers and clock crossings
// ----------------------------------------------------------------------------

module txe_csr #(
    parameter int LANES = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axil_clk,
    input  logic        axil_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    // AXI4-Lite slave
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

    // core configuration
    output logic        cfg_valid,
    output logic [15:0] cfg_thresh,
    output logic        cfg_cache_en,
    output logic        cfg_pass2_en,

    // core events
    input  logic        inc_frame,
    input  logic        inc_block,
    input  logic        inc_dct,
    input  logic        set_framing_error
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0]  WORD_ID          = 10'h000;
    localparam logic [9:0]  WORD_INFO        = 10'h001;
    localparam logic [9:0]  WORD_CTRL        = 10'h002;
    localparam logic [9:0]  WORD_THRESH      = 10'h003;
    localparam logic [9:0]  WORD_STATUS      = 10'h004;
    localparam logic [9:0]  WORD_FRAME_COUNT = 10'h005;
    localparam logic [9:0]  WORD_BLOCK_COUNT = 10'h006;
    localparam logic [9:0]  WORD_DCT_COUNT   = 10'h007;

    localparam logic [31:0] ID_VALUE         = 32'h5458_4531;
    localparam logic [3:0]  INFO_LANES       = LANES[3:0];

    // ------------------------------------------------------------------------
    // Write channels
    // ------------------------------------------------------------------------

    logic        write_address_full;
    logic [9:0]  write_address;
    logic        write_data_full;
    logic [15:0] write_data;
    logic [1:0]  write_strobe;
    logic        write_effect;
    logic        write_address_full_next;
    logic        write_data_full_next;
    logic        bvalid_next;

    assign write_effect            = write_address_full & write_data_full;
    assign write_address_full_next = (write_address_full | (s_axil_awvalid & s_axil_awready)) & ~write_effect;
    assign write_data_full_next    = (write_data_full | (s_axil_wvalid & s_axil_wready)) & ~write_effect;
    assign bvalid_next             = write_effect | (s_axil_bvalid & ~s_axil_bready);

    // Ready falls on the address or data it takes and stays low until the
    // response is taken, so one write is in flight at most.
    always_ff @(posedge axil_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            write_address_full <= 1'b0;
            write_data_full    <= 1'b0;
            s_axil_awready     <= 1'b0;
            s_axil_wready      <= 1'b0;
            s_axil_bvalid      <= 1'b0;
        end else begin
            write_address_full <= write_address_full_next;
            write_data_full    <= write_data_full_next;
            s_axil_awready     <= ~write_address_full_next & ~bvalid_next;
            s_axil_wready      <= ~write_data_full_next & ~bvalid_next;
            s_axil_bvalid      <= bvalid_next;
        end
    end

    always_ff @(posedge axil_clk) begin
        if (s_axil_awvalid & s_axil_awready) begin
            write_address <= s_axil_awaddr[11:2];
        end
    end

    always_ff @(posedge axil_clk) begin
        if (s_axil_wvalid & s_axil_wready) begin
            write_data   <= s_axil_wdata[15:0];
            write_strobe <= s_axil_wstrb[1:0];
        end
    end

    assign s_axil_bresp = 2'b00;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic        ctrl_cache_en;
    logic        ctrl_pass2_en;
    logic [15:0] thresh;
    logic        write_ctrl;
    logic        write_thresh;
    logic        write_clear;

    assign write_ctrl   = write_effect & (write_address == WORD_CTRL);
    assign write_thresh = write_effect & (write_address == WORD_THRESH);

    // FRAMING_ERROR is write-one-to-clear in byte 0
    assign write_clear  = write_effect & (write_address == WORD_STATUS) & write_strobe[0] & write_data[2];

    always_ff @(posedge axil_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            ctrl_cache_en <= 1'b1;
            ctrl_pass2_en <= 1'b1;
            thresh        <= 16'h0100;
        end else begin
            if (write_ctrl & write_strobe[0]) begin
                ctrl_cache_en <= write_data[0];
                ctrl_pass2_en <= write_data[1];
            end

            if (write_thresh & write_strobe[0]) begin
                thresh[7:0] <= write_data[7:0];
            end

            if (write_thresh & write_strobe[1]) begin
                thresh[15:8] <= write_data[15:8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    logic        core_ready;
    logic        cfg_busy;
    logic [31:0] frame_count;
    logic [31:0] block_count;
    logic [31:0] dct_count;
    logic        framing_error;
    logic        clear_framing_error;

    txe_cfg_cdc u_cfg_cdc (
        .axil_clk     (axil_clk),
        .axil_rst_n   (axil_rst_n),
        .config_write (write_ctrl | write_thresh | write_clear),
        .clear_write  (write_clear),
        .thresh       (thresh),
        .cache_en     (ctrl_cache_en),
        .pass2_en     (ctrl_pass2_en),
        .core_ready   (core_ready),
        .busy         (cfg_busy),
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_valid    (cfg_valid),
        .cfg_thresh   (cfg_thresh),
        .cfg_cache_en (cfg_cache_en),
        .cfg_pass2_en (cfg_pass2_en),
        .clear_framing_error (clear_framing_error)
    );

    txe_status_cdc u_status_cdc (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .inc_frame         (inc_frame),
        .inc_block         (inc_block),
        .inc_dct           (inc_dct),
        .set_framing_error (set_framing_error),
        .clear_framing_error (clear_framing_error),
        .axil_clk          (axil_clk),
        .axil_rst_n        (axil_rst_n),
        .frame_count       (frame_count),
        .block_count       (block_count),
        .dct_count         (dct_count),
        .framing_error     (framing_error)
    );

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    logic        read_address_full;
    logic [9:0]  read_address;
    logic        read_address_full_next;
    logic        rvalid_next;
    logic [31:0] read_value;

    assign read_address_full_next = s_axil_arvalid & s_axil_arready;
    assign rvalid_next            = read_address_full | (s_axil_rvalid & ~s_axil_rready);

    always_ff @(posedge axil_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            read_address_full <= 1'b0;
            s_axil_arready    <= 1'b0;
            s_axil_rvalid     <= 1'b0;
        end else begin
            read_address_full <= read_address_full_next;
            s_axil_arready    <= ~read_address_full_next & ~rvalid_next;
            s_axil_rvalid     <= rvalid_next;
        end
    end

    always_ff @(posedge axil_clk) begin
        if (s_axil_arvalid & s_axil_arready) begin
            read_address <= s_axil_araddr[11:2];
        end
    end

    // Register values are sampled before any write of the same edge, so a
    // read and a write that take effect together return the old value.
    always_comb begin
        case (read_address)
            WORD_ID:          read_value = ID_VALUE;
            WORD_INFO:        read_value = {28'd0, INFO_LANES};
            WORD_CTRL:        read_value = {30'd0, ctrl_pass2_en, ctrl_cache_en};
            WORD_THRESH:      read_value = {16'd0, thresh};
            WORD_STATUS:      read_value = {29'd0, framing_error, cfg_busy, core_ready};
            WORD_FRAME_COUNT: read_value = frame_count;
            WORD_BLOCK_COUNT: read_value = block_count;
            WORD_DCT_COUNT:   read_value = dct_count;
            default:          read_value = 32'd0;
        endcase
    end

    always_ff @(posedge axil_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            s_axil_rdata <= '0;
        end else if (read_address_full) begin
            s_axil_rdata <= read_value;
        end
    end

    assign s_axil_rresp = 2'b00;

endmodule
