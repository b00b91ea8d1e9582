# Hand-off views of the final layout, one corner a session: timing model and SPEF of that
# corner, and with the slow corner the abstract LEF. Several corners loaded at once would
# give every timing model the slow clock-to-output.

source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_ANTENNA_LEF)
set corner $::env(VIEW_CORNER)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(IN_DB)

set views $::env(VIEW_DIR)
set design $::env(DESIGN)
set ::clock_tree_built 1

# Parasitics of this corner
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $views/$design.$corner.spef
read_spef $views/$design.$corner.spef

# Timing model from the functional constraints without their driving cells, which would
# otherwise be counted into every arc of the model
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib

if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
