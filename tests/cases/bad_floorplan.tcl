# A placed layout with three known floorplan faults, for the floorplan check to refuse:
# a south bank turned to R0, a record pin on the west edge, and a scan chain cut open.

source $::env(FLOW_SETTINGS)
read_views
read_db $::env(IN_DB)
set block [ord::get_db_block]

set bank [$block findInst {u_image_cache.g_bank[5].u_bank.u_sram}]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

set pin [lindex [[$block findBTerm {rec_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 600000 $width [expr {600000 + $height}]

foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}

write_db $::env(CASE_DIR)/bad_floorplan.odb
