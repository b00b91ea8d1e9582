# Scan chains, stitched by location after global placement. Each chain holds the flops of
# one clock domain and edge, at most scan_chain_limit long. A synchronizer's first stage is
# always followed by the flop that it feeds, so no chain ends on it. scan_out is gated by
# test_mode, so that it holds still in the functional mode.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock roots: the three clock muxes
set roots [dict create u_core_clk_mux.u_cell CORE_CLK u_trc_clk_mux.u_cell TRC_CLK u_hclk_mux.u_cell HCLK]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock domain of a flop: follow its clock pin back through buffers, inverters and
# clock gates to a clock mux
proc domain_of {flop} {
    set pin [$flop findITerm CLK]
    if {$pin eq "NULL"} { set pin [$flop findITerm CLK_N] }
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $::roots $name]} { return [dict get $::roots $name] }
        set master [$inst getMaster]
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} { set pin [$inst findITerm A] }
        if {$pin eq "NULL"} { return "" }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by domain and edge. A synchronizer's first stage and its second stage travel
# as one unit at the first stage's place.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm SCD] eq "NULL"} continue
    set domain [domain_of $inst]
    if {$domain eq ""} { error "[$inst getName]: no clock mux found behind its clock pin" }
    set edge [expr {[$inst findITerm CLK_N] eq "NULL" ? "rise" : "fall"}]
    dict set flops $inst [list $domain $edge]
}
set second {}
foreach inst [dict keys $flops] {
    if {![string match $first_stage_pattern [string map {\\ {}} [$inst getName]]]} continue
    set next ""
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
        foreach iterm [$q getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [$iterm getInst]]} { set next [$iterm getInst] }
        }
    }
    if {$next eq ""} { error "[$inst getName]: a synchronizer's first stage that feeds no flop" }
    if {[dict get $flops $next] ne [dict get $flops $inst]} { error "[$inst getName] and [$next getName] lie in different domains" }
    dict set second $inst $next
}
set units {}
foreach inst [dict keys $flops] {
    if {$inst in [dict values $second]} continue
    set members [expr {[dict exists $second $inst] ? [list $inst [dict get $second $inst]] : [list $inst]}]
    dict lappend units [dict get $flops $inst] [concat [centre $inst] [list $members]]
}

# Chains for each domain: enough to stay within the limit, and the rest of the scan ports
# to the domains with the longest chains
set counts {}
set chains_of {}
dict for {domain members} $units {
    set count 0
    foreach unit $members { incr count [llength [lindex $unit 2]] }
    dict set counts $domain $count
    dict set chains_of $domain [expr {int(ceil($count / double($scan_chain_limit)))}]
}
set used [tcl::mathop::+ {*}[dict values $chains_of]]
if {$used > $scan_chains} { error "[tcl::mathop::+ {*}[dict values $counts]] flops need $used chains, and there are $scan_chains scan ports" }
while {$used < $scan_chains} {
    set longest ""
    dict for {domain count} $counts {
        set length [expr {$count / double([dict get $chains_of $domain])}]
        if {$longest eq "" || $length > $best} { set longest $domain; set best $length }
    }
    dict incr chains_of $longest
    incr used
}

# Order: each domain's units west to east, cut into bands of equal count, one band a chain.
# Inside a band the chain runs in strips of ten rows, turning at each strip's end.
set strip [expr {round(10 * 2.72 * $dbu)}]
set chains {}
foreach domain [lsort [dict keys $units]] {
    set sorted [lsort -integer -index 0 [dict get $units $domain]]
    set total [llength $sorted]
    set bands [dict get $chains_of $domain]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $total / $bands}]
        set last [expr {($band + 1) * $total / $bands - 1}]
        set keyed {}
        foreach unit [lrange $sorted $first $last] {
            lassign $unit x y
            set row [expr {$y / $strip}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
        }
        set order {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order {*}[lindex $entry 2 2]
        }
        lappend chains [list $domain $order]
    }
}

# Stitch: scan_in[k] to the first flop, each Q to the next scan data pin, and the last Q
# through an AND with test_mode to scan_out[k]
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster $scan_out_gate]
set index 0
foreach chain $chains {
    lassign $chain domain order
    lassign $domain clock edge
    set length [llength $order]
    if {$length > $scan_chain_limit} { error "chain $index of $clock holds $length flops" }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan_in\[$index\] or scan_out\[$index\] port" }

    set from [$scan_in getNet]
    foreach flop $order {
        set pin [$flop findITerm SCD]
        $pin disconnect
        $pin connect $from
        set from [[$flop findITerm Q] getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "scan_q_[$flop getId]"]
            [$flop findITerm Q] connect $from
        }
    }

    # The RTL ties scan_out low; its tie cell goes
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        $iterm disconnect
        set used_pins 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr used_pins }
        }
        if {$used_pins == 0} { odb::dbInst_destroy $tie }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $from
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $out_net
    set pin_box [$scan_out getBBox]
    $gate setLocation [expr {[$pin_box xMin]}] [expr {[[$block getCoreArea] yMin] + 2 * $strip}]
    $gate setPlacementStatus PLACED

    puts "flow: scan chain $index: $clock $edge, $length flops"
    incr index
}
