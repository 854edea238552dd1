# ----------------------------------------------------------------------------
# estimates.tcl
# Wire estimates from the kit's extraction rules
# ----------------------------------------------------------------------------

set_extraction_rules_file $::rc_rules
