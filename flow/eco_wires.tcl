# ----------------------------------------------------------------------------
# eco_wires.tcl
# Wires of single nets as text, and back
# ----------------------------------------------------------------------------
# A net's wire is written op by op as the database's wire decoder reads it, and
# rebuilt by its encoder in the same order, so that the junction numbers of the
# text name the same shapes in the rebuilt wire.

proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set lines {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 {
                lappend lines [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            1 {
                lappend lines [list JUNCTION [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                    [$decoder getWireType]]
            }
            2 {
                lappend lines [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                    [$decoder getWireType]]
            }
            4 {
                lappend lines [concat POINT [$decoder getPoint]]
            }
            5 {
                lappend lines [concat POINT_EXT [$decoder getPoint_ext]]
            }
            6 {
                lappend lines [list VIA [[$decoder getVia] getName]]
            }
            7 {
                lappend lines [list TECH_VIA [[$decoder getTechVia] getName]]
            }
            8 {
                lappend lines [concat RECT [$decoder getRect]]
            }
            9 - 10 {
                # pin annotations: the encoder adds none
            }
            11 {
                lappend lines [list RULE [[$decoder getRule] getName]]
            }
            12 {
                break
            }
            default {
                error "wire_text: [$net getName] has decoder op $op"
            }
        }
    }
    return $lines
}

proc build_wire {net lines} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach line $lines {
        set args [lrange $line 1 end]
        switch -- [lindex $line 0] {
            PATH {
                $encoder newPath [$tech findLayer [lindex $args 0]] [lindex $args 1]
            }
            JUNCTION {
                $encoder newPath [lindex $args 0] [lindex $args 2]
            }
            SHORT {
                $encoder newPathShort [lindex $args 0] [$tech findLayer [lindex $args 1]] [lindex $args 2]
            }
            POINT {
                $encoder addPoint {*}$args
            }
            POINT_EXT {
                $encoder addPoint {*}$args
            }
            VIA {
                set via [$block findVia [lindex $args 0]]
                if {$via eq "NULL"} {
                    error "build_wire: no block via [lindex $args 0]"
                }
                $encoder addVia $via
            }
            TECH_VIA {
                $encoder addTechVia [$tech findVia [lindex $args 0]]
            }
            RECT {
                $encoder addRect {*}$args
            }
            RULE {
                error "build_wire: [$net getName] has a non-default rule"
            }
            default {
                error "build_wire: cannot read '$line'"
            }
        }
    }
    $encoder end
}
