// ----------------------------------------------------------------------------
// accept_invariants.sv
// Beats reach a lane only when it can take them
// ----------------------------------------------------------------------------

module txe_accept_invariants (
    input logic [6:0]  beat_valid,
    input logic        beat_first,
    input logic [4:0]  dispatch_count,
    input logic [2:0]  block_lane,
    input logic        block_drop,
    input logic [6:0]  lane_free_q,
    input logic [27:0] lane_state,
    input logic [41:0] lane_count
);

    localparam logic [3:0] IDLE = 4'd0;
    localparam logic [3:0] LOAD = 4'd1;

    for (genvar k = 0; k < 7; k++) begin : g_lane
        logic [3:0] state;
        logic [5:0] count;
        logic       sending;

        assign state   = lane_state[4*k +: 4];
        assign count   = lane_count[6*k +: 6];
        assign sending = dispatch_count != 5'd0 && block_lane == 3'(k) && !block_drop;

        // Accept condition of the lane
        always_comb assert (!beat_valid[k] || (state == IDLE && beat_first) || (state == LOAD && !count[5]));

        // First beat in flight
        always_comb assert (!(beat_valid[k] && beat_first)
                            || (sending && dispatch_count == 5'd1 && state == IDLE));

        // Later beat in flight, one behind the distributor
        always_comb assert (!(beat_valid[k] && !beat_first)
                            || (block_lane == 3'(k) && !block_drop && state == LOAD && !count[5]
                                && count != 6'd0 && count[4:0] + 5'd1 == dispatch_count));

        // No beat in flight, lane level with the distributor
        always_comb assert (!(sending && !beat_valid[k]) || (state == LOAD && count == {1'b0, dispatch_count}));

        // A lane shown free is idle unless its block has begun
        always_comb assert (!lane_free_q[k] || sending || (beat_valid[k] && beat_first) || state == IDLE);
    end

endmodule

bind txe_top txe_accept_invariants u_proof_invariants (
    .beat_valid     (beat_valid),
    .beat_first     (u_dist.beat_first),
    .dispatch_count (u_dist.beat_count),
    .block_lane     (u_dist.block_lane),
    .block_drop     (u_dist.block_drop),
    .lane_free_q    (u_dist.lane_free_q),
    .lane_state     ({u_lane_6.state, u_lane_5.state, u_lane_4.state, u_lane_3.state, u_lane_2.state, u_lane_1.state, u_lane_0.state}),
    .lane_count     ({u_lane_6.beat_count, u_lane_5.beat_count, u_lane_4.beat_count, u_lane_3.beat_count, u_lane_2.beat_count, u_lane_1.beat_count, u_lane_0.beat_count})
);
