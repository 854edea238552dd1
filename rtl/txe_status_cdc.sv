// ----------------------------------------------------------------------------
// txe_status_cdc.sv
// Core counters and status snapshot to axil_clk
// ----------------------------------------------------------------------------

module txe_status_cdc (
    // core side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        inc_frame,
    input  logic        inc_block,
    input  logic        inc_dct,
    input  logic        set_framing_error,
    input  logic        clear_framing_error,

    // control side
    input  logic        axil_clk,
    input  logic        axil_rst_n,
    output logic [31:0] frame_count,
    output logic [31:0] block_count,
    output logic [31:0] dct_count,
    output logic        framing_error
);

    localparam int SNAPSHOT_WIDTH = 97;

    // ------------------------------------------------------------------------
    // Core counters
    // ------------------------------------------------------------------------

    logic [31:0] core_frame_count;
    logic [31:0] core_block_count;
    logic [31:0] core_dct_count;
    logic        core_framing_error;
    logic        count_clk;

    // Synthesis builds a counter's enable into its increment and leaves the
    // counter on the free clock, so the counters get a gate of their own. It
    // is open in reset, as the unit gates are.
    txe_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (inc_frame | inc_block | inc_dct | set_framing_error | clear_framing_error | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_frame_count <= '0;
        end else if (inc_frame) begin
            core_frame_count <= core_frame_count + 32'd1;
        end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_block_count <= '0;
        end else if (inc_block) begin
            core_block_count <= core_block_count + 32'd1;
        end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_dct_count <= '0;
        end else if (inc_dct) begin
            core_dct_count <= core_dct_count + 32'd1;
        end
    end

    // A framing error detected in the cycle of a clear wins
    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_framing_error <= 1'b0;
        end else if (set_framing_error) begin
            core_framing_error <= 1'b1;
        end else if (clear_framing_error) begin
            core_framing_error <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot, core side
    // ------------------------------------------------------------------------

    logic                      request;
    logic                      acknowledge;
    logic                      acknowledge_sync;
    logic                      loaded;
    logic                      start_load;
    logic                      hold_clk;
    logic [SNAPSHOT_WIDTH-1:0] hold_snapshot;

    txe_sync u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    assign start_load = ~loaded & ~request & ~acknowledge_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded  <= 1'b0;
            request <= 1'b0;
        end else begin
            loaded <= start_load;

            if (loaded) begin
                request <= 1'b1;
            end else if (acknowledge_sync) begin
                request <= 1'b0;
            end
        end
    end

    txe_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (start_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    // Held snapshot has no reset, so a core reset never changes it while
    // the control side may be capturing it.
    always_ff @(posedge hold_clk) begin
        hold_snapshot <= {core_framing_error, core_dct_count, core_block_count, core_frame_count};
    end

    // ------------------------------------------------------------------------
    // Snapshot, control side
    // ------------------------------------------------------------------------

    logic request_sync;
    logic capture;
    logic copy_clk;

    txe_sync u_request_sync (
        .clk   (axil_clk),
        .rst_n (axil_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign capture = request_sync & ~acknowledge;

    always_ff @(posedge axil_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_sync;
        end
    end

    txe_clock_gate u_copy_gate (
        .clk         (axil_clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            frame_count   <= '0;
            block_count   <= '0;
            dct_count     <= '0;
            framing_error <= 1'b0;
        end else begin
            frame_count   <= hold_snapshot[31:0];
            block_count   <= hold_snapshot[63:32];
            dct_count     <= hold_snapshot[95:64];
            framing_error <= hold_snapshot[96];
        end
    end

endmodule
