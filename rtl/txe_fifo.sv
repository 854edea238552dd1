// ----------------------------------------------------------------------------
// txe_fifo.sv
// Output FIFO on a 256x64 SRAM with DMA stage
// ----------------------------------------------------------------------------

module txe_fifo #(
    parameter int END_DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    input  logic        word_valid,
    output logic        word_ready,
    input  logic [63:0] word_data,
    input  logic [7:0]  word_keep,
    input  logic        word_last,

    output logic        m_dma_tvalid,
    input  logic        m_dma_tready,
    output logic [63:0] m_dma_tdata,
    output logic [7:0]  m_dma_tkeep,
    output logic        m_dma_tlast
);

    localparam int END_BITS = $clog2(END_DEPTH);

    // ------------------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------------------

    logic       unit_active;
    logic       unit_clk;
    logic [8:0] stored;
    logic       issued;
    logic       captured;
    logic [1:0] buffer_count;

    // With all of these low the output register reloads the captured word,
    // which it already holds, and ready is high because every packet end has
    // been read. Ready is low in reset and rises in the first cycle after it.
    // The gate is open in reset, so that a reset held from time zero, with no
    // edge of its own, still clears the unit in simulation.
    assign unit_active = word_valid | (stored != 9'd0) | issued | captured | m_dma_tvalid
                       | (buffer_count != 2'd0) | ~word_ready | ~rst_n;

    txe_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_active),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Ring buffer pointers
    // ------------------------------------------------------------------------

    logic [7:0] write_pointer;
    logic [7:0] read_pointer;
    logic [8:0] stored_next;
    logic       write_go;
    logic       read_go;

    assign write_go = word_valid & word_ready;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
        end else if (write_go) begin
            write_pointer <= write_pointer + 8'd1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 8'd0;
        end else if (read_go) begin
            read_pointer <= read_pointer + 8'd1;
        end
    end

    always_comb begin
        stored_next = stored;
        if (write_go & ~read_go) begin
            stored_next = stored + 9'd1;
        end else if (read_go & ~write_go) begin
            stored_next = stored - 9'd1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            stored <= 9'd0;
        end else if (write_go | read_go) begin
            stored <= stored_next;
        end
    end

    // ------------------------------------------------------------------------
    // Packet end queue
    // ------------------------------------------------------------------------

    // Each entry holds the ring address and byte mask of one packet end,
    // so tlast and tkeep take no SRAM bits.
    logic [7:0]          end_address [END_DEPTH];
    logic [7:0]          end_keep    [END_DEPTH];
    logic [END_BITS-1:0] end_write;
    logic [END_BITS-1:0] end_read;
    logic [END_BITS:0]   end_count;
    logic [END_BITS:0]   end_count_next;
    logic                end_push;
    logic                end_pop;
    logic                end_here;

    assign end_push = write_go & word_last;
    assign end_here = (end_count != '0) & (end_address[end_read] == read_pointer);
    assign end_pop  = read_go & end_here;

    always_ff @(posedge unit_clk) begin
        if (end_push) begin
            end_address[end_write] <= write_pointer;
            end_keep[end_write]    <= word_keep;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            end_write <= '0;
        end else if (end_push) begin
            end_write <= end_write + 1'b1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            end_read <= '0;
        end else if (end_pop) begin
            end_read <= end_read + 1'b1;
        end
    end

    always_comb begin
        end_count_next = end_count;
        if (end_push & ~end_pop) begin
            end_count_next = end_count + 1'b1;
        end else if (end_pop & ~end_push) begin
            end_count_next = end_count - 1'b1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            end_count <= '0;
        end else if (end_push | end_pop) begin
            end_count <= end_count_next;
        end
    end

    // Ready is registered, so it must already allow for this cycle's write
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_ready <= 1'b0;
        end else begin
            word_ready <= ~stored_next[8] & (end_count_next != (END_BITS + 1)'(END_DEPTH));
        end
    end

    // ------------------------------------------------------------------------
    // SRAM
    // ------------------------------------------------------------------------

    logic [63:0] ram_rdata;

    // A write needs word_valid and a read a stored word, so the SRAM clock
    // runs on these two alone
    txe_sram_256x64 u_ram (
        .clk            (clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .access_pending (word_valid | (stored != 9'd0)),
        .en             (write_go | read_go),
        .we             (write_go),
        .addr           (write_go ? write_pointer : read_pointer),
        .wdata          (word_data),
        .rdata          (ram_rdata)
    );

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    logic [7:0] issued_keep;
    logic       issued_last;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 1'b0;
        end else begin
            issued <= read_go;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_keep <= 8'd0;
            issued_last <= 1'b0;
        end else if (read_go) begin
            issued_keep <= end_here ? end_keep[end_read] : 8'hFF;
            issued_last <= end_here;
        end
    end

    // Read data capture, no logic ahead of it
    logic [63:0] captured_data;
    logic [7:0]  captured_keep;
    logic        captured_last;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            captured <= 1'b0;
        end else begin
            captured <= issued;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            captured_data <= 64'd0;
            captured_keep <= 8'd0;
            captured_last <= 1'b0;
        end else if (issued) begin
            captured_data <= ram_rdata;
            captured_keep <= issued_keep;
            captured_last <= issued_last;
        end
    end

    // ------------------------------------------------------------------------
    // DMA output queue
    // ------------------------------------------------------------------------

    // Two buffer entries behind the output register. A read is issued only
    // when every word already in flight still has a place.
    logic [72:0] buffer [2];
    logic        buffer_write;
    logic        buffer_read;
    logic        pop;
    logic        out_load;
    logic        bypass;
    logic [1:0]  in_flight;
    logic [2:0]  committed;

    assign pop       = m_dma_tvalid & m_dma_tready;
    assign out_load  = ~m_dma_tvalid | pop;
    assign bypass    = out_load & (buffer_count == 2'd0);
    assign in_flight = {1'b0, issued} + {1'b0, captured};
    assign committed = {2'b00, m_dma_tvalid} + {1'b0, buffer_count} + {1'b0, in_flight};
    assign read_go   = ~write_go & (stored != 9'd0) & (committed < 3'd3);

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 1'b0;
        end else if (captured & ~bypass) begin
            buffer_write <= ~buffer_write;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (captured & ~bypass) begin
            buffer[buffer_write] <= {captured_last, captured_keep, captured_data};
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_read <= 1'b0;
        end else if (out_load & (buffer_count != 2'd0)) begin
            buffer_read <= ~buffer_read;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count <= 2'd0;
        end else if (captured & ~bypass & ~(out_load & (buffer_count != 2'd0))) begin
            buffer_count <= buffer_count + 2'd1;
        end else if (~(captured & ~bypass) & out_load & (buffer_count != 2'd0)) begin
            buffer_count <= buffer_count - 2'd1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_dma_tvalid <= 1'b0;
        end else if (out_load) begin
            m_dma_tvalid <= (buffer_count != 2'd0) | captured;
        end
    end

    // The next word is chosen from flops alone, so m_dma_tready only
    // reaches the load enable of the output register
    logic [72:0] out_next;

    assign out_next = (buffer_count != 2'd0) ? buffer[buffer_read] : {captured_last, captured_keep, captured_data};

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_dma_tdata <= 64'd0;
            m_dma_tkeep <= 8'd0;
            m_dma_tlast <= 1'b0;
        end else if (out_load) begin
            {m_dma_tlast, m_dma_tkeep, m_dma_tdata} <= out_next;
        end
    end

endmodule
