# Wire demand along the spine of a placed layout and across the pocket's mouth:
# CHECK_DB=place.odb [CUT_STEP=100] [CONGESTION=congestion.rpt], run by the layout tool.
# Exits 1 where a cut or the mouth needs more tracks than it holds.

source $::env(FLOW_SETTINGS)
read_views
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 100.0}]
proc plain {name} { string map {\\ {}} $name }

# Spine: between the bank rows, as far east as the banks reach
set spine_y0 -1e12
set spine_y1 1e12
set spine_x0 1e12
set spine_x1 -1e12
foreach inst [$block getInsts] {
    if {![regexp {^u_image_cache\.g_bank\[([0-7])\]} [plain [$inst getName]] -> bank]} continue
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$bank < 4} {
        set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    } else {
        set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    }
    set spine_x0 [expr {min($spine_x0, [$box xMin])}]
    set spine_x1 [expr {max($spine_x1, [$box xMax])}]
}
set height [expr {($spine_y1 - $spine_y0) / double($dbu)}]

# Pocket: east of the banks and south of the record buffer. It opens to the spine only
# through the gap between bank 7 and the record buffer, across which its nets run on the
# vertical layers.
set record [$block findInst u_formatter.u_record_ram.u_sram]
set pocket_y1 [[$record getBBox] yMin]
set mouth [expr {([[$record getBBox] xMin] - $spine_x1) / double($dbu)}]
set mouth_tracks [expr {int($mouth / 0.46 * $met2_usable + $mouth / 0.92)}]

# Horizontal tracks in the spine's height. met1 also carries the rails and the cells' own
# wires, and the global router counts little more than half of it.
set met3_tracks [expr {int($height / 0.68)}]
set met1_tracks [expr {int($height / 0.34 * $met1_usable)}]
set capacity [expr {$met3_tracks + $met1_tracks}]
puts [format "cuts: spine %.2f um high from x %.2f to %.2f um, %d met3 and %d usable met1 tracks" \
    $height [expr {$spine_x0 / double($dbu)}] [expr {$spine_x1 / double($dbu)}] $met3_tracks $met1_tracks]

# Units of the unnamed logic: each cell takes the unit that most of its named or already
# labelled neighbours have, over nets of low fanout, a round at a time
set unit [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z_]+)\.} [plain [$inst getName]] -> prefix]} { dict set unit $inst $prefix }
}
for {set round 0} {$round < 4} {incr round} {
    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $unit $inst]} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} continue
            foreach other [$net getITerms] {
                if {[dict exists $unit [$other getInst]]} { dict incr votes [dict get $unit [$other getInst]] }
            }
        }
        if {[dict size $votes]} { lappend found $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0] }
    }
    foreach {inst prefix} $found { dict set unit $inst $prefix }
}

# A net is named by its driver: a register's signal, an SRAM's data, or the unit of the
# logic that drives it
proc group_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "ports" }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        regsub {\.u_sram$} $name {} name
        return "$name [regsub {[0-9]*$} [[$driver getMTerm] getName] {}]"
    }
    if {[regexp {^(u_[a-z_]+(\.[a-z_]+)+)} $name -> signal]} { return $signal }
    if {[dict exists $::unit $inst]} { return "[dict get $::unit $inst] logic" }
    return "other logic"
}

# Each signal net's span in x, from its pins, and the nets that join the pocket to the rest
set spans {}
set mouth_groups [dict create]
set mouth_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set west 1e12
    set east -1e12
    set inside 0
    set outside 0
    foreach iterm [$net getITerms] {
        set box [expr {[[$iterm getInst] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set west [expr {min($west, $x)}]
        set east [expr {max($east, $x)}]
        if {$x > $spine_x1 && $y < $pocket_y1} { set inside 1 } elseif {$x < $spine_x1} { set outside 1 }
    }
    if {$inside && $outside} {
        incr mouth_nets
        dict incr mouth_groups [group_of $net]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set west [expr {min($west, $x)}]
            set east [expr {max($east, $x)}]
        }
    }
    if {$east > $west} { lappend spans [list $west $east [group_of $net]] }
}

# Global-route overflow by stretch of the spine, where a congestion report is given
# (CONGESTION=congestion.rpt): overflowing gcell edges, and horizontal tracks short, in
# the step that each cut stands at the middle of
set overflow [dict create]
if {[info exists ::env(CONGESTION)]} {
    set channel [open $::env(CONGESTION)]
    set kind ""
    while {[gets $channel line] >= 0} {
        regexp {violation type: (Horizontal|Vertical)} $line -> kind
        regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity_here usage
        if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
            set index [expr {int(floor($x / $step + 0.5))}]
            dict incr overflow $index,$kind,edges
            dict incr overflow $index,$kind,short [expr {max(0, $usage - $capacity_here)}]
        }
    }
    close $channel
}
proc overflow_at {index} {
    set text {}
    foreach kind {Horizontal Vertical} {
        set edges [expr {[dict exists $::overflow $index,$kind,edges] ? [dict get $::overflow $index,$kind,edges] : 0}]
        lappend text [format "%d %s edges" $edges [string tolower $kind]]
    }
    set short [expr {[dict exists $::overflow $index,Horizontal,short] ? [dict get $::overflow $index,Horizontal,short] : 0}]
    format "%s, %d horizontal tracks short" [join $text ", "] $short
}

# Nets across each cut, and the signal groups that bring the most
set worst 0
set over 0
for {set cut [expr {$step * ceil($spine_x0 / double($dbu) / $step)}]} {$cut * $dbu < $spine_x1} {set cut [expr {$cut + $step}]} {
    set x [expr {round($cut * $dbu)}]
    set count 0
    set groups [dict create]
    foreach span $spans {
        lassign $span west east group
        if {$west < $x && $east > $x} {
            incr count
            dict incr groups $group
        }
    }
    set top [lrange [lsort -integer -decreasing -stride 2 -index 1 $groups] 0 11]
    set share [expr {100.0 * $count / $capacity}]
    puts [format "cuts: x %6.0f um  %5d nets  %5.1f%%  %s" $cut $count $share \
        [join [lmap {group number} $top {format "%s %d" $group $number}] ", "]]
    if {[dict size $overflow]} { puts "cuts:              overflow [overflow_at [expr {int(round($cut / $step))}]]" }
    if {$count > $worst} { set worst $count; set worst_x $cut }
    if {$count > $capacity} { incr over }
}
puts [format "cuts: most %d nets at x %.0f um, %.1f%% of %d tracks" $worst $worst_x [expr {100.0 * $worst / $capacity}] $capacity]
set top [lrange [lsort -integer -decreasing -stride 2 -index 1 $mouth_groups] 0 11]
puts [format "cuts: pocket mouth %.2f um wide, %d nets across it, %.1f%% of %d vertical tracks  %s" $mouth $mouth_nets \
    [expr {100.0 * $mouth_nets / $mouth_tracks}] $mouth_tracks [join [lmap {group number} $top {format "%s %d" $group $number}] ", "]]
if {$mouth_nets > $mouth_tracks} { incr over }
if {$over} {
    puts "cuts: FAIL, $over cuts need more tracks than they hold"
    exit 1
}
puts "cuts: PASS"
