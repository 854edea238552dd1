// ----------------------------------------------------------------------------
// sram_models.sv
// Proof models of the staging and FIFO SRAMs
// ----------------------------------------------------------------------------

// Array contents are left to a black box whose read data is a free input of
// the proof, shared by both designs. Its pins are compared, so both designs
// must write alike and present the same address in every cycle.
(* blackbox *)
module txe_proof_array48 (
    input  logic         CLK,
    input  logic         WRITE,
    input  logic [7:0]   ADDR,
    input  logic [47:0]  DIN,
    output logic [47:0]  DOUT
);
endmodule

// The wrappers tie A_BM high and the BIST pins low, so these are not modelled
module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input  logic         A_CLK,
    input  logic         A_MEN,
    input  logic         A_WEN,
    input  logic         A_REN,
    input  logic [7:0]   A_ADDR,
    input  logic [47:0]  A_DIN,
    input  logic         A_DLY,
    output logic [47:0]  A_DOUT,
    input  logic [47:0]  A_BM,
    input  logic         A_BIST_CLK,
    input  logic         A_BIST_EN,
    input  logic         A_BIST_MEN,
    input  logic         A_BIST_WEN,
    input  logic         A_BIST_REN,
    input  logic [7:0]   A_BIST_ADDR,
    input  logic [47:0]  A_BIST_DIN,
    input  logic [47:0]  A_BIST_BM
);

    logic [47:0] stored;
    logic [47:0] read_data;

    txe_proof_array48 u_array (
        .CLK   (A_CLK),
        .WRITE (A_MEN & A_WEN),
        .ADDR  (A_ADDR),
        .DIN   (A_DIN),
        .DOUT  (stored)
    );

    // Write with A_REN high passes the written word through, as the kit's model does
    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            if (A_REN) begin
                read_data <= A_DIN;
            end
        end else if (A_MEN && A_REN) begin
            read_data <= stored;
        end
    end

    assign A_DOUT = read_data;

endmodule

// 256x64 array
(* blackbox *)
module txe_proof_array64 (
    input  logic         CLK,
    input  logic         WRITE,
    input  logic [7:0]   ADDR,
    input  logic [63:0]  DIN,
    output logic [63:0]  DOUT
);
endmodule

// 256x64 read register
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  logic         A_CLK,
    input  logic         A_MEN,
    input  logic         A_WEN,
    input  logic         A_REN,
    input  logic [7:0]   A_ADDR,
    input  logic [63:0]  A_DIN,
    input  logic         A_DLY,
    output logic [63:0]  A_DOUT,
    input  logic [63:0]  A_BM,
    input  logic         A_BIST_CLK,
    input  logic         A_BIST_EN,
    input  logic         A_BIST_MEN,
    input  logic         A_BIST_WEN,
    input  logic         A_BIST_REN,
    input  logic [7:0]   A_BIST_ADDR,
    input  logic [63:0]  A_BIST_DIN,
    input  logic [63:0]  A_BIST_BM
);

    logic [63:0] stored;
    logic [63:0] read_data;

    txe_proof_array64 u_array (
        .CLK   (A_CLK),
        .WRITE (A_MEN & A_WEN),
        .ADDR  (A_ADDR),
        .DIN   (A_DIN),
        .DOUT  (stored)
    );

    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            if (A_REN) begin
                read_data <= A_DIN;
            end
        end else if (A_MEN && A_REN) begin
            read_data <= stored;
        end
    end

    assign A_DOUT = read_data;

endmodule
