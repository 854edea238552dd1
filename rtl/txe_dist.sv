// ----------------------------------------------------------------------------
// txe_dist.sv
// Block distributor from the pixel stream to lanes
// ----------------------------------------------------------------------------

module txe_dist #(
    parameter int LANES = 6
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             s_pix_tvalid,
    output logic             s_pix_tready,
    input  logic [47:0]      s_pix_tdata,
    input  logic             s_pix_tlast,
    input  logic [18:0]      s_pix_tuser,

    input  logic             cfg_valid,
    input  logic [15:0]      cfg_thresh,
    input  logic             cfg_cache_en,
    input  logic             cfg_pass2_en,

    input  logic [LANES-1:0] lane_free,
    output logic [LANES-1:0] beat_valid,
    output logic [47:0]      beat_data,
    output logic             beat_first,
    output logic             beat_new_frame,
    output logic [15:0]      beat_thresh,
    output logic             beat_cache_en,
    output logic             beat_pass2_en,

    output logic             oq_valid,
    input  logic             oq_ready,
    output logic             oq_sof,
    output logic             oq_eof,
    output logic [2:0]       oq_lane,
    output logic [8:0]       oq_col,
    output logic [7:0]       oq_row,
    output logic [15:0]      oq_thresh,
    output logic             oq_cache_en,
    output logic             oq_pass2_en,

    output logic             inc_frame,
    output logic             inc_block,
    output logic             set_framing_error
);

    // ------------------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------------------

    logic unit_active;
    logic unit_clk;
    logic skid_valid;
    logic head_valid;
    logic stage_valid;

    // Ready copies the configuration valid while the skid is empty, so the
    // clock runs until the two agree. The gate is open in reset, so that a
    // reset held from time zero, with no edge of its own, still clears the
    // unit in simulation.
    assign unit_active = s_pix_tvalid | skid_valid | head_valid | stage_valid | (beat_valid != '0)
                       | oq_valid | inc_frame | inc_block | set_framing_error
                       | (cfg_valid != s_pix_tready) | ~rst_n;

    txe_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_active),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Input skid buffer
    // ------------------------------------------------------------------------

    logic        accept;
    logic        take;
    logic        head_pop;
    logic        head_load;
    logic [47:0] head_data;
    logic        head_last;
    logic [18:0] head_user;
    logic        skid_valid_next;
    logic [47:0] skid_data;
    logic        skid_last;
    logic [18:0] skid_user;

    assign accept    = s_pix_tvalid & s_pix_tready;
    assign head_load = ~head_valid | head_pop;

    always_comb begin
        if (skid_valid) begin
            skid_valid_next = ~head_load;
        end else begin
            skid_valid_next = accept & ~head_load;
        end
    end

    // Ready waits for the first configuration after a core reset
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_pix_tready <= 1'b0;
        end else begin
            s_pix_tready <= cfg_valid & ~skid_valid_next;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= 48'd0;
            skid_last <= 1'b0;
            skid_user <= 19'd0;
        end else if (accept & ~head_load) begin
            skid_data <= s_pix_tdata;
            skid_last <= s_pix_tlast;
            skid_user <= s_pix_tuser;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= skid_valid | accept;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_data <= 48'd0;
            head_last <= 1'b0;
            head_user <= 19'd0;
        end else if (head_load & skid_valid) begin
            head_data <= skid_data;
            head_last <= skid_last;
            head_user <= skid_user;
        end else if (head_load & accept) begin
            head_data <= s_pix_tdata;
            head_last <= s_pix_tlast;
            head_user <= s_pix_tuser;
        end
    end

    // ------------------------------------------------------------------------
    // Lane choice stage
    // ------------------------------------------------------------------------

    // The column modulo takes most of a cycle, so the lane is worked out
    // here and registered ahead of the dispatch decision.
    logic        stage_load;
    logic [47:0] stage_data;
    logic        stage_last;
    logic [18:0] stage_user;
    logic [2:0]  stage_lane;

    assign stage_load = ~stage_valid | take;
    assign head_pop   = head_valid & stage_load;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (stage_load) begin
            stage_valid <= head_valid;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_data <= 48'd0;
            stage_last <= 1'b0;
            stage_user <= 19'd0;
            stage_lane <= 3'd0;
        end else if (head_pop) begin
            stage_data <= head_data;
            stage_last <= head_last;
            stage_user <= head_user;
            stage_lane <= 3'(head_user[10:2] % 9'(LANES));
        end
    end

    // ------------------------------------------------------------------------
    // Block dispatch
    // ------------------------------------------------------------------------

    logic [4:0]       beat_count;
    logic             first;
    logic             sof;
    logic             eof;
    logic [8:0]       col;
    logic [7:0]       row;
    logic [2:0]       head_lane;
    logic             dropping;
    logic             drop_block;
    logic             first_ok;
    logic [2:0]       block_lane;
    logic             block_drop;
    logic [2:0]       lane;
    logic             drop;
    logic             start;
    logic [LANES-1:0] new_frame;
    logic [LANES-1:0] lane_free_q;
    logic [7:0]       lane_free_wide;
    logic [7:0]       new_frame_wide;

    // A lane shown free stays free until its first beat, so a registered
    // copy is safe and keeps the long wire from the lanes off this path.
    // A lane frees itself while this unit may be idle, so the copy stays on
    // the free clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_free_q <= '0;
        end else begin
            lane_free_q <= lane_free;
        end
    end

    assign first      = beat_count == 5'd0;
    assign sof        = stage_user[0];
    assign eof        = stage_user[1];
    assign col        = stage_user[10:2];
    assign row        = stage_user[18:11];
    assign head_lane  = stage_lane;
    assign drop_block = dropping & ~sof;
    // The lane number has eight codes for fewer lanes. Both vectors are read
    // through eight-entry copies so that an unused code reads 0, not X.
    assign lane_free_wide = 8'(lane_free_q);
    assign new_frame_wide = 8'(new_frame);
    assign first_ok   = drop_block | (lane_free_wide[head_lane] & oq_ready);
    assign take       = stage_valid & (~first | first_ok);
    assign lane       = first ? head_lane : block_lane;
    assign drop       = first ? drop_block : block_drop;
    assign start      = take & first & ~drop_block;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 5'd0;
        end else if (take) begin
            beat_count <= beat_count + 5'd1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_lane <= 3'd0;
            block_drop <= 1'b0;
        end else if (take & first) begin
            block_lane <= head_lane;
            block_drop <= drop_block;
        end
    end

    // Whole blocks are dropped after a core reset until a start of frame
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropping <= 1'b1;
        end else if (take & first & sof) begin
            dropping <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame configuration and new-frame bits
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_thresh   <= 16'd0;
            beat_cache_en <= 1'b0;
            beat_pass2_en <= 1'b0;
        end else if (start & sof) begin
            beat_thresh   <= cfg_thresh;
            beat_cache_en <= cfg_cache_en;
            beat_pass2_en <= cfg_pass2_en;
        end
    end

    assign oq_thresh   = beat_thresh;
    assign oq_cache_en = beat_cache_en;
    assign oq_pass2_en = beat_pass2_en;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            new_frame <= '0;
        end else if (start) begin
            for (int l = 0; l < LANES; l++) begin
                if (sof) begin
                    new_frame[l] <= head_lane != 3'(l);
                end else if (head_lane == 3'(l)) begin
                    new_frame[l] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane beats
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                beat_valid[l] <= take & ~drop & (lane == 3'(l));
            end
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_data  <= 48'd0;
            beat_first <= 1'b0;
        end else if (take & ~drop) begin
            beat_data  <= stage_data;
            beat_first <= first;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_new_frame <= 1'b0;
        end else if (start) begin
            beat_new_frame <= sof | new_frame_wide[head_lane];
        end
    end

    // ------------------------------------------------------------------------
    // Order queue entry
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            oq_valid <= 1'b0;
        end else begin
            oq_valid <= start;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            oq_sof  <= 1'b0;
            oq_eof  <= 1'b0;
            oq_lane <= 3'd0;
            oq_col  <= 9'd0;
            oq_row  <= 8'd0;
        end else if (start) begin
            oq_sof  <= sof;
            oq_eof  <= eof;
            oq_lane <= head_lane;
            oq_col  <= col;
            oq_row  <= row;
        end
    end

    // ------------------------------------------------------------------------
    // Status pulses
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            inc_frame         <= 1'b0;
            inc_block         <= 1'b0;
            set_framing_error <= 1'b0;
        end else begin
            inc_frame         <= start & sof;
            inc_block         <= start;
            set_framing_error <= take & (stage_last ^ (beat_count == 5'd31));
        end
    end

endmodule
