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

# Signal wiring is left out, which keeps the file small enough for the README.
save_image -width $image_width \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Labels false} \
    $image_file
