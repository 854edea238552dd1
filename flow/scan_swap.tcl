# ----------------------------------------------------------------------------
# scan_swap.tcl
# Every flop to its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
open_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

set counts [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]

    # The twin has more pins than the flop, so the cell is rebuilt under its own name.
    set inst_name [$inst getName]
    set group     [$inst getGroup]
    set links     {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend links [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $links {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    dict incr counts [$twin getName]
}

# Any flop left without a twin would break a chain.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_df* [$master getName]]} {
        error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}

dict for {name count} $counts {
    puts [format "SCAN_SWAP %-20s %8d" $name $count]
}

set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "SCAN_SWAP utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]

write_db $build_dir/2_scan_swap.odb
write_def $build_dir/2_scan_swap.def
stage_time scan_swap $start
