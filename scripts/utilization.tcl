# Starting utilization: the synthesized netlist's cell area with every flop as its scan
# twin, over the core area outside the macros of a floorplan.
# NETLIST=synth.v CHECK_DB=floorplan.odb, run by the layout tool; the check script sources it too.

# Cell area of a netlist, flops counted as their scan twins, from the library's cell sizes
proc netlist_scan_area {db netlist} {
    set in [open $netlist r]
    set text [read $in]
    close $in
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set area 0.0
    set cells 0
    foreach {line master} [regexp -all -inline -line {^\s*(sky130_fd_sc_hd__\w+)\s} $text] {
        set twin [scan_twin $db $master]
        if {$twin ne ""} { set master $twin }
        set found [$db findMaster $master]
        if {$found eq "NULL"} { error "$master of $netlist is not in the cell library" }
        set area [expr {$area + [$found getWidth] * [$found getHeight] / double($dbu * $dbu)}]
        incr cells
    }
    return [list $area $cells]
}

# Core area outside the macros
proc free_core_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set area [expr {[$core dx] * double([$core dy])}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set area [expr {$area - [$box getDX] * double([$box getDY])}]
        }
    }
    return [expr {$area / ($dbu * $dbu)}]
}

if {![info exists ::utilization_sourced]} {
    source $::env(FLOW_SETTINGS)
    read_views
    read_db $::env(CHECK_DB)
    set db [ord::get_db]
    lassign [netlist_scan_area $db $::env(NETLIST)] area cells
    set free [free_core_area [ord::get_db_block]]
    puts [format "utilization: %d cells, %.0f um2 with scan flops, over %.0f um2 of core outside the macros: %.1f%%" \
        $cells $area $free [expr {100 * $area / $free}]]
}
