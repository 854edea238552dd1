# ----------------------------------------------------------------------------
# txe_modes.toml
# Modes and scan port budgets of the 150 MHz part
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txe.sdc"]

# The specification budgets the scan ports only for shift (5.0 ns). In func
# they carry no traffic, and the constraints keep the same 5.0 ns on them so
# that the chain ends stay timed in both modes.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
