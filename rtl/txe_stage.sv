// ----------------------------------------------------------------------------
// txe_stage.sv
// DCT staging slots, write arbiter and readout
// ----------------------------------------------------------------------------

module txe_stage #(
    parameter int LANES   = 6,
    parameter int CREDITS = 5
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                test_mode,

    input  logic [LANES-1:0]    slot_req,
    output logic [LANES-1:0]    slot_gnt,
    output logic [3:0]          slot_id,

    input  logic [LANES-1:0]    wr_valid,
    output logic [LANES-1:0]    wr_ready,
    input  logic [LANES*5-1:0]  wr_word,
    input  logic [LANES*48-1:0] wr_data,

    input  logic                rd_pending,
    input  logic                rd_valid,
    output logic                rd_ready,
    input  logic [3:0]          rd_slot,

    output logic                push_valid,
    output logic [47:0]         push_data,
    output logic                push_last,
    input  logic                return_valid,
    input  logic                return_last
);

    localparam int LANE_BITS = (LANES > 4) ? 3 : 2;

    // ------------------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------------------

    logic                 unit_active;
    logic                 unit_clk;
    logic [LANES-1:0]     waiting;
    logic [LANES-1:0]     owner [2];
    logic [4:0]           queue_count;
    logic [1:0]           issued;
    logic [1:0]           captured;

    // A readout request comes only while the merger holds a current entry,
    // so rd_pending stands in for the deeper rd_valid here. The gate is open
    // in reset, so that a reset held from time zero, with no edge of its own,
    // still clears the unit in simulation.
    assign unit_active = (slot_req != '0) | (slot_gnt != '0) | (waiting != '0)
                       | (owner[0] != '0) | (owner[1] != '0) | rd_pending
                       | (queue_count != 5'd0) | return_valid | (issued != 2'b00)
                       | (captured != 2'b00) | push_valid | ~rst_n;

    txe_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_active),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Slot pool
    // ------------------------------------------------------------------------

    logic [15:0]          free;
    logic [15:0]          free_clear;
    logic [15:0]          free_set;
    logic                 last_sram;
    logic [LANES-1:0]     requesting;
    logic                 grant_go;
    logic [LANE_BITS-1:0] grant_lane;
    logic [3:0]           grant_slot;
    logic                 grant_sram;
    logic [7:0]           preferred_free;
    logic [7:0]           other_free;
    logic [7:0]           chosen_free;
    logic [2:0]           chosen_index;

    // A lane still sees its grant for one cycle, so it is masked then
    assign requesting = slot_req & ~slot_gnt;

    always_comb begin
        grant_lane = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (requesting[l]) begin
                grant_lane = LANE_BITS'(l);
            end
        end
    end

    // Alternate the two SRAMs so that a write and a readout seldom meet
    assign preferred_free = last_sram ? free[7:0] : free[15:8];
    assign other_free     = last_sram ? free[15:8] : free[7:0];
    assign grant_sram     = (preferred_free != 8'd0) ? ~last_sram : last_sram;
    assign chosen_free    = (preferred_free != 8'd0) ? preferred_free : other_free;

    always_comb begin
        chosen_index = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (chosen_free[i]) begin
                chosen_index = 3'(i);
            end
        end
    end

    assign grant_slot = {grant_sram, chosen_index};
    assign grant_go   = (requesting != '0) & (free != 16'd0);
    assign free_clear = grant_go ? (16'd1 << grant_slot) : 16'd0;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= 16'hFFFF;
        end else if (grant_go | (free_set != 16'd0)) begin
            free <= (free & ~free_clear) | free_set;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_sram <= 1'b1;
        end else if (grant_go) begin
            last_sram <= grant_sram;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_gnt <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                slot_gnt[l] <= grant_go & (grant_lane == LANE_BITS'(l));
            end
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_id <= 4'd0;
        end else if (grant_go) begin
            slot_id <= grant_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Write arbiter
    // ------------------------------------------------------------------------

    // Each lane keeps its slot until its 32 words are in. One lane at a time
    // owns each SRAM for a whole slot, so wr_ready comes from flops.
    logic [3:0]       lane_slot [LANES];
    logic [LANES-1:0] candidates [2];
    logic [LANES-1:0] pick [2];
    logic [LANES-1:0] lane_done;
    logic [1:0]       write_go;
    logic [7:0]       write_address [2];
    logic [47:0]      write_data [2];

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < LANES; l++) begin
                lane_slot[l] <= 4'd0;
            end
        end else if (grant_go) begin
            lane_slot[grant_lane] <= grant_slot;
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_owner
        always_comb begin
            for (int l = 0; l < LANES; l++) begin
                candidates[s][l] = waiting[l] & (lane_slot[l][3] == 1'(s));
            end
        end

        always_comb begin
            pick[s] = '0;
            for (int l = LANES - 1; l >= 0; l--) begin
                if (candidates[s][l]) begin
                    pick[s] = LANES'(1) << l;
                end
            end
        end

        always_ff @(posedge unit_clk or negedge rst_n) begin
            if (!rst_n) begin
                owner[s] <= '0;
            end else if (owner[s] == '0) begin
                owner[s] <= pick[s];
            end else if ((owner[s] & lane_done) != '0) begin
                owner[s] <= '0;
            end
        end

        always_comb begin
            write_address[s] = 8'd0;
            write_data[s]    = 48'd0;
            for (int l = 0; l < LANES; l++) begin
                if (owner[s][l]) begin
                    write_address[s] = write_address[s] | {lane_slot[l][2:0], wr_word[5*l +: 5]};
                    write_data[s]    = write_data[s] | wr_data[48*l +: 48];
                end
            end
        end

        assign write_go[s] = (owner[s] & wr_valid) != '0;
    end

    assign wr_ready = owner[0] | owner[1];

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_done[l] = wr_valid[l] & wr_ready[l] & (wr_word[5*l +: 5] == 5'd31);
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (grant_go & (grant_lane == LANE_BITS'(l))) begin
                    waiting[l] <= 1'b1;
                end else if (((owner[0] == '0) & pick[0][l]) | ((owner[1] == '0) & pick[1][l])) begin
                    waiting[l] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Readout queue in merge order
    // ------------------------------------------------------------------------

    // At most 16 slots are taken, and every queued slot is one of them, so
    // the queue never fills and rd_ready stays high.
    logic [3:0] queue [16];
    logic [3:0] queue_write;
    logic [3:0] queue_issue;
    logic [3:0] queue_retire;
    logic       queue_push;
    logic       issue_done;

    assign rd_ready   = 1'b1;
    assign queue_push = rd_valid;

    always_ff @(posedge unit_clk) begin
        if (queue_push) begin
            queue[queue_write] <= rd_slot;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 4'd0;
        end else if (queue_push) begin
            queue_write <= queue_write + 4'd1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_issue <= 4'd0;
        end else if (issue_done) begin
            queue_issue <= queue_issue + 4'd1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 5'd0;
        end else if (queue_push & ~issue_done) begin
            queue_count <= queue_count + 5'd1;
        end else if (issue_done & ~queue_push) begin
            queue_count <= queue_count - 5'd1;
        end
    end

    // Slots are freed in readout order as their last word leaves the link
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_retire <= 4'd0;
        end else if (return_valid & return_last) begin
            queue_retire <= queue_retire + 4'd1;
        end
    end

    assign free_set = (return_valid & return_last) ? (16'd1 << queue[queue_retire]) : 16'd0;

    // ------------------------------------------------------------------------
    // Readout engine
    // ------------------------------------------------------------------------

    logic [3:0]                 read_slot;
    logic [4:0]                 read_word;
    logic                       read_go;
    logic [$clog2(CREDITS):0]   credit;

    assign read_slot  = queue[queue_issue];
    assign read_go    = (queue_count != 5'd0) & (credit != '0) & ~write_go[read_slot[3]];
    assign issue_done = read_go & (read_word == 5'd31);

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 5'd0;
        end else if (read_go) begin
            read_word <= read_word + 5'd1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= ($clog2(CREDITS) + 1)'(CREDITS);
        end else if (read_go & ~return_valid) begin
            credit <= credit - 1'b1;
        end else if (return_valid & ~read_go) begin
            credit <= credit + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------------

    logic [1:0]  ram_read;
    logic [47:0] ram_rdata [2];

    assign ram_read[0] = read_go & ~read_slot[3];
    assign ram_read[1] = read_go & read_slot[3];

    // Clock of each SRAM while a lane owns its write port or a readout is
    // queued, from flops alone
    logic [1:0] ram_pending;

    assign ram_pending[0] = (owner[0] != '0) | (queue_count != 5'd0);
    assign ram_pending[1] = (owner[1] != '0) | (queue_count != 5'd0);

    txe_sram_256x48 u_ram_0 (
        .clk            (clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .access_pending (ram_pending[0]),
        .en             (write_go[0] | ram_read[0]),
        .we             (write_go[0]),
        .addr           (write_go[0] ? write_address[0] : {read_slot[2:0], read_word}),
        .wdata          (write_data[0]),
        .rdata          (ram_rdata[0])
    );

    txe_sram_256x48 u_ram_1 (
        .clk            (clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .access_pending (ram_pending[1]),
        .en             (write_go[1] | ram_read[1]),
        .we             (write_go[1]),
        .addr           (write_go[1] ? write_address[1] : {read_slot[2:0], read_word}),
        .wdata          (write_data[1]),
        .rdata          (ram_rdata[1])
    );

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------

    logic        issued_last;
    logic        captured_last;
    logic [47:0] captured_data [2];

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            issued      <= 2'b00;
            issued_last <= 1'b0;
            captured    <= 2'b00;
        end else begin
            issued      <= ram_read;
            issued_last <= read_word == 5'd31;
            captured    <= issued;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            captured_last <= 1'b0;
        end else if (issued != 2'b00) begin
            captured_last <= issued_last;
        end
    end

    // Each SRAM output goes straight into its own register row
    for (genvar s = 0; s < 2; s++) begin : g_capture
        always_ff @(posedge unit_clk or negedge rst_n) begin
            if (!rst_n) begin
                captured_data[s] <= 48'd0;
            end else if (issued[s]) begin
                captured_data[s] <= ram_rdata[s];
            end
        end
    end

    // The two register rows sit at opposite SRAMs, so the selected word is
    // registered once more before it crosses to the DCT output stage.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
        end else begin
            push_valid <= captured != 2'b00;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            push_data <= 48'd0;
            push_last <= 1'b0;
        end else if (captured != 2'b00) begin
            push_data <= captured[1] ? captured_data[1] : captured_data[0];
            push_last <= captured_last;
        end
    end

endmodule
