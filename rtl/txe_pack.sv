// ----------------------------------------------------------------------------
// txe_pack.sv
// Byte-aligned code packer into 64-bit words
// ----------------------------------------------------------------------------

module txe_pack (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        chunk_valid,
    output logic        chunk_ready,
    input  logic [63:0] chunk_data,
    input  logic [3:0]  chunk_bytes,
    input  logic        chunk_close,

    output logic        word_valid,
    input  logic        word_ready,
    output logic [63:0] word_data,
    output logic [7:0]  word_keep,
    output logic        word_last
);

    logic [63:0]  partial;
    logic [2:0]   fill;
    logic         held_valid;
    logic [63:0]  held_data;
    logic         closing;

    logic         out_free;
    logic         take;
    logic         data_step;
    logic         close_step;
    logic [63:0]  byte_mask;
    logic [127:0] shifted;
    logic [127:0] merged;
    logic [3:0]   total;
    logic         emit;
    logic [63:0]  emit_data;
    logic [7:0]   emit_keep;
    logic         emit_last;

    // ------------------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------------------

    logic unit_active;
    logic unit_clk;

    // The gate is open in reset, so that a reset held from time zero, with no
    // edge of its own, still clears the unit in simulation.
    assign unit_active = chunk_valid | closing | word_valid | ~rst_n;

    txe_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_active),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Handshake
    assign out_free    = ~word_valid | word_ready;
    assign chunk_ready = ~closing & (~held_valid | out_free);
    assign take        = chunk_valid & chunk_ready;
    assign data_step   = take & (chunk_bytes != 4'd0);
    assign close_step  = closing & out_free;

    // Chunk placement after the partial word
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            byte_mask[8*i +: 8] = (4'(i) < chunk_bytes) ? 8'hFF : 8'h00;
        end
    end

    assign shifted = {64'd0, chunk_data & byte_mask} << {fill, 3'b000};
    assign merged  = {64'd0, partial} | shifted;
    assign total   = {1'b0, fill} + chunk_bytes;

    // Output word selection
    always_comb begin
        emit      = 1'b0;
        emit_data = held_data;
        emit_keep = 8'hFF;
        emit_last = 1'b0;
        if (data_step) begin
            emit = held_valid;
        end else if (close_step) begin
            if (held_valid) begin
                emit      = 1'b1;
                emit_last = (fill == 3'd0);
            end else if (fill != 3'd0) begin
                emit      = 1'b1;
                emit_data = partial;
                emit_keep = 8'hFF >> (4'd8 - {1'b0, fill});
                emit_last = 1'b1;
            end
        end
    end

    // Partial word and held full word
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial    <= 64'd0;
            fill       <= 3'd0;
            held_valid <= 1'b0;
            held_data  <= 64'd0;
        end else if (data_step) begin
            fill       <= total[2:0];
            held_valid <= total[3];
            if (total[3]) begin
                partial   <= merged[127:64];
                held_data <= merged[63:0];
            end else begin
                partial <= merged[63:0];
            end
        end else if (close_step) begin
            if (held_valid) begin
                held_valid <= 1'b0;
            end else begin
                partial <= 64'd0;
                fill    <= 3'd0;
            end
        end
    end

    // A held word goes out first, so a close with a partial word takes two cycles
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            closing <= 1'b0;
        end else if (take & chunk_close) begin
            closing <= 1'b1;
        end else if (close_step & ~(held_valid & (fill != 3'd0))) begin
            closing <= 1'b0;
        end
    end

    // Output register
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else if (out_free) begin
            word_valid <= emit;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_data <= 64'd0;
            word_keep <= 8'd0;
            word_last <= 1'b0;
        end else if (emit) begin
            word_data <= emit_data;
            word_keep <= emit_keep;
            word_last <= emit_last;
        end
    end

endmodule
