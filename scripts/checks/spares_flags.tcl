# ----------------------------------------------------------------------------
# spares_flags.tcl
# Lists the dont_touch flag of each spare cell
# ----------------------------------------------------------------------------

read_db $::env(TXE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        puts "DONT_TOUCH [$inst getName] [expr {[$inst isDoNotTouch] ? 1 : 0}]"
    }
}
