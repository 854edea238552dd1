// ----------------------------------------------------------------------------
// cells.sv
// Kit clock-gate cell as a black box for proofs
// ----------------------------------------------------------------------------

// gate_enables.py replaces each instance by the enables of the flip-flops
// that it clocks, so the cell needs only its pins here.
(* blackbox *)
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic CLK,
    input  logic GATE,
    input  logic SCE
);
endmodule
