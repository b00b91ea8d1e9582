# Scan flops: every flop becomes its scan twin under the same name, with its scan enable
# on scan_en. The scan data pins stay open until the chains are stitched after placement.

source $::env(FLOW_SETTINGS)
read_views
read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} { error "the design has no scan_en port" }
set scan_enable [$scan_enable getNet]

set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin $db [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {$status ne "NONE"} { $scan_flop setPlacementStatus $status }
    incr swapped
}
puts "flow: $swapped flops replaced by their scan twins"

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
