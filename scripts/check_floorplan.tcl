# Holds a placed layout and the flow's settings to the floorplan and scan targets:
# CHECK_DB=placed.odb NETLIST=synth.v, run by the layout tool. Exits 1 on any miss.

source $::env(FLOW_SETTINGS)
set utilization_sourced 1
source [file join [file dirname [info script]] utilization.tcl]
read_views
read_db $::env(CHECK_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc miss {text} { puts "check: MISS $text"; incr ::misses }
proc pass {text} { puts "check: ok   $text" }
proc um {value} { expr {$value / double($::dbu)} }
proc plain {inst} { string map {\\ {}} [$inst getName] }
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers of the flow
if {$signal_layers eq "met1-met4"} { pass "signals route on $signal_layers" } else { miss "signal layers are $signal_layers, not met1-met4" }
lassign [split $clock_layers -] low high
if {[lsearch {met1 met2 met3 met4} $low] >= 0 && [lsearch {met1 met2 met3 met4} $high] >= 0} {
    pass "clocks route on $clock_layers"
} else { miss "clock layers $clock_layers leave met1 to met4" }
set above 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getName] eq "met5"} { incr above }
        }
    }
}
if {$above == 0} { pass "no signal wire above met4" } else { miss "$above signal wire shapes above met4" }

# Macros: banks 0 to 3 in the north row in R0, 4 to 7 in the south row in MX, west to
# east by slot; the record buffer turned
set banks {}
set record ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_image_cache\.g_bank\[([0-7])\]\.u_bank\.u_sram$} [plain $inst] -> bank]} {
        dict set banks $bank $inst
    } elseif {[plain $inst] eq "u_formatter.u_record_ram.u_sram"} {
        set record $inst
    } else {
        miss "unexpected macro [plain $inst]"
    }
}
if {[dict size $banks] != 8 || $record eq ""} { miss "found [dict size $banks] image banks and [expr {$record ne ""}] record buffer" }
dict for {bank inst} $banks {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$bank < 4} {
        set wanted R0
        set flush [expr {[$box yMax] == [$core yMax]}]
    } else {
        set wanted MX
        set flush [expr {[$box yMin] == [$core yMin]}]
    }
    if {$orient ne $wanted} { miss "bank $bank is $orient, not $wanted" }
    if {!$flush} { miss "bank $bank is not flush with its core edge" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "bank $bank is not fixed" }
}
foreach row {{0 1 2 3} {4 5 6 7}} {
    set xs [lmap bank $row { expr {[dict exists $banks $bank] ? [[[dict get $banks $bank] getBBox] xMin] : 0} }]
    if {$xs ne [lsort -integer $xs]} { miss "banks $row are not in order west to east" }
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        if {![dict exists $banks $left] || ![dict exists $banks $right]} continue
        set gap [um [expr {[[[dict get $banks $right] getBBox] xMin] - [[[dict get $banks $left] getBBox] xMax]}]]
        if {$gap < 40.0 - $site_width / 2} { miss [format "banks %d and %d stand %.2f um apart, under 40" $left $right $gap] }
    }
}
if {[dict exists $banks 0]} {
    set west [um [expr {[[[dict get $banks 0] getBBox] xMin] - [$core xMin]}]]
    if {$west < 10.0} { miss [format "the routing gap west of the first column is %.2f um" $west] } else { pass [format "routing gap west of the first column %.2f um" $west] }
}
if {$record ne "" && [$record getOrient] ni {R90 R270 MXR90 MYR90}} { miss "the record buffer is not turned" }
if {$misses == 0} { pass "macro rows, order and orientation" }

# Macro pins: every connected signal pin has routing room in front of it, inside the die
# and clear of other macros
set macro_boxes [lmap inst [concat [dict values $banks] [list $record]] { if {$inst eq ""} continue; box_of [$inst getBBox] }]
set blocked 0
foreach inst [concat [dict values $banks] [list $record]] {
    if {$inst eq ""} continue
    lassign [box_of [$inst getBBox]] mx0 my0 mx1 my1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
        set reach [expr {round(2.0 * $dbu)}]
        set side [lindex [lsort -integer -index 0 [list \
            [list [expr {$px0 - $mx0}] west] [list [expr {$mx1 - $px1}] east] \
            [list [expr {$py0 - $my0}] south] [list [expr {$my1 - $py1}] north]]] 0 1]
        switch $side {
            west  { set front [list [expr {$mx0 - $reach}] $py0 $mx0 $py1] }
            east  { set front [list $mx1 $py0 [expr {$mx1 + $reach}] $py1] }
            south { set front [list $px0 [expr {$my0 - $reach}] $px1 $my0] }
            north { set front [list $px0 $my1 $px1 [expr {$my1 + $reach}]] }
        }
        lassign $front fx0 fy0 fx1 fy1
        set outside [expr {$fx0 < [$die xMin] || $fy0 < [$die yMin] || $fx1 > [$die xMax] || $fy1 > [$die yMax]}]
        set covered 0
        foreach other $macro_boxes { if {[overlaps $front $other]} { set covered 1 } }
        if {$outside || $covered} {
            incr blocked
            if {$blocked <= 10} { miss "[plain $inst]/[[$iterm getMTerm] getName] faces a blocked $side edge" }
        }
    }
}
if {$blocked == 0} { pass "every connected macro pin has routing room in front of it" }

# Keep-outs: no cell in the west routing gap, in the record buffer's gaps or in a bank's
# spine-side halo, and soft blockages over the six channel halves
set keepouts {}
dict for {bank inst} $banks {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set halo [expr {round($bank_halo_spine * $dbu) - 1}]
    if {$bank < 4} { lappend keepouts [list $x0 [expr {$y0 - $halo}] $x1 $y0] } else { lappend keepouts [list $x0 $y1 $x1 [expr {$y1 + $halo}]] }
    if {$bank % 4 == 0} { lappend keepouts [list [$core xMin] $y0 $x0 $y1] }
}
if {$record ne ""} {
    lassign [box_of [$record getBBox]] x0 y0 x1 y1
    set gap [expr {round($record_gap * $dbu) - 1}]
    lappend keepouts [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + round($bank_halo_channel * $dbu) - 1}] [$core yMax]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            incr intruders
            if {$intruders <= 5} { miss "[plain $inst] lies in a keep-out" }
        }
    }
}
if {$intruders == 0} { pass "no cell in the keep-outs around the macros" }
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
if {$soft < 6} { miss "$soft soft blockages, under the six channel halves" } else { pass "$soft soft blockages over the channels" }

# Utilization at the start, and the spine's density as placed
set free [free_core_area $block]
lassign [netlist_scan_area $db $::env(NETLIST)] start_area cells
set start [expr {$start_area / $free}]
if {abs($start - $target_utilization) > 0.01} {
    miss [format "starting utilization %.1f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
} else { pass [format "starting utilization %.1f%%" [expr {100 * $start}]] }
if {[dict size $banks] == 8 && $record ne ""} {
    set spine [list [$core xMin] [[[dict get $banks 4] getBBox] yMax] \
        [expr {[[$record getBBox] xMin] - round($record_gap * $dbu)}] [[[dict get $banks 0] getBBox] yMin]]
    set row_area 0.0
    foreach row [$block getRows] {
        lassign [box_of [$row getBBox]] x0 y0 x1 y1
        lassign $spine sx0 sy0 sx1 sy1
        if {[overlaps [list $x0 $y0 $x1 $y1] $spine]} {
            set row_area [expr {$row_area + (min($x1, $sx1) - max($x0, $sx0)) * double(min($y1, $sy1) - max($y0, $sy0))}]
        }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]
        lassign $spine sx0 sy0 sx1 sy1
        if {$cx >= $sx0 && $cx < $sx1 && $cy >= $sy0 && $cy < $sy1} {
            set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set density [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
    if {$density > $spine_density_limit} {
        miss [format "spine density %.1f%%, limit %.0f%%" [expr {100 * $density}] [expr {100 * $spine_density_limit}]]
    } else { pass [format "spine density %.1f%%" [expr {100 * $density}]] }
}

# Pins: each prefix on its edge, the AHB pins at the east end of the south edge, core_clk
# at the centre of the south edge, supplies on met5 at the west and east edges
proc edge_of {box} {
    set die [ord::get_db_block]
    set die [$die getDieArea]
    lassign $box x0 y0 x1 y1
    lindex [lsort -integer -index 0 [list [list [expr {$x0 - [$die xMin]}] west] [list [expr {[$die xMax] - $x1}] east] \
        [list [expr {$y0 - [$die yMin]}] south] [list [expr {[$die yMax] - $y1}] north]]] 0 1
}
set sides {trace_* west fill_* north miss_* north rec_* east ahb_* south scan_* south test_mode south
    core_clk south trc_clk south hclk south scan_clk south core_rst_n south trc_rst_n south hresetn south}
set east_end [expr {[dict exists $banks 7] ? [[[dict get $banks 7] getBBox] xMax] : 0}]
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { miss "$name has no pin"; continue }
    if {$name in {VDD VSS}} {
        foreach bpin $pins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5" || [edge_of [box_of $box]] ni {west east}} { incr wrong; miss "$name has a pin off the met5 strap ends" }
            }
        }
        continue
    }
    set box [box_of [lindex [[lindex $pins 0] getBoxes] 0]]
    set edge [edge_of $box]
    set wanted ""
    foreach {pattern side} $sides { if {$wanted eq "" && [string match $pattern $name]} { set wanted $side } }
    if {$wanted eq ""} { miss "$name has no planned edge"; incr wrong; continue }
    if {$edge ne $wanted} { incr wrong; if {$wrong <= 10} { miss "$name is on the $edge edge, planned $wanted" } }
    if {[string match ahb_* $name] && [lindex $box 0] < $east_end} { incr wrong; if {$wrong <= 10} { miss "$name is west of the east end of the south edge" } }
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {met1 met2 met3 met4}} { incr wrong; miss "$name is on $layer" }
}
if {$wrong == 0} { pass "every pin on its planned edge" }
set clock_pin [$block findBTerm core_clk]
if {$clock_pin ne "NULL"} {
    lassign [box_of [lindex [[lindex [$clock_pin getBPins] 0] getBoxes] 0]] x0 y0 x1 y1
    set offset [um [expr {($x0 + $x1) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    if {abs($offset) > 1.0 || [edge_of [list $x0 $y0 $x1 $y1]] ne "south"} {
        miss [format "core_clk stands %.2f um from the centre of the south edge" $offset]
    } else { pass [format "core_clk at the centre of the south edge (%.2f um off)" $offset] }
}

# Scan chains: traced from each scan_in port through the scan data pins to scan_out. Each
# holds one clock domain, at most scan_chain_limit flops, and ends on no first stage.
set roots [dict create u_core_clk_mux.u_cell CORE_CLK u_trc_clk_mux.u_cell TRC_CLK u_hclk_mux.u_cell HCLK]
proc clock_domain {flop} {
    set pin [$flop findITerm CLK]
    if {$pin eq "NULL"} { set pin [$flop findITerm CLK_N] }
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[dict exists $::roots [plain $inst]]} { return [dict get $::roots [plain $inst]] }
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} { set pin [$inst findITerm A] }
        if {$pin eq "NULL"} { return "" }
    }
    return ""
}
# Buffers that repair puts on the chains are followed through
proc is_buffer {inst} { regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_[0-9]+$} [[$inst getMaster] getName] }
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend loads {*}[loads_of [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $driver }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set scan_flops 0
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops } }
set stitched 0
set chain_misses 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL" || $out eq "NULL"} { miss "no scan_in\[$index\] or scan_out\[$index\]"; continue }
    set net [$port getNet]
    set chain {}
    set domains {}
    while {[llength $chain] <= 2 * $scan_chain_limit} {
        set next ""
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        lappend chain $next
        dict set domains [clock_domain $next] 1
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    incr stitched [llength $chain]

    # scan_out is driven, through buffers, by a gate whose data input comes from the last flop
    set reaches 0
    set gate [source_of [$out getNet]]
    if {$gate ne "" && [llength $chain]} {
        foreach input [[$gate getInst] getITerms] {
            if {[$input isOutputSignal] || [$input getNet] eq "NULL"} continue
            set from [source_of [$input getNet]]
            if {$from ne "" && [$from getInst] eq [lindex $chain end]} { set reaches 1 }
        }
    }
    set length [llength $chain]
    if {$length == 0} { miss "scan chain $index is empty"; incr chain_misses; continue }
    if {!$reaches} { miss "scan chain $index does not reach scan_out\[$index\]"; incr chain_misses }
    if {$length > $scan_chain_limit} { miss "scan chain $index holds $length flops"; incr chain_misses }
    if {[dict size $domains] != 1 || [dict exists $domains ""]} { miss "scan chain $index mixes clock domains: [dict keys $domains]"; incr chain_misses }
    if {[string match $first_stage_pattern [plain [lindex $chain end]]]} { miss "scan chain $index ends on a synchronizer's first stage"; incr chain_misses }
    puts "check: scan chain $index: [dict keys $domains], $length flops"
}
if {$stitched != $scan_flops} { miss "$stitched of $scan_flops scan flops are on a chain"; incr chain_misses }
if {$chain_misses == 0} { pass "$scan_chains scan chains hold all $scan_flops scan flops" }

if {$misses > 0} {
    puts "check: FAIL, $misses misses"
    exit 1
}
puts "check: PASS"
