// ----------------------------------------------------------------------------
// lane_cache_en_observe.sv
// Block cache enable as seen during a block
// ----------------------------------------------------------------------------

module txe_lane_cache_en_observe (
    input logic [3:0] state,
    input logic       block_cache_en
);

    (* keep *) logic observed_cache_en;

    assign observed_cache_en = state != 4'd0 && block_cache_en;

endmodule

bind txe_lane txe_lane_cache_en_observe u_proof_observe (
    .state          (state),
    .block_cache_en (block_cache_en)
);
