// ----------------------------------------------------------------------------
// txe_cluster.sv
// Four-cluster assignment pass and centroid refresh
// ----------------------------------------------------------------------------

module txe_cluster (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        seed_load,
    input  logic [95:0] seeds,
    input  logic        clear,
    input  logic        pixel_valid,
    input  logic [23:0] pixel,
    input  logic        refresh,
    input  logic [2:0]  refresh_step,
    output logic [95:0] centroids,
    output logic        choice_valid,
    output logic [1:0]  choice,
    output logic [15:0] error
);

    logic [23:0] centroid [4];
    logic        centroid_clk;

    logic [23:0] distance_pixel;
    logic [9:0]  distance [4];
    logic [9:0]  distance_next [4];
    logic        distance_valid;
    logic        distance_clk;

    logic [23:0] argmin_pixel;
    logic [9:0]  argmin_distance;
    logic [1:0]  argmin_choice;
    logic        argmin_valid;
    logic        argmin_clk;

    logic [14:0] scaled_sum [4][3];
    logic [6:0]  count [4];
    logic [3:0]  accumulate_clk;
    logic        error_clk;

    logic        refresh_clk;
    logic [2:0]  quotient_bit [4];

    for (genvar i = 0; i < 4; i++) begin : g_centroids
        assign centroids[24*i +: 24] = centroid[i];
    end

    // ------------------------------------------------------------------------
    // Distance stage
    // ------------------------------------------------------------------------

    // Each difference is taken as a 9-bit subtraction. A negative result is
    // inverted and its +1 goes into the sum, so the magnitudes need no
    // carry chain of their own.
    logic [8:0] difference [4][3];
    logic [7:0] magnitude [4][3];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int c = 0; c < 3; c++) begin
                difference[i][c] = {1'b0, pixel[8*(2-c) +: 8]} - {1'b0, centroid[i][8*(2-c) +: 8]};
                magnitude[i][c]  = difference[i][c][7:0] ^ {8{difference[i][c][8]}};
            end
            distance_next[i] = 10'(magnitude[i][0]) + 10'(magnitude[i][1]) + 10'(magnitude[i][2])
                             + 10'(difference[i][0][8]) + 10'(difference[i][1][8]) + 10'(difference[i][2][8]);
        end
    end

    // Held while no pixel is valid, so the argmin and accumulate inputs stay quiet
    txe_clock_gate u_distance_gate (
        .clk         (clk),
        .enable      (pixel_valid),
        .test_enable (scan_en),
        .gated_clk   (distance_clk)
    );

    always_ff @(posedge distance_clk) begin
        distance_pixel <= pixel;
        for (int i = 0; i < 4; i++) begin
            distance[i] <= distance_next[i];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_valid <= 1'b0;
        end else begin
            distance_valid <= pixel_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Argmin stage
    // ------------------------------------------------------------------------

    logic [1:0] lower_choice;
    logic [9:0] lower_distance;
    logic [1:0] upper_choice;
    logic [9:0] upper_distance;

    // Ties keep the lower cluster index
    always_comb begin
        if (distance[1] < distance[0]) begin
            lower_choice   = 2'd1;
            lower_distance = distance[1];
        end else begin
            lower_choice   = 2'd0;
            lower_distance = distance[0];
        end

        if (distance[3] < distance[2]) begin
            upper_choice   = 2'd3;
            upper_distance = distance[3];
        end else begin
            upper_choice   = 2'd2;
            upper_distance = distance[2];
        end
    end

    txe_clock_gate u_argmin_gate (
        .clk         (clk),
        .enable      (distance_valid),
        .test_enable (scan_en),
        .gated_clk   (argmin_clk)
    );

    always_ff @(posedge argmin_clk) begin
        argmin_pixel <= distance_pixel;
        if (upper_distance < lower_distance) begin
            argmin_choice   <= upper_choice;
            argmin_distance <= upper_distance;
        end else begin
            argmin_choice   <= lower_choice;
            argmin_distance <= lower_distance;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            argmin_valid <= 1'b0;
        end else begin
            argmin_valid <= distance_valid;
        end
    end

    assign choice_valid = argmin_valid;
    assign choice       = argmin_choice;

    // ------------------------------------------------------------------------
    // Accumulate loop
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < 4; i++) begin : g_accumulate
        txe_clock_gate u_gate (
            .clk         (clk),
            .enable      (clear || (argmin_valid && argmin_choice == i)),
            .test_enable (scan_en),
            .gated_clk   (accumulate_clk[i])
        );

        // Each component holds 2 sum + count, the numerator of the rounded
        // mean, so the refresh needs no adder of its own
        logic [14:0] sum_y;
        logic [14:0] sum_cb;
        logic [14:0] sum_cr;
        logic [6:0]  members;

        always_ff @(posedge accumulate_clk[i]) begin
            if (clear) begin
                sum_y   <= 15'd0;
                sum_cb  <= 15'd0;
                sum_cr  <= 15'd0;
                members <= 7'd0;
            end else begin
                sum_y   <= sum_y + {6'd0, argmin_pixel[23:16], 1'b1};
                sum_cb  <= sum_cb + {6'd0, argmin_pixel[15:8], 1'b1};
                sum_cr  <= sum_cr + {6'd0, argmin_pixel[7:0], 1'b1};
                members <= members + 7'd1;
            end
        end

        assign scaled_sum[i][0] = sum_y;
        assign scaled_sum[i][1] = sum_cb;
        assign scaled_sum[i][2] = sum_cr;
        assign count[i]         = members;
    end

    txe_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (clear || argmin_valid),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= 16'd0;
        end else if (clear) begin
            error <= 16'd0;
        end else begin
            error <= error + 16'(argmin_distance);
        end
    end

    // ------------------------------------------------------------------------
    // Centroid refresh
    // ------------------------------------------------------------------------

    txe_clock_gate u_refresh_gate (
        .clk         (clk),
        .enable      (refresh),
        .test_enable (scan_en),
        .gated_clk   (refresh_clk)
    );

    for (genvar i = 0; i < 4; i++) begin : g_refresh
        for (genvar c = 0; c < 3; c++) begin : g_component
            txe_refresh u_divider (
                .clk          (refresh_clk),
                .step         (refresh_step),
                .numerator    (scaled_sum[i][c]),
                .count        (count[i]),
                .quotient_bit (quotient_bit[i][2 - c])
            );
        end
    end

    // Quotient bits shift in MSB first. No cluster is empty after pass 1,
    // because the pixels equal to a seed are at distance 0 from it and from
    // no other centroid, so the refresh needs no empty-cluster hold.
    txe_clock_gate u_centroid_gate (
        .clk         (clk),
        .enable      (seed_load || refresh),
        .test_enable (scan_en),
        .gated_clk   (centroid_clk)
    );

    always_ff @(posedge centroid_clk) begin
        for (int i = 0; i < 4; i++) begin
            if (seed_load) begin
                centroid[i] <= seeds[24*i +: 24];
            end else begin
                centroid[i][23:16] <= {centroid[i][22:16], quotient_bit[i][2]};
                centroid[i][15:8]  <= {centroid[i][14:8], quotient_bit[i][1]};
                centroid[i][7:0]   <= {centroid[i][6:0], quotient_bit[i][0]};
            end
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_nonempty
        assert property (@(posedge clk) disable iff (!rst_n) refresh |-> count[i] != 7'd0);
    end

endmodule
