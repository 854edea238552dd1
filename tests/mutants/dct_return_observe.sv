// ----------------------------------------------------------------------------
// dct_return_observe.sv
// Credit return as seen outside a reset
// ----------------------------------------------------------------------------

module txe_dct_return_observe (
    input logic rst_n,
    input logic return_valid
);

    (* keep *) logic observed_return_valid;

    assign observed_return_valid = rst_n && return_valid;

endmodule

bind txe_dct_out txe_dct_return_observe u_proof_observe (
    .rst_n        (rst_n),
    .return_valid (return_valid)
);
