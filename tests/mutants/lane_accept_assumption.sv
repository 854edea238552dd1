// ----------------------------------------------------------------------------
// lane_accept_assumption.sv
// Beats reach a lane only when it accepts them
// ----------------------------------------------------------------------------

module txe_lane_accept_assumption (
    input logic       beat_valid,
    input logic       beat_first,
    input logic [3:0] state,
    input logic [5:0] beat_count
);

    localparam logic [3:0] IDLE = 4'd0;
    localparam logic [3:0] LOAD = 4'd1;

    always_comb assert (!beat_valid || (state == IDLE && beat_first) || (state == LOAD && !beat_count[5]));

endmodule

bind txe_lane txe_lane_accept_assumption u_proof_accept (
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .state      (state),
    .beat_count (beat_count)
);
