// ----------------------------------------------------------------------------
// txe_merge.sv
// Order queue and record merger in dispatch order
// ----------------------------------------------------------------------------

module txe_merge #(
    parameter int LANES = 6
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 oq_valid,
    output logic                 oq_ready,
    input  logic                 oq_sof,
    input  logic                 oq_eof,
    input  logic [2:0]           oq_lane,
    input  logic [8:0]           oq_col,
    input  logic [7:0]           oq_row,
    input  logic [15:0]          oq_thresh,
    input  logic                 oq_cache_en,
    input  logic                 oq_pass2_en,

    input  logic [LANES-1:0]     rec_valid,
    output logic [LANES-1:0]     rec_ready,
    input  logic [LANES*2-1:0]   rec_type,
    input  logic [LANES*3-1:0]   rec_ncolors,
    input  logic [LANES*4-1:0]   rec_hit,
    input  logic [LANES*96-1:0]  rec_palette,
    input  logic [LANES*32-1:0]  rec_index,
    input  logic [LANES*128-1:0] rec_mask,
    input  logic [LANES*4-1:0]   rec_slot,

    output logic                 rd_pending,
    output logic                 rd_valid,
    input  logic                 rd_ready,
    output logic [3:0]           rd_slot,

    output logic                 chunk_valid,
    input  logic                 chunk_ready,
    output logic [63:0]          chunk_data,
    output logic [3:0]           chunk_bytes,
    output logic                 chunk_close,

    output logic                 inc_dct
);

    localparam logic [1:0] TYPE_DCT = 2'd3;

    // ------------------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------------------

    logic       unit_active;
    logic       unit_clk;
    logic [4:0] queue_count;
    logic       current_valid;

    // Ready is low in reset and rises in the first cycle after it. The gate is
    // open in reset, so that a reset held from time zero, with no edge of its
    // own, still clears the unit in simulation.
    assign unit_active = oq_valid | (queue_count != 5'd0) | current_valid | chunk_valid
                       | inc_dct | ~oq_ready | ~rst_n;

    txe_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_active),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Order queue
    // ------------------------------------------------------------------------

    localparam int ENTRY = 40;

    logic [ENTRY-1:0] queue [16];
    logic [3:0]       queue_write;
    logic [3:0]       queue_read;
    logic [4:0]       queue_count_next;
    logic             queue_push;
    logic             queue_pop;

    assign queue_push = oq_valid & oq_ready;

    always_ff @(posedge unit_clk) begin
        if (queue_push) begin
            queue[queue_write] <= {oq_sof, oq_eof, oq_lane, oq_col, oq_row, oq_thresh, oq_cache_en, oq_pass2_en};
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
            queue_read <= 4'd0;
        end else if (queue_pop) begin
            queue_read <= queue_read + 4'd1;
        end
    end

    always_comb begin
        queue_count_next = queue_count;
        if (queue_push & ~queue_pop) begin
            queue_count_next = queue_count + 5'd1;
        end else if (queue_pop & ~queue_push) begin
            queue_count_next = queue_count - 5'd1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 5'd0;
        end else if (queue_push | queue_pop) begin
            queue_count <= queue_count_next;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            oq_ready <= 1'b0;
        end else begin
            oq_ready <= ~queue_count_next[4];
        end
    end

    // ------------------------------------------------------------------------
    // Current entry
    // ------------------------------------------------------------------------

    // The head entry is copied into flops, with its lane one-hot, to keep the
    // queue read out of the record multiplexer path.
    logic             current_sof;
    logic             current_eof;
    logic [LANES-1:0] current_lane;
    logic [8:0]       current_col;
    logic [7:0]       current_row;
    logic [15:0]      current_thresh;
    logic             current_cache_en;
    logic             current_pass2_en;
    logic             record_done;
    logic [ENTRY-1:0] head;

    assign head      = queue[queue_read];
    assign queue_pop = (~current_valid | record_done) & (queue_count != 5'd0);

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
        end else if (~current_valid | record_done) begin
            current_valid <= queue_count != 5'd0;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_sof      <= 1'b0;
            current_eof      <= 1'b0;
            current_lane     <= '0;
            current_col      <= 9'd0;
            current_row      <= 8'd0;
            current_thresh   <= 16'd0;
            current_cache_en <= 1'b0;
            current_pass2_en <= 1'b0;
        end else if (queue_pop) begin
            current_sof      <= head[39];
            current_eof      <= head[38];
            current_lane     <= LANES'(1) << head[37:35];
            current_col      <= head[34:26];
            current_row      <= head[25:18];
            current_thresh   <= head[17:2];
            current_cache_en <= head[1];
            current_pass2_en <= head[0];
        end
    end

    // ------------------------------------------------------------------------
    // Record of the current lane
    // ------------------------------------------------------------------------

    logic         record_valid;
    logic [1:0]   record_type;
    logic [2:0]   record_ncolors;
    logic [3:0]   record_hit;
    logic [95:0]  record_palette;
    logic [31:0]  record_index;
    logic [127:0] record_mask;
    logic [3:0]   record_slot;

    always_comb begin
        record_valid   = 1'b0;
        record_type    = 2'd0;
        record_ncolors = 3'd0;
        record_hit     = 4'd0;
        record_palette = 96'd0;
        record_index   = 32'd0;
        record_mask    = 128'd0;
        record_slot    = 4'd0;
        for (int l = 0; l < LANES; l++) begin
            if (current_lane[l]) begin
                record_valid   = record_valid | rec_valid[l];
                record_type    = record_type | rec_type[2*l +: 2];
                record_ncolors = record_ncolors | rec_ncolors[3*l +: 3];
                record_hit     = record_hit | rec_hit[4*l +: 4];
                record_palette = record_palette | rec_palette[96*l +: 96];
                record_index   = record_index | rec_index[32*l +: 32];
                record_mask    = record_mask | rec_mask[128*l +: 128];
                record_slot    = record_slot | rec_slot[4*l +: 4];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Chunk sequence
    // ------------------------------------------------------------------------

    localparam logic [1:0] PHASE_HEADER    = 2'd0;
    localparam logic [1:0] PHASE_PALETTE   = 2'd1;
    localparam logic [1:0] PHASE_MASK_LOW  = 2'd2;
    localparam logic [1:0] PHASE_MASK_HIGH = 2'd3;

    logic [1:0]  phase;
    logic [1:0]  entry;
    logic        frame_sent;
    logic        packet_open;
    logic        out_free;
    logic        step;
    logic        frame_step;
    logic        record_step;
    logic        is_dct;
    logic [3:0]  hit;
    logic        last_entry;
    logic        last_chunk;
    logic [63:0] next_data;
    logic [3:0]  next_bytes;
    logic        next_close;
    logic [23:0] color;
    logic [7:0]  index;
    logic [7:0]  header_byte;
    logic [2:0]  ncolors_less;

    assign out_free     = ~chunk_valid | chunk_ready;
    assign frame_step   = current_valid & current_sof & ~frame_sent;
    assign record_step  = current_valid & ~frame_step & record_valid & (rd_ready | ~is_dct);
    assign step         = out_free & (frame_step | record_step);
    assign is_dct       = record_type == TYPE_DCT;
    assign ncolors_less = record_ncolors - 3'd1;
    assign header_byte  = {1'b0, record_type, is_dct ? 2'b00 : ncolors_less[1:0], 2'b00, current_col[8]};
    assign color        = record_palette[24*entry +: 24];
    assign index        = record_index[8*entry +: 8];
    assign last_entry   = {1'b0, entry} == ncolors_less;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            hit[i] = record_hit[i] & (3'(i) < record_ncolors);
        end
    end

    always_comb begin
        last_chunk = 1'b0;
        case (phase)
            PHASE_HEADER:    last_chunk = is_dct;
            PHASE_MASK_LOW:  last_chunk = record_type == 2'd0;
            PHASE_MASK_HIGH: last_chunk = 1'b1;
            default:         last_chunk = 1'b0;
        endcase
    end

    assign record_done = out_free & record_step & last_chunk;

    // Chunk contents
    always_comb begin
        next_data  = 64'd0;
        next_bytes = 4'd0;
        next_close = 1'b0;
        if (frame_step) begin
            if (packet_open) begin
                next_close = 1'b1;
            end else begin
                next_data  = {24'd0, 6'd0, current_pass2_en, current_cache_en, current_thresh, 8'(LANES), 8'hE0};
                next_bytes = 4'd5;
            end
        end else begin
            next_close = last_chunk & current_eof;
            case (phase)
                PHASE_HEADER: begin
                    next_data  = {32'd0, 4'd0, hit, current_row, current_col[7:0], header_byte};
                    next_bytes = is_dct ? 4'd3 : 4'd4;
                end
                PHASE_PALETTE: begin
                    if (hit[entry]) begin
                        next_data  = {56'd0, index};
                        next_bytes = 4'd1;
                    end else begin
                        next_data  = {40'd0, color[7:0], color[15:8], color[23:16]};
                        next_bytes = 4'd3;
                    end
                end
                PHASE_MASK_LOW: begin
                    next_data  = record_mask[63:0];
                    next_bytes = 4'd8;
                end
                default: begin
                    next_data  = record_mask[127:64];
                    next_bytes = 4'd8;
                end
            endcase
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_valid <= 1'b0;
        end else if (out_free) begin
            chunk_valid <= step;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_data  <= 64'd0;
            chunk_bytes <= 4'd0;
            chunk_close <= 1'b0;
        end else if (step) begin
            chunk_data  <= next_data;
            chunk_bytes <= next_bytes;
            chunk_close <= next_close;
        end
    end

    // Phase and entry counters
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_HEADER;
            entry <= 2'd0;
        end else if (out_free & record_step) begin
            case (phase)
                PHASE_HEADER: begin
                    phase <= is_dct ? PHASE_HEADER : PHASE_PALETTE;
                end
                PHASE_PALETTE: begin
                    entry <= entry + 2'd1;
                    if (last_entry) begin
                        phase <= PHASE_MASK_LOW;
                        entry <= 2'd0;
                    end
                end
                PHASE_MASK_LOW: begin
                    phase <= (record_type == 2'd0) ? PHASE_HEADER : PHASE_MASK_HIGH;
                end
                default: begin
                    phase <= PHASE_HEADER;
                end
            endcase
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_sent <= 1'b0;
        end else if (record_done) begin
            frame_sent <= 1'b0;
        end else if (out_free & frame_step & ~packet_open) begin
            frame_sent <= 1'b1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_open <= 1'b0;
        end else if (step) begin
            packet_open <= ~next_close;
        end
    end

    // ------------------------------------------------------------------------
    // Record release, readout order and count
    // ------------------------------------------------------------------------

    assign rec_ready = record_done ? current_lane : '0;
    assign rd_valid  = record_done & is_dct;
    assign rd_slot   = record_slot;

    // A readout request can only come while an entry is current
    assign rd_pending = current_valid;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            inc_dct <= 1'b0;
        end else begin
            inc_dct <= record_done & is_dct;
        end
    end

endmodule
