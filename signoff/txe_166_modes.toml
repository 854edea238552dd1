# ----------------------------------------------------------------------------
# txe_166_modes.toml
# Modes and scan port budgets of the 166.7 MHz grade
# ----------------------------------------------------------------------------

# The constraints take the grade's core period from TXE_GRADE
[[mode]]
name = "func"
sdc  = ["constraints/txe.sdc"]
vars = { TXE_GRADE = "166" }

[[mode]]
name = "shift"
sdc  = ["constraints/txe.sdc"]
vars = { TXE_GRADE = "166" }

# In func, scan_in keeps its shift delays (its setup is false there, since
# scan_en is 0). The chip's test access observes scan_out only while
# test_mode is 1, at the 20 ns test clock, so in func it needs no time
# outside the block; sign-off takes an output budget above 0 only, so
# scan_out gets 0.1 ns and stays timed against one core period
# (specification, section 20.4).
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 0.1]
