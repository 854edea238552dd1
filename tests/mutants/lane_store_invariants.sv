// ----------------------------------------------------------------------------
// lane_store_invariants.sv
// Store row 20 against the held beat
// ----------------------------------------------------------------------------

module txe_lane_store_invariants (
    input logic        pair_valid,
    input logic [4:0]  pair_index,
    input logic [47:0] pair_data,
    input logic [47:0] row
);

    // Once written, the row holds the beat until the next one is accepted
    always_comb assert (pair_valid || pair_index != 5'd20 || row == pair_data);

endmodule

bind txe_lane txe_lane_store_invariants u_proof_invariants (
    .pair_valid (pair_valid),
    .pair_index (pair_index),
    .pair_data  (pair_data),
    .row        (u_store.g_pair[20].row)
);
