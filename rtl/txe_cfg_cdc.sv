// ----------------------------------------------------------------------------
// txe_cfg_cdc.sv
// Configuration transfer from axil_clk to clk
// ----------------------------------------------------------------------------

module txe_cfg_cdc (
    // control side
    input  logic        axil_clk,
    input  logic        axil_rst_n,
    input  logic        config_write,
    input  logic        clear_write,
    input  logic [15:0] thresh,
    input  logic        cache_en,
    input  logic        pass2_en,
    output logic        core_ready,
    output logic        busy,

    // core side
    input  logic        clk,
    input  logic        rst_n,
    output logic        cfg_valid,
    output logic [15:0] cfg_thresh,
    output logic        cfg_cache_en,
    output logic        cfg_pass2_en,
    output logic        clear_framing_error
);

    // ------------------------------------------------------------------------
    // Control side
    // ------------------------------------------------------------------------

    logic        core_alive;
    logic        request;
    logic        acknowledge;
    logic        acknowledge_sync;
    logic        dirty;
    logic        loaded;
    logic        start_load;
    logic [15:0] hold_thresh;
    logic        hold_cache_en;
    logic        hold_pass2_en;
    logic        clear_pending;
    logic        hold_clear;

    txe_sync u_core_ready_sync (
        .clk   (axil_clk),
        .rst_n (axil_rst_n),
        .d     (core_alive),
        .q     (core_ready)
    );

    txe_sync u_acknowledge_sync (
        .clk   (axil_clk),
        .rst_n (axil_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    assign start_load = core_ready & dirty & ~loaded & ~request & ~acknowledge_sync;

    // The request stays closed while the core is in reset and the registers
    // are marked dirty again, so the first transfer after a core reset never
    // carries values older than the registers. A clear pending then is
    // dropped, since the core reset clears the error itself.
    always_ff @(posedge axil_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            dirty         <= 1'b1;
            clear_pending <= 1'b0;
            loaded        <= 1'b0;
            request       <= 1'b0;
        end else if (!core_ready) begin
            dirty         <= 1'b1;
            clear_pending <= 1'b0;
            loaded        <= 1'b0;
            request       <= 1'b0;
        end else begin
            if (config_write) begin
                dirty <= 1'b1;
            end else if (start_load) begin
                dirty <= 1'b0;
            end

            if (clear_write) begin
                clear_pending <= 1'b1;
            end else if (start_load) begin
                clear_pending <= 1'b0;
            end

            loaded <= start_load;

            if (loaded) begin
                request <= 1'b1;
            end else if (acknowledge_sync) begin
                request <= 1'b0;
            end
        end
    end

    // Held data has no reset, so a reset on either side never changes it
    // while the core may be capturing it.
    always_ff @(posedge axil_clk) begin
        if (start_load) begin
            hold_thresh   <= thresh;
            hold_cache_en <= cache_en;
            hold_pass2_en <= pass2_en;
            hold_clear    <= clear_pending;
        end
    end

    assign busy = dirty | loaded | request | acknowledge_sync;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic request_sync;
    logic capture;

    txe_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign capture             = request_sync & ~acknowledge;
    assign clear_framing_error = capture & hold_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive   <= 1'b0;
            acknowledge  <= 1'b0;
            cfg_valid    <= 1'b0;
            cfg_thresh   <= 16'h0100;
            cfg_cache_en <= 1'b1;
            cfg_pass2_en <= 1'b1;
        end else begin
            core_alive  <= 1'b1;
            acknowledge <= request_sync;

            if (capture) begin
                cfg_valid    <= 1'b1;
                cfg_thresh   <= hold_thresh;
                cfg_cache_en <= hold_cache_en;
                cfg_pass2_en <= hold_pass2_en;
            end
        end
    end

endmodule
