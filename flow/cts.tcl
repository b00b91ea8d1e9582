# Clock tree: the CORE_CLK trunk to the regional gates, their local trees, the TRC_CLK and
# HCLK trees, then timing and hold repair on the built tree

source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $::env(SLOW_LIB)
read_liberty -corner ss_100C_1v60 $::env(SRAM_LIB)
read_liberty -corner ff_n40C_1v95 $::env(FAST_LIB)
read_liberty -corner ff_n40C_1v95 $::env(SRAM_LIB)
read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(LAYER_RC)
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
pad_npc_cells
source $::env(REPAIR_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc plain {name} { string map {\\ {}} $name }
proc pin_of {iterm} { return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

# Mean of the early and late arrival of the rising CORE_CLK edge at a pin, at ss
proc arrival {pin {clock CORE_CLK}} {
    with_output_to_variable text { report_arrival -scene ss_100C_1v60 -digits 4 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin, or it arrives inverted"
    }
    expr {($early + $late) / 2}
}

# insert_buffer, giving back the database's instance
proc inserted {args} {
    set inst [insert_buffer {*}$args]
    [ord::get_db_block] findInst [get_full_name $inst]
}

# Bank rows, the spine between them and the channel nearest the clock pin
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set south_banks {}
set spine_y0 1e9
set spine_y1 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![string match {u_image_cache*} [plain [$inst getName]]]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        lappend south_banks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        set spine_y0 [expr {min($spine_y0, [$box yMax] / double($dbu) + $bank_halo_spine)}]
    } else {
        set spine_y1 [expr {max($spine_y1, [$box yMin] / double($dbu) - $bank_halo_spine)}]
    }
}
set south_banks [lsort -real -index 0 $south_banks]
set spine_y [expr {($spine_y0 + $spine_y1) / 2}]
set clock_pin [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set channel_x ""
for {set index 1} {$index < [llength $south_banks]} {incr index} {
    set x [expr {([lindex $south_banks $index-1 1] + [lindex $south_banks $index 0]) / 2}]
    if {$channel_x eq "" || abs($x - $clock_x) < abs($channel_x - $clock_x)} { set channel_x $x }
}
puts [format "flow: spine %.2f to %.2f um, CORE_CLK enters by the channel at x %.2f" $spine_y0 $spine_y1 $channel_x]

# Regional gates and the ungated CORE_CLK registers, found from the clock mux
set mux [$block findInst u_core_clk_mux.u_cell]
set root_net [[$mux findITerm X] getNet]
set gates {}
set ungated {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^u_gate_[a-z]+\.u_cell$} [plain [$inst getName]]]} {
        lappend gates $inst
    } else {
        lappend ungated $iterm
    }
}
if {[llength $gates] != 5} { error "found [llength $gates] regional gates on the CORE_CLK mux" }

# A region's registers fall into groups along the spine, split where two neighbours stand
# more than far_gap um apart. The largest group stays on the gate's own tree, and every
# other group gets a root of its own, hung on a branch from the gate after the tree build.
# In one tree the cache gate's 32 fill and 2 miss registers, 0.5 to 1.3 mm east of its
# tags, made the cache tree the slowest of the block and set the insertion. At 400 um the
# commit gate's 31 redirect and range registers, 350 um west of the rest, stayed on its
# tree, which then took 2.06 ns.
set far_gap 300.0
proc register_groups {gate} {
    global dbu far_gap
    set placed {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} continue
        lassign [centre [$iterm getInst]] x y
        lappend placed [list [expr {$x / 2.0 / $dbu}] [expr {$y / 2.0 / $dbu}] [pin_of $iterm]]
    }
    set groups {}
    set group {}
    foreach entry [lsort -real -index 0 $placed] {
        if {[llength $group] && [lindex $entry 0] - [lindex $group end 0] > $far_gap} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
    }
    lappend groups $group
    lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups
}

# Each gate stands midway between its westmost and eastmost sink, registers and SRAM clock
# pins alike, since the farthest sink sets the tree's insertion. At the centre of its
# registers the cache gate stood at one end of the spine, 2.7 mm from bank 0's clock pin.
# The SRAM clock pins come off the net for the tree build and are hung on the register
# tree afterwards, since the tree builder would give them a macro tree of their own with
# another latency.
set sram_pins {}
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set groups([plain [$gate getName]]) [register_groups $gate]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] isBlock]} { lappend sram_pins [list $iterm $gate] }
    }
    set sy 0.0
    set count 0
    set west 1e12
    set east -1e12
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        if {[[$iterm getInst] isBlock]} {
            set box [$iterm getBBox]
            set x [expr {[$box xMin] + [$box xMax]}]
        }
        set west [expr {min($west, $x)}]
        set east [expr {max($east, $x)}]
        set sy [expr {$sy + $y}]
        incr count
    }
    set x [expr {($west + $east) / 4.0 / $dbu}]
    set y [expr {min(max($sy / $count / 2.0 / $dbu, $core_y0 + 5), [$core yMax] / double($dbu) - 5)}]
    # A trunk net ends on a gate's clock pin, so the global router takes it for a leaf and
    # gives it the signal layers. Where it left the spine (to the commit gate among the south
    # banks) or ran 1.9 mm (to the formatter gate) it took 500 to 600 um of met1 and reached
    # the gate with a 0.88 to 0.94 ns edge at ss. Every gate therefore stands in the spine,
    # no farther than branch_reach from the clock mux, and its local tree covers the rest.
    set y [expr {min(max($y, $spine_y0 + 5), $spine_y1 - 5)}]
    set branch_reach 1650.0
    set mux_x [expr {$channel_x - 3}]
    set reach_x [expr {$branch_reach - abs($y - $spine_y0)}]
    set x [expr {min(max($x, $mux_x - $reach_x), $mux_x + $reach_x)}]
    $gate setLocation [um $x] [um $y]
    $gate setPlacementStatus PLACED
    dict set spots [plain [$gate getName]] [list $x $y]
    puts [format "flow: %s at %.1f %.1f for %d sinks" [plain [$gate getName]] $x $y $count]
}
# Far groups: a root at each group's centre
set far_groups {}
foreach gate $gates {
    regexp {^u_gate_([a-z]+)} [plain [$gate getName]] -> region
    set index 0
    foreach group [lrange $groups([plain [$gate getName]]) 1 end] {
        set sx 0.0
        set sy 0.0
        foreach entry $group {
            set sx [expr {$sx + [lindex $entry 0]}]
            set sy [expr {$sy + [lindex $entry 1]}]
        }
        set spot [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        set pins [lmap entry $group {lindex $entry 2}]
        set root [inserted -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins -location $spot \
            -buffer_name far_${region}_$index -net_name core_clk_far_${region}_$index]
        lappend far_groups [list [$root findITerm A] $gate $root $pins]
        puts [format "flow: far group %d of %s at %.1f %.1f for %d registers" $index $region {*}$spot [llength $pins]]
        incr index
    }
}
foreach entry $far_groups { [lindex $entry 0] disconnect }
foreach entry $sram_pins { [lindex $entry 0] disconnect }

# Clock mux where the entry channel meets the spine. The pin's wire runs along the die
# margin and up the channel to it, and the mux drives the trunk branches from there.
$mux setLocation [um [expr {$channel_x - 3}]] [um [expr {$spine_y0 + $row_height}]]
$mux setPlacementStatus PLACED
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_cells [list $mux]
foreach entry $far_groups { lappend trunk_cells [lindex $entry 2] }

# The ungated registers get roots of their own, fed like gates: one for each group along
# the spine, split where two neighbours stand more than ungated_gap um apart. With one root
# at the centre of them all, the ingest's pointer synchronizers 1.8 mm west of the
# configuration registers took that tree to 3.7 to 4.1 ns.
set ungated_gap 400.0
set placed_ungated [lsort -real -index 0 [lmap iterm $ungated {
    lassign [centre [$iterm getInst]] x y
    list [expr {$x / 2.0 / $dbu}] [expr {$y / 2.0 / $dbu}] $iterm
}]]
set ungated_groups {}
set group {}
foreach entry $placed_ungated {
    if {[llength $group] && [lindex $entry 0] - [lindex $group end 0] > $ungated_gap} {
        lappend ungated_groups $group
        set group {}
    }
    lappend group $entry
}
lappend ungated_groups $group
set ungated_roots {}
set ungated_spots {}
foreach group $ungated_groups {
    set index [llength $ungated_roots]
    set sx 0.0
    set sy 0.0
    foreach entry $group {
        set sx [expr {$sx + [lindex $entry 0]}]
        set sy [expr {$sy + [lindex $entry 1]}]
    }
    set spot [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    set root [inserted -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [lmap entry $group {pin_of [lindex $entry 2]}] \
        -location $spot -buffer_name ungated_root_$index -net_name core_clk_ungated_$index]
    lappend trunk_cells $root
    lappend ungated_roots $root
    lappend ungated_spots $spot
    puts [format "flow: ungated root %d at %.1f %.1f for %d registers" $index {*}$spot [llength $group]]
}

# TRC_CLK and HCLK reach their muxes from pins at the die edge over an unbuffered net,
# which had a 1.1 ns edge at the TRC_CLK mux: a clkbuf_16 at each pin drives it
foreach port {trc_clk hclk} {
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set core_box [$block getCoreArea]
    set x [expr {min(max($x, [$core_box xMin] / double($dbu) + 5), [$core_box xMax] / double($dbu) - 10)}]
    set y [expr {min(max($y, [$core_box yMin] / double($dbu) + 3), [$core_box yMax] / double($dbu) - 3)}]
    set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets -of_objects [get_ports $port]] \
        -location [list $x $y] -buffer_name ${port}_pin_buffer -net_name ${port}_pin_net]
    lappend trunk_cells [$block findInst [get_full_name $driver]]

    # The TRC_CLK mux stands 2.1 mm from its pin, and the pin buffer alone gave its input a
    # 0.77 ns edge at ss: a repeater every 1500 um along the die margin
    set pin_net [[[$block findInst [get_full_name $driver]] findITerm X] getNet]
    foreach iterm [$pin_net getITerms] {
        if {![$iterm isOutputSignal]} { set mux_iterm $iterm }
    }
    set mux_box [[$mux_iterm getInst] getBBox]
    set mux_x [expr {[$mux_box xMin] / double($dbu)}]
    set mux_y [expr {[$mux_box yMin] / double($dbu)}]
    set stages [expr {int((abs($mux_x - $x) + abs($mux_y - $y)) / 1500.0)}]
    set load [pin_of $mux_iterm]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {$stage / ($stages + 1.0)}]
        set repeater [inserted -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $load \
            -location [list [expr {$x + ($mux_x - $x) * $share}] [expr {$y + ($mux_y - $y) * $share}]] \
            -buffer_name ${port}_step$stage -net_name ${port}_step$stage]
        lappend trunk_cells $repeater
        set load [plain [$repeater getName]]/A
    }
}

# Trunk branches: from the mux along the spine centre, then across to the gate, with a
# clkbuf_16 at the mux and another every trunk_step um. At ss a stage costs about 0.3 ns
# whatever its wire, so the step is long enough that every branch of this floor has the
# one stage at the mux. Branches are built from their end back to the mux.
set trunk_step 2200.0
proc branch {load_pin x y name} {
    global channel_x spine_y spine_y0 trunk_step trunk_cell trunk_cells
    set points {}
    set legs [list [list $channel_x [expr {$spine_y0 + 3 * $::row_height}] $channel_x $spine_y] \
        [list $channel_x $spine_y $x $spine_y] [list $x $spine_y $x $y]]
    set length 0.0
    foreach leg $legs {
        lassign $leg x0 y0 x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
        set walk [expr {$length * $stage / $stages}]
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1
            set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$walk <= $span} {
                set share [expr {$span > 0 ? $walk / $span : 0}]
                lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
                break
            }
            set walk [expr {$walk - $span}]
        }
    }
    set pin $load_pin
    set index 0
    foreach point $points {
        set buffer [inserted -buffer_cell $trunk_cell -load_pins $pin -location $point \
            -buffer_name ${name}_$index -net_name ${name}_$index]
        lappend trunk_cells $buffer
        set pin [plain [$buffer getName]]/A
        incr index
    }
}
foreach gate $gates {
    set name [plain [$gate getName]]
    regexp {^u_gate_([a-z]+)} $name -> region
    branch $name/CLK {*}[dict get $spots $name] trunk_$region
}
set index 0
foreach root $ungated_roots spot $ungated_spots {
    branch [plain [$root getName]]/A {*}$spot trunk_ungated_$index
    incr index
}

# The mux and the heads of its branches stand side by side in the rows at the mux, held
# while legalization clears room for them. Legalized among the spine's logic, one head
# stood 285 um from the mux, and the mux's output came 0.19 ns later routed.
set cluster [list $mux]
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend cluster [$iterm getInst] }
}
set rows {}
foreach row [$block getRows] { lappend rows [list [lindex [$row getOrigin] 1] $row] }
set rows [lsort -integer -index 0 $rows]
set mux_y [um [expr {$spine_y0 + $row_height}]]
set row_index 0
foreach entry $rows {
    if {abs([lindex $entry 0] - $mux_y) < abs([lindex $rows $row_index 0] - $mux_y)} { set row_index [lsearch -exact $rows $entry] }
}
set site_width [[[lindex $rows $row_index 1] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_offset 0
set x_start [um [expr {$channel_x - 30}]]
foreach inst $cluster {
    set width [[$inst getMaster] getWidth]
    while 1 {
        set row [lindex $rows [expr {$row_index + $row_offset}] 1]
        lassign [$row getOrigin] row_x row_y
        set row_top [expr {$row_y + [[$row getSite] getHeight]}]
        if {![info exists row_cursor($row_offset)]} {
            set row_cursor($row_offset) [expr {$row_x + (($x_start - $row_x) / $site_width) * $site_width}]
        }
        set x $row_cursor($row_offset)
        if {$x > [um [expr {$channel_x + 30}]]} { incr row_offset; continue }
        set clash 0
        foreach box $taken {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 < $x + $width + $site_width && $bx1 > $x - $site_width && $by0 < $row_top && $by1 > $row_y} { set clash 1; break }
        }
        if {$clash} { set row_cursor($row_offset) [expr {$x + $site_width}]; continue }
        break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend taken [list $x $row_y [expr {$x + $width}] $row_top]
    set row_cursor($row_offset) [expr {$x + $width + $site_width}]
}
puts "flow: the clock mux and [expr {[llength $cluster] - 1}] branch heads held beside it"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay cells until a mean arrival reaches its target. Each new cell takes the largest
# size that stays below the target, so that the next cell can close the rest, and is
# taken out again where none lands nearer than without it.
set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 \
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
proc take_out {cell} {
    set in [[$cell findITerm A] getNet]
    set out [[$cell findITerm X] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $cell} continue
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
}
proc nearest_master {cell masters measure target {ceiling ""}} {
    set db [ord::get_db]
    set best ""
    foreach master $masters {
        $cell swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set reached [eval $measure]
        # Under a ceiling, the latest result below it wins, else the earliest of all
        if {$ceiling ne ""} {
            set score [expr {$reached <= $ceiling ? $ceiling - $reached : 1000 + $reached}]
        } else {
            set score [expr {abs($reached - $target)}]
        }
        if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $master [expr {abs($reached - $target)}]] }
    }
    $cell swapMaster [$db findMaster [lindex $best 1]]
    estimate_parasitics -placement
    return [lindex $best 2]
}
proc pad {measure insert target {chain ""}} {
    global delay_cells trunk_cells chains
    set added [expr {$chain ne "" && [info exists chains($chain)] ? $chains($chain) : {}}]
    for {set index [llength $added]} {$index < 16} {incr index} {
        set before [eval $measure]
        if {$before >= $target} break
        set cell [eval $insert [list [lindex $delay_cells 0] $index]]
        if {[nearest_master $cell $delay_cells $measure $target [expr {$target + 0.02}]] >= $target - $before} {
            take_out $cell
            estimate_parasitics -placement
            break
        }
        lappend trunk_cells $cell
        lappend added $cell
    }
    # Last, each cell of the chain takes the size nearest the target with the others in place
    foreach cell $added { nearest_master $cell $delay_cells $measure $target }
    if {$chain ne ""} { set chains($chain) $added }
    eval $measure
}
proc location_of {inst_name {dx -4}} {
    set box [[[ord::get_db_block] findInst $inst_name] getBBox]
    list [expr {[$box xMin] / 1000.0 + $dx}] [expr {[$box yMin] / 1000.0}]
}
# Beside a cell, or in front of a macro's pin
proc pin_location {pin} {
    lassign [split $pin /] inst_name pin_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {![$inst isBlock]} { return [location_of $inst_name] }
    set box [[$inst findITerm $pin_name] getBBox]
    set die [[ord::get_db_block] getCoreArea]
    set x [expr {[$box xMin] < [[$inst getBBox] xMin] + 1000 ? [$box xMin] - 6000 : [$box xMax] + 2000}]
    list [expr {max($x, [$die xMin]) / 1000.0}] [expr {[$box yMin] / 1000.0}]
}
proc before_pin {pin name cell index} {
    inserted -buffer_cell $cell -load_pins $pin -location [pin_location $pin] \
        -buffer_name ${name}_pad$index -net_name ${name}_pad$index
}
# Before the register tree behind a gate, leaving the SRAM branches on the gate's output
proc before_tree {gate_name name cell index} {
    set loads {}
    set gate [[ord::get_db_block] findInst $gate_name]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [regexp {^(sram|far|branch)_} [plain [[$iterm getInst] getName]]]} continue
        lappend loads [pin_of $iterm]
    }
    inserted -buffer_cell $cell -load_pins $loads -location [location_of $gate_name 6] \
        -buffer_name ${name}_pad$index -net_name ${name}_pad$index
}

# Register clock pins of a tree, and the nets that drive them, followed through buffers;
# SRAM clock pins are left out
proc tree_of {net} {
    set sinks {}
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set out [$inst findITerm X]
            if {$out eq "NULL"} { set out [$inst findITerm Y] }
            if {$out ne "NULL" && [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
                lappend pending [$out getNet]
            } elseif {![$inst isBlock]} {
                lappend sinks [pin_of $iterm]
                dict set leaves [$net getName] $net
            }
        }
    }
    list $sinks [dict values $leaves]
}
proc mean_arrival {pins {clock CORE_CLK}} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [arrival $pin $clock]}] }
    expr {$sum / [llength $pins]}
}

# Local trees behind each gate, the ordinary trees of TRC_CLK and HCLK, and apart from
# them the trees of the ungated registers. Every gated net must be listed: a net behind a
# gate gets no tree otherwise.
set tree_nets [lmap gate $gates { [[$gate findITerm GCLK] getNet] getName }]
set ungated_tree_nets [lmap root $ungated_roots { [[$root findITerm X] getNet] getName }]
foreach name {u_trc_clk_mux.u_cell u_hclk_mux.u_cell} {
    lappend tree_nets [[[[$block findInst $name] findITerm X] getNet] getName]
}
foreach cell $trunk_cells { set_dont_touch [get_cells [plain [$cell getName]]] }
foreach entry $far_groups { lappend tree_nets [[[[lindex $entry 2] findITerm X] getNet] getName] }
source $::env(CLOCK_TREE)

# SRAM clock pins: each gets a branch of its own from its gate's output, a clkbuf_16
# beside the gate and delay cells at the pin. The banks stand along the whole spine, far
# from most registers of their region, so no leaf of the register tree is near them all.
# The branches start ahead of the local tree's delay cells, which leaves them room for
# their own.
set sram_branches {}
set sram_step 1200.0
foreach entry $sram_pins {
    lassign $entry iterm gate
    set gate_name [plain [$gate getName]]
    regexp {^u_gate_([a-z]+)} $gate_name -> region
    $iterm connect [[$gate findITerm GCLK] getNet]
    set pin [pin_of $iterm]
    set name sram_[string map {. _ [ _ ] _ / _} $pin]
    lappend trunk_cells [inserted -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pin \
        -location [location_of $gate_name 8] -buffer_name $name -net_name $name]
    # A delay cell's weak output on the SRAM's clock pin broke its 0.75 ns slew limit, so
    # a clkbuf_4 at the pin drives it and the delay cells go ahead of that
    set drive [inserted -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pin \
        -location [pin_location $pin] -buffer_name ${name}_drive -net_name ${name}_drive]
    lappend trunk_cells $drive
    # Repeaters every sram_step um along the spine between the gate and the pin. One
    # clkbuf_16 over 2 mm gave the drive cell an edge of 1.4 ns, and clkbuf_8 every 600 um
    # cost 0.5 ns a stage at ss.
    lassign [location_of $gate_name 8] x0 y0
    lassign [pin_location $pin] x1 y1
    set stages [expr {int(abs($x1 - $x0) / $sram_step)}]
    set load [plain [$drive getName]]/A
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set x [expr {$x0 + ($x1 - $x0) * $stage / ($stages + 1.0)}]
        set repeater [inserted -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $load \
            -location [list $x $y0] -buffer_name ${name}_step$stage -net_name ${name}_step$stage]
        lappend trunk_cells $repeater
        set load [plain [$repeater getName]]/A
    }
    lappend sram_branches [list $pin $name [plain [$drive getName]]/A]
}
detailed_placement
estimate_parasitics -placement

# Far groups: a clkbuf_16 beside the gate, and repeaters along the spine to the group's root
set far_branches {}
foreach entry $far_groups {
    lassign $entry iterm gate root pins
    set gate_name [plain [$gate getName]]
    set root_name [plain [$root getName]]
    unset_dont_touch [get_cells $root_name]
    $iterm connect [[$gate findITerm GCLK] getNet]
    set name ${root_name}_branch
    lappend trunk_cells [inserted -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $root_name/A \
        -location [location_of $gate_name 8] -buffer_name $name -net_name $name]
    lassign [location_of $gate_name 8] x0 y0
    lassign [location_of $root_name] x1 y1
    set stages [expr {int(abs($x1 - $x0) / $sram_step)}]
    set load $root_name/A
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set x [expr {$x0 + ($x1 - $x0) * $stage / ($stages + 1.0)}]
        set repeater [inserted -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $load \
            -location [list $x $y0] -buffer_name ${name}_step$stage -net_name ${name}_step$stage]
        lappend trunk_cells $repeater
        set load [plain [$repeater getName]]/A
    }
    lappend far_branches [list $pins $root_name]
}

# Branch heads share one clkbuf_16 beside their gate. Ten heads on the cache gate's output
# loaded it with 0.11 pF, and the gate took 0.75 ns against 0.33 ns for the others.
foreach gate $gates {
    set gate_name [plain [$gate getName]]
    regexp {^u_gate_([a-z]+)} $gate_name -> region
    set heads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [regexp {^(sram|far)_} [plain [[$iterm getInst] getName]]]} {
            lappend heads [pin_of $iterm]
        }
    }
    if {[llength $heads] < 2} continue
    lappend trunk_cells [inserted -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $heads \
        -location [location_of $gate_name 8] -buffer_name branch_$region -net_name branch_$region]
}
detailed_placement
estimate_parasitics -placement

# Arrivals before padding: each gate's clock pin, and its tree behind it
set gate_low 1.3
set gate_high 1.5
foreach gate $gates {
    set name [plain [$gate getName]]
    set gate_sinks($name) [lindex [tree_of [[$gate findITerm GCLK] getNet]] 0]
    foreach entry $far_branches {
        foreach pin [lindex $entry 0] { set gate_sinks($name) [lsearch -all -inline -not -exact $gate_sinks($name) $pin] }
    }
    set unpadded($name) [arrival $name/CLK]
    set tree($name) [expr {[mean_arrival $gate_sinks($name)] - $unpadded($name)}]
    puts [format "flow: %s unpadded, clock pin %.3f ns, tree %.3f ns" $name $unpadded($name) $tree($name)]
}

# Every sink aims at one arrival: 2.95 ns as planned, or as late as the slowest gate and
# tree need, up to a ceiling that keeps the late insertion under its limit. Each gate then
# takes the arrival in its window that leaves its tree nearest the plan, so the trunk
# absorbs what the trees differ by; delay cells can only add. Routed and extracted, the
# latest sink came 0.35 to 0.4 ns after this stage's estimate, so the ceiling stands that
# far under the 3.5 ns limit.
set sink_target 2.95
set sink_ceiling 3.10
foreach gate $gates {
    set name [plain [$gate getName]]
    set sink_target [expr {max($sink_target, max($unpadded($name), $gate_low) + $tree($name))}]
}
set sink_target [expr {min($sink_target, $sink_ceiling)}]
puts [format "flow: sinks aimed at %.3f ns" $sink_target]

# Trunk: each gate clock pin at its own target in the gate window
foreach gate $gates {
    set name [plain [$gate getName]]
    regexp {^u_gate_([a-z]+)} $name -> region
    set offset [expr {[dict exists $region_clock_offset $region] ? [dict get $region_clock_offset $region] : 0.0}]
    set gate_target [expr {min(max($sink_target + $offset - $tree($name) - 0.05, $gate_low), $gate_high)}]
    set measure [list arrival $name/CLK]
    pad $measure [list before_pin $name/CLK trunk_$region] $gate_target
    # An unpadded branch trims by its buffer's size; below clkbuf_8 the edge at the end
    # of a 2 mm branch gets too slow. The target is a ceiling: routed, a branch came 0.1 to
    # 0.6 ns later than placed, and a clkbuf_8 that stood 0.1 ns over the target here put
    # the decoder gate at 1.9 to 2.2 ns, over the window.
    set driver [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    if {[string match *clkbuf_16 [[$driver getMaster] getName]]} {
        unset_dont_touch [get_cells [plain [$driver getName]]]
        nearest_master $driver {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8} $measure $gate_target \
            [expr {$gate_target + 0.02}]
    }
    puts [format "flow: %s clock pin at %.3f ns" $name [eval $measure]]
}

# Local trees: delay cells between each gate and its tree close what is left
foreach gate $gates {
    set name [plain [$gate getName]]
    regexp {^u_gate_([a-z]+)} $name -> region
    set offset [expr {[dict exists $region_clock_offset $region] ? [dict get $region_clock_offset $region] : 0.0}]
    set local_target [expr {$sink_target + $offset - [arrival $name/CLK]}]
    set reached [pad [list apply {{sinks gate} { expr {[mean_arrival $sinks] - [arrival $gate/CLK]} }} $gate_sinks($name) $name] \
        [list before_tree $name local_$region] $local_target]
    puts [format "flow: %s local tree %.3f ns over %d sinks" $name $reached [llength $gate_sinks($name)]]
}

# Ungated registers in the band of the gated ones
set index 0
foreach root $ungated_roots {
    set root_name [plain [$root getName]]
    unset_dont_touch [get_cells $root_name]
    set sinks [lindex [tree_of [[$root findITerm X] getNet]] 0]
    set reached [pad [list mean_arrival $sinks] [list before_pin $root_name/A trunk_ungated_$index] \
        $sink_target]
    incr index
    puts [format "flow: ungated registers of %s at %.3f ns over %d sinks" $root_name $reached [llength $sinks]]
}

# Far groups in the band too, with delay cells ahead of their roots
foreach entry $far_branches {
    lassign $entry pins root_name
    set reached [pad [list mean_arrival $pins] [list before_pin $root_name/A $root_name] $sink_target]
    puts [format "flow: far group %s at %.3f ns over %d registers" $root_name $reached [llength $pins]]
}

# TRC_CLK and HCLK trees at the same arrival. In shift every tree carries SCAN_CLK, and
# a short tree then gives hold misses into the others and skew at the port registers.
proc after_root {root name cell index} {
    set loads {}
    foreach iterm [[[[[ord::get_db_block] findInst $root] findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [pin_of $iterm] }
    }
    inserted -buffer_cell $cell -load_pins $loads -location [location_of $root 6] \
        -buffer_name ${name}_pad$index -net_name ${name}_pad$index
}
# Plain clock buffers only: delay cells scale differently from the trunk's buffers between
# corners, and left the HCLK registers 1 ns after the others at ff.
set trunk_delay_cells $delay_cells
set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
foreach {root clock region} {u_trc_clk_mux.u_cell TRC_CLK trc u_hclk_mux.u_cell HCLK hclk} {
    set sinks [lindex [tree_of [[[$block findInst $root] findITerm X] getNet]] 0]
    set reached [pad [list mean_arrival $sinks $clock] [list after_root $root root_$region] $sink_target]
    puts [format "flow: %s registers at %.3f ns over %d sinks" $clock $reached [llength $sinks]]
}
set delay_cells $trunk_delay_cells

# SRAM clock pins at the registers' arrival. The rows nearest a bank's pin can be some
# way off, so the chains are trimmed again once their cells are legal.
foreach pass {placed legal} {
    foreach entry $sram_branches {
        lassign $entry pin name drive
        set reached [pad [list arrival $pin] [list before_pin $drive $name] $sink_target $name]
        if {$pass eq "legal"} { puts [format "flow: %s at %.3f ns" $pin $reached] }
    }
    detailed_placement
    estimate_parasitics -placement
}
# The trunk's nets are held too: repair had put slew buffers on a trunk branch, which cost
# the formatter's gate 0.85 ns on the routed layout
foreach cell $trunk_cells {
    set_dont_touch [get_cells [plain [$cell getName]]]
    set output [$cell getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { set_dont_touch [get_nets [plain [[$output getNet] getName]]] }
}

detailed_placement
estimate_parasitics -placement
report_cts
report_clock_latency -clock CORE_CLK
report_clock_skew -clock CORE_CLK

# Port budgets now follow the built tree, so the constraints are read again
source [file join [file dirname [info script]] mode_func.tcl]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

source [file join [file dirname [info script]] mode_shift.tcl]
estimate_parasitics -placement

# SCAN_CLK reaches the three clock muxes over a net that the functional mode buffers as
# data, and the HCLK mux at the east end once got it 3 ns after the CORE_CLK mux, which
# broke the shift mode's port skew. Each mux's scan input is made to lag its functional
# input by the same time, with delay cells on the earlier ones, so that the trees behind
# the muxes keep in shift the alignment they have in func; the TRC_CLK mux's functional
# input comes about 0.7 ns after the CORE_CLK mux's, from its pin 2.1 mm away. The whole
# net is then held.
proc scan_arrival {pin} {
    with_output_to_variable text { report_arrival -scene shift_ss -digits 4 [get_pins $pin] }
    if {![regexp {\(SCAN_CLK \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising SCAN_CLK arrival at $pin"
    }
    expr {($early + $late) / 2}
}
proc scan_pad {mux cell index} {
    inserted -buffer_cell $cell -load_pins $mux/A1 -location [location_of $mux] \
        -buffer_name scan_pad_[string map {. _} $mux]_$index -net_name scan_pad_[string map {. _} $mux]_$index
}
set muxes {u_core_clk_mux.u_cell u_trc_clk_mux.u_cell u_hclk_mux.u_cell}
unset_dont_touch [get_cells $muxes]
foreach {mux clock} {u_core_clk_mux.u_cell CORE_CLK u_trc_clk_mux.u_cell TRC_CLK u_hclk_mux.u_cell HCLK} {
    set functional($mux) [arrival $mux/A0 $clock]
}
set latest -1e9
foreach mux $muxes { set latest [expr {max($latest, [scan_arrival $mux/A1] - $functional($mux))}] }
foreach mux $muxes {
    set target [expr {$latest + $functional($mux)}]
    set reached [pad [list scan_arrival $mux/A1] [list scan_pad $mux] $target]
    puts [format "flow: SCAN_CLK at %s %.3f ns for %.3f ns, its functional clock at %.3f ns" \
        $mux $reached $target $functional($mux)]
}
set_dont_touch [get_cells $muxes]
set scan_cells {}
set pending [list [[[$block findBTerm scan_clk] getNet] getName]]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set_dont_touch [get_nets $name]
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__mux2_4" && [$iterm getMTerm] ne "" && [[$iterm getMTerm] getName] eq "A1"} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set_dont_touch [get_cells [plain [$inst getName]]]
        lappend pending [[$output getNet] getName]
    }
}
detailed_placement
estimate_parasitics -placement

set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts "flow: clock tree built, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

report_design_area

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
