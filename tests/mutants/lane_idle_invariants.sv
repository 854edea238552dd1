// ----------------------------------------------------------------------------
// lane_idle_invariants.sv
// Lane pipelines empty whenever the lane is idle
// ----------------------------------------------------------------------------

module txe_lane_idle_invariants (
    input logic [3:0] state,
    input logic       cache_clear,
    input logic       pair_valid,
    input logic       pixel_valid,
    input logic       distance_valid,
    input logic       argmin_valid,
    input logic [6:0] read_count,
    input logic [5:0] choice_count,
    input logic       cache_start,
    input logic       cache_active,
    input logic       cache_done,
    input logic       ram_enable,
    input logic       ram_write,
    input logic       wr_valid,
    input logic [4:0] wr_word
);

    localparam logic [3:0] IDLE   = 4'd0;
    localparam logic [3:0] LOAD   = 4'd1;
    localparam logic [3:0] RANK   = 4'd2;
    localparam logic [3:0] PASS   = 4'd4;
    localparam logic [3:0] LOOKUP = 4'd7;
    localparam logic [3:0] POST   = 4'd8;
    localparam logic [3:0] WRITE  = 4'd10;

    logic [7:0] in_flight;

    assign in_flight = 8'(choice_count) + 8'(argmin_valid) + 8'(distance_valid) + 8'(pixel_valid);

    // Beat input
    always_comb assert (!cache_clear || state == LOAD);
    always_comb assert (!pair_valid || state == LOAD || state == RANK);

    // Cluster pipeline, one pixel per read
    always_comb assert (state == PASS || !(pixel_valid || distance_valid || argmin_valid));
    always_comb assert (state != PASS || (read_count <= 7'd64 && 8'(read_count) == in_flight));

    // Cache sequencer
    always_comb assert (!cache_start || (state == LOOKUP && !cache_active && !cache_done));
    always_comb assert (!cache_active || state == LOOKUP);
    always_comb assert (!cache_done || (state == LOOKUP && !cache_active));
    always_comb assert (!(ram_enable || ram_write) || state == LOOKUP || state == POST);

    // Staging write
    always_comb assert (state == WRITE || !wr_valid);
    always_comb assert (state != WRITE || (read_count <= 7'd64 && !read_count[0]
                                           && (!wr_valid || read_count == {1'b0, wr_word, 1'b0} + 7'd2)));

endmodule

bind txe_lane txe_lane_idle_invariants u_proof_invariants (
    .state          (state),
    .cache_clear    (cache_clear),
    .pair_valid     (pair_valid),
    .pixel_valid    (pixel_valid),
    .distance_valid (u_cluster.distance_valid),
    .argmin_valid   (u_cluster.argmin_valid),
    .read_count     (read_count),
    .choice_count   (choice_count),
    .cache_start    (cache_start),
    .cache_active   (u_cache.active),
    .cache_done     (u_cache.done),
    .ram_enable     (u_cache.ram_enable),
    .ram_write      (u_cache.ram_write),
    .wr_valid       (wr_valid),
    .wr_word        (wr_word)
);
