# Finish: fillers, supplies, and the final DEF and netlist for the GDS merge and sign-off

source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(IN_DB)

# Plain fill cells only: decap cells set in after routing can break spacing to the wires
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

set final $::env(FINAL_DIR)
file mkdir $final
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $final/$::env(DESIGN).v
