// ----------------------------------------------------------------------------
// txe_refresh.sv
// Bit-serial rounding divider for one centroid component
// ----------------------------------------------------------------------------

module txe_refresh (
    input  logic        clk,
    input  logic [2:0]  step,
    input  logic [14:0] numerator,
    input  logic [6:0]  count,
    output logic        quotient_bit
);

    logic [7:0]  divisor;
    logic [7:0]  partial;
    logic [6:0]  remainder;

    // Rounded mean as (2 sum + count) / (2 count)
    assign divisor = {count, 1'b0};

    // The quotient never exceeds 255, so numerator[14:8] is below the
    // divisor and the first step can start from numerator[14:7].
    always_comb begin
        if (step == 3'd0) begin
            partial = numerator[14:7];
        end else begin
            partial = {remainder, numerator[4'd7 - {1'b0, step}]};
        end
    end

    assign quotient_bit = partial >= divisor;

    // Clock runs only during the refresh steps
    always_ff @(posedge clk) begin
        if (quotient_bit) begin
            remainder <= 7'(partial - divisor);
        end else begin
            remainder <= partial[6:0];
        end
    end

endmodule
