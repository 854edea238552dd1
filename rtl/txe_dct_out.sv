// ----------------------------------------------------------------------------
// txe_dct_out.sv
// Registered DCT link output stage
// ----------------------------------------------------------------------------

module txe_dct_out #(
    parameter int DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push_valid,
    input  logic [47:0] push_data,
    input  logic        push_last,
    output logic        return_valid,
    output logic        return_last,

    output logic        dct_valid,
    input  logic        dct_ready,
    output logic [47:0] dct_data,
    output logic        dct_last
);

    localparam int BITS = $clog2(DEPTH);

    // The staging unit holds one credit for each place here and in the
    // output register, so a push always finds room.
    logic [48:0]     buffer [DEPTH];
    logic [BITS-1:0] write_pointer;
    logic [BITS-1:0] read_pointer;
    logic [BITS:0]   count;
    logic            pop;
    logic            out_load;
    logic            buffer_read;
    logic            buffer_write;

    // ------------------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------------------

    logic unit_active;
    logic unit_clk;

    // The gate is open in reset, so that a reset held from time zero, with no
    // edge of its own, still clears the unit in simulation.
    assign unit_active = push_valid | (count != '0) | dct_valid | return_valid | ~rst_n;

    txe_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_active),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    assign pop          = dct_valid & dct_ready;
    assign out_load     = ~dct_valid | pop;
    assign buffer_read  = out_load & (count != '0);
    assign buffer_write = push_valid & ~(out_load & (count == '0));

    always_ff @(posedge unit_clk) begin
        if (buffer_write) begin
            buffer[write_pointer] <= {push_last, push_data};
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (buffer_write) begin
            write_pointer <= write_pointer + 1'b1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else if (buffer_read) begin
            read_pointer <= read_pointer + 1'b1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (buffer_write & ~buffer_read) begin
            count <= count + 1'b1;
        end else if (buffer_read & ~buffer_write) begin
            count <= count - 1'b1;
        end
    end

    // Output register
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            dct_valid <= 1'b0;
        end else if (out_load) begin
            dct_valid <= (count != '0) | push_valid;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            dct_data <= 48'd0;
            dct_last <= 1'b0;
        end else if (buffer_read) begin
            {dct_last, dct_data} <= buffer[read_pointer];
        end else if (out_load & push_valid) begin
            dct_last <= push_last;
            dct_data <= push_data;
        end
    end

    // Credit return
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
            return_last  <= 1'b0;
        end else begin
            return_valid <= pop;
            return_last  <= pop & dct_last;
        end
    end

endmodule
