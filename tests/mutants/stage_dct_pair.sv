// ----------------------------------------------------------------------------
// stage_dct_pair.sv
// Staging and DCT output joined as in the top
// ----------------------------------------------------------------------------

// Parameters and connections follow txe_top
module txe_stage_dct_pair (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [6:0]   slot_req,
    output logic [6:0]   slot_gnt,
    output logic [3:0]   slot_id,
    input  logic [6:0]   wr_valid,
    output logic [6:0]   wr_ready,
    input  logic [34:0]  wr_word,
    input  logic [335:0] wr_data,
    input  logic         rd_pending,
    input  logic         rd_valid,
    output logic         rd_ready,
    input  logic [3:0]   rd_slot,
    output logic         dct_valid,
    input  logic         dct_ready,
    output logic [47:0]  dct_data,
    output logic         dct_last
);

    logic        push_valid;
    logic [47:0] push_data;
    logic        push_last;
    logic        return_valid;
    logic        return_last;

    txe_stage #(
        .LANES   (7),
        .CREDITS (9)
    ) u_stage (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .slot_req     (slot_req),
        .slot_gnt     (slot_gnt),
        .slot_id      (slot_id),
        .wr_valid     (wr_valid),
        .wr_ready     (wr_ready),
        .wr_word      (wr_word),
        .wr_data      (wr_data),
        .rd_pending   (rd_pending),
        .rd_valid     (rd_valid),
        .rd_ready     (rd_ready),
        .rd_slot      (rd_slot),
        .push_valid   (push_valid),
        .push_data    (push_data),
        .push_last    (push_last),
        .return_valid (return_valid),
        .return_last  (return_last)
    );

    txe_dct_out #(
        .DEPTH (8)
    ) u_dct_out (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push_valid   (push_valid),
        .push_data    (push_data),
        .push_last    (push_last),
        .return_valid (return_valid),
        .return_last  (return_last),
        .dct_valid    (dct_valid),
        .dct_ready    (dct_ready),
        .dct_data     (dct_data),
        .dct_last     (dct_last)
    );

endmodule
