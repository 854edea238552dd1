# ----------------------------------------------------------------------------
# picture.tcl
# Small picture of the placed layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set def_file   [expr {[info exists ::env(TXE_DEF)] ? $::env(TXE_DEF) : "$build_dir/place.def"}]
set image_file [expr {[info exists ::env(TXE_PNG)] ? $::env(TXE_PNG) : "$build_dir/place.png"}]
set image_width 600

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

# Signal wiring and the supply grid are left out, which keeps the file small enough for
# the README. The clock tree is drawn once it is routed.
set show_clock [expr {[info exists ::env(TXE_CLOCK)] ? $::env(TXE_CLOCK) : "false"}]
save_image -width $image_width \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Clock $show_clock] \
    -display_option {Misc/Labels false} \
    $image_file
