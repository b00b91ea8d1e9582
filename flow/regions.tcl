# Placement regions: the pocket beside the record buffer, the ingest at the west end of
# the spine, and each bank's slice of the decoder in the spine beside its bank

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc plain_name {object} { string map {\\ {}} [$object getName] }

# Bank rows, spine and record buffer
set core [$block getCoreArea]
set spine_y0 [$core yMin]
set spine_y1 [$core yMax]
set east_end [$core xMin]
set bank_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[regexp {^u_image_cache\.g_bank\[([0-7])\]} $name -> bank]} {
        dict set bank_boxes $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$bank < 4} {
            set spine_y1 [expr {min($spine_y1, [$box yMin] - round($bank_halo_spine * $dbu))}]
        } else {
            set spine_y0 [expr {max($spine_y0, [$box yMax] + round($bank_halo_spine * $dbu))}]
        }
        set east_end [expr {max($east_end, [$box xMax])}]
    } elseif {$name eq "u_formatter.u_record_ram.u_sram"} {
        set record_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Registers by name
proc region_by_name {name} {
    foreach {pattern bank} $::slice_patterns {
        if {[regexp $pattern $name -> number]} { return slice[expr $bank] }
    }
    foreach {region patterns} [list pocket $::pocket_patterns ingest $::ingest_patterns] {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} { return $region }
        }
    }
    return ""
}
# Every named register is labelled: with its region, or else with its unit, so that the
# units outside the regions hold their own logic against them
set label [dict create]
set named 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set name [plain_name $inst]
    set region [region_by_name $name]
    if {$region ne ""} {
        dict set label $inst $region
        incr named
    } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        dict set label $inst unit:$unit
    }
}

# The logic takes the label of more than half of its labelled neighbours, over nets of
# low fanout, a round at a time. High-fanout nets (selects, enables) would pull whole
# units in.
for {set round 0} {$round < $region_rounds} {incr round} {
    set joined {}
    foreach inst [$block getInsts] {
        if {[dict exists $label $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set votes [dict create]
        set total 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $region_fanout} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $label $neighbour]} {
                    dict incr votes [dict get $label $neighbour]
                    incr total
                }
            }
        }
        dict for {name count} $votes {
            if {2 * $count > $total} { lappend joined $inst $name }
        }
    }
    foreach {inst name} $joined { dict set label $inst $name }
}
dict for {inst name} $label {
    if {[string match unit:* $name]} { dict unset label $inst }
}

# Cell area of each region
set area [dict create]
dict for {inst region} $label {
    set master [$inst getMaster]
    dict set area $region [expr {([dict exists $area $region] ? [dict get $area $region] : 0) + \
        [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    dict lappend members $region $inst
}

# Boxes. A slice takes the rows beside its bank, as deep as its cells need at
# region_density; the ingest takes the west end of the spine as far as it needs; the
# pocket is the core south of the record buffer's gap and east of the bank rows.
set row_dbu [expr {round($row_height * $dbu)}]
proc snap_rows {y} { expr {$::row_dbu * round(double($y - [$::core yMin]) / $::row_dbu) + [$::core yMin]} }
set boxes [dict create]
for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $area slice$bank]} continue
    lassign [dict get $bank_boxes $bank] x0 y0 x1 y1
    set depth [expr {round([dict get $area slice$bank] / $region_density / (($x1 - $x0) / double($dbu)) * $dbu)}]
    set depth [expr {max($depth, round($slice_least * $dbu))}]
    if {$bank < 4} {
        dict set boxes slice$bank [list $x0 [snap_rows [expr {$spine_y1 - $depth}]] $x1 $spine_y1]
    } else {
        dict set boxes slice$bank [list $x0 $spine_y0 $x1 [snap_rows [expr {$spine_y0 + $depth}]]]
    }
}
if {[dict exists $area ingest]} {
    set reach [expr {round([dict get $area ingest] / $region_density / (($spine_y1 - $spine_y0) / double($dbu)) * $dbu)}]
    dict set boxes ingest [list [$core xMin] $spine_y0 [expr {[$core xMin] + $reach}] $spine_y1]
}
if {[dict exists $area pocket]} {
    lassign $record_box rx0 ry0 rx1 ry1
    dict set boxes pocket [list [expr {$east_end + round($bank_halo_channel * $dbu)}] [$core yMin] [$core xMax] \
        [snap_rows [expr {$ry0 - round($record_gap * $dbu)}]]]
}

# Regions, each with its group of cells
dict for {region box} $boxes {
    set db_region [odb::dbRegion_create $block $region]
    odb::dbBox_create $db_region {*}$box
    set group [odb::dbGroup_create $db_region $region]
    foreach inst [dict get $members $region] { $group addInst $inst }
    lassign $box x0 y0 x1 y1
    set box_area [expr {($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}]
    puts [format "flow: region %s, %d cells, %.0f um2 in %.0f x %.0f um at %.2f %.2f, %.0f%% full" \
        $region [llength [dict get $members $region]] [dict get $area $region] \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {100 * [dict get $area $region] / $box_area}]]
}
puts "flow: $named registers named into regions, [expr {[dict size $label] - $named}] cells joined them by their nets"
