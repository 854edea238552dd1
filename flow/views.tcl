# ----------------------------------------------------------------------------
# views.tcl
# Abstract and netlists of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count [expr {[info exists ::env(TXE_VIEWS_THREADS)] ? $::env(TXE_VIEWS_THREADS) : 2}]

read_db $::env(TXE_VIEWS_ODB)
set out_dir $::env(TXE_VIEWS_OUT)
file mkdir $out_dir

# Abstract
# Every routing layer that the block uses is covered by one obstruction, so
# the chip routes over it on TopMetal2 only. The supply pins are the
# TopMetal1 straps.
write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef

# Netlists
# Fill, tap and decoupling cells have no logic and are left out.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals 0
    foreach terminal [$master getMTerms] {
        incr signals [expr {[$terminal getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "VIEWS physical cells left out: [lsort $physical]"
write_verilog -remove_cells $physical $out_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/$design_top.pg.v
puts "VIEWS abstract and netlists in $out_dir"
