# ----------------------------------------------------------------------------
# picture.tcl
# Picture of the placed or routed layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set def_file   [expr {[info exists ::env(TXE_DEF)] ? $::env(TXE_DEF) : "$build_dir/place.def"}]
set image_file [expr {[info exists ::env(TXE_PNG)] ? $::env(TXE_PNG) : "$build_dir/place.png"}]
set image_width [expr {[info exists ::env(TXE_WIDTH)] ? $::env(TXE_WIDTH) : 600}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

# Signal wiring is left out, and the supply grid too unless asked for, which keeps the
# file small enough for the README. The clock tree is drawn once it is routed.
set show_clock [expr {[info exists ::env(TXE_CLOCK)] ? $::env(TXE_CLOCK) : "false"}]
set show_grid  [expr {[info exists ::env(TXE_GRID)] ? $::env(TXE_GRID) : "false"}]
save_image -width $image_width \
    -display_option {Nets/Signal false} \
    -display_option [list Nets/Power $show_grid] \
    -display_option [list Nets/Ground $show_grid] \
    -display_option [list Nets/Clock $show_clock] \
    -display_option {Misc/Labels false} \
    $image_file
