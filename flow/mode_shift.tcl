# The shift mode beside func, for hold repair: every scene is then timed at once, so a
# hold buffer for shift never costs func its setup slack. The shift scenes exist before
# the constraints are read, since the port budgets count from the built tree's mean
# arrival. Setup repair runs before this with func alone: with both modes it was taken
# back for the hold slack that upsized flops cost on the scan paths.

set_mode shift
define_scene shift_ss -mode shift -liberty [list $::env(SLOW_LIB) $::env(SRAM_LIB)]
define_scene shift_ff -mode shift -liberty [list $::env(FAST_LIB) $::env(SRAM_LIB)]
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func
