# Placement: global placement, scan stitching, placement-time repair and legal placement

source $::env(FLOW_SETTINGS)
read_views
read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)
# Placement and its repair aim under the clock (place_setup_uncertainty), and the report
# at the end goes back to the constraints' 0.4 ns
set_clock_uncertainty -setup $place_setup_uncertainty [get_clocks CORE_CLK]

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_npc_cells
source $::env(REPAIR_SETTINGS)
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3

# Synchronizer first stages keep a bare wire to their second stage. Timing-driven placement
# otherwise puts repeaters there, and the stitcher then finds a first stage that feeds no flop.
set sync_nets {}
foreach inst [get_cells -hierarchical $first_stage_pattern] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        lappend sync_nets [get_nets -of_objects $pin]
    }
}
set_dont_touch $sync_nets
puts "flow: [llength $sync_nets] synchronizer nets held"

# Synthesis buffers were chosen before the cells had places: the placer starts without
# them, and repair buffers the placed wires again.
if {$remove_synthesis_buffers} {
    remove_buffers
}

# Every signal port meets a buffer of its own, so that the load outside never sits on a
# register or a gate inside
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

source [file join [file dirname [info script]] regions.tcl]

# Global placement, timed with ideal clocks
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The regions have done their part. Repair and the later stages add cells that belong to
# none, and legalization would keep every one of them out of the regions.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# Scan chains by location. The stitcher joins the held nets, so they are freed for it and
# held again for repair.
unset_dont_touch $sync_nets
source [file join [file dirname [info script]] scan_stitch.tcl]
set_dont_touch $sync_nets

# The scan outputs come after the port buffers, and a constant in the functional mode gets
# none from buffer_ports, so each gets its own here
foreach port [get_ports scan_out*] {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $port] \
        -buffer_name scan_out_buffer -net_name scan_out_net
}

# Each second stage stands beside its first stage. The held net gets no repeater, and a
# 1.8 ns edge was measured on one that global placement had stretched.
set block [ord::get_db_block]
set moved 0
foreach net $sync_nets {
    set wire [$block findNet [get_full_name $net]]
    set driver [[$wire getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    foreach iterm [$wire getITerms] {
        set load [$iterm getInst]
        if {$load eq $driver || [[$load getMaster] isBlock]} continue
        $load setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
        incr moved
    }
}
puts "flow: $moved second stages moved beside their first stage"

# SRAM read data: a buffer in front of every data pin, since a pin drives at most 27.6 fF
set dbu [$block getDbUnitsPerMicron]
set data_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} { lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]" }
        }
        if {![llength $loads]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        # just outside the macro edge nearest the pin
        set gaps [list [expr {[$box xMin] - [$macro xMin]}] [expr {[$macro xMax] - [$box xMax]}] \
            [expr {[$box yMin] - [$macro yMin]}] [expr {[$macro yMax] - [$box yMax]}]]
        switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
            0 { set x [expr {[$macro xMin] / double($dbu) - 3.0}] }
            1 { set x [expr {[$macro xMax] / double($dbu) + 3.0}] }
            2 { set y [expr {[$macro yMin] / double($dbu) - 3.0}] }
            3 { set y [expr {[$macro yMax] / double($dbu) + 3.0}] }
        }
        set name [string map {. _ [ _ ] _ \\ {}} "[$inst getName]_[[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list $x $y] \
            -buffer_name ${name}_buf -net_name ${name}_buf
        incr data_buffers
    }
}
puts "flow: $data_buffers SRAM data pins buffered"

# Repair: slew, load and long wires. scan_en and test_mode are held by case analysis in
# the functional constraints, and their nets still need a buffer tree.
estimate_parasitics -placement
set slew_margin 0
source $::env(DESIGN_REPAIR)

# A port whose net reaches logic without a buffer or inverter gets a buffer back at the
# port, since repair once folded trace_valid's buffer into the gate behind it
puts "flow: [rebuffer_ports] ports buffered again after repair"

detailed_placement
check_placement
global_connect

set_clock_uncertainty -setup 0.4 [get_clocks CORE_CLK]
estimate_parasitics -placement
puts "flow: placed, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"
report_checks -path_delay max -group_path_count 1 -format end
report_design_area

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
write_verilog $::env(OUT_DIR)/$::env(DESIGN).v
