# flamenco_trd, scan shift mode

source /opt/signoff/sdc.tcl

# Clock
# In shift every flop runs on SCAN_CLK through the three clock muxes.
create_clock -name SCAN_CLK -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# test_mode high: the clock muxes pass scan_clk, and every reset synchronizer's output and
# the AHB slave's reset are held released.
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every scan flop takes its scan input, and the regional gates are open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset released during shift, so that shifting never clears a flop.
set_case_analysis 1 [get_ports {core_rst_n trc_rst_n hresetn}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit for every net, the SRAM address and mask pins included, as in the functional
# mode. Their own Liberty limit of 0.04 ns is below what any cell drives.
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they get 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port budgets count from the mean clock arrival at the registers
set scan_edge [at_mean_arrival SCAN_CLK]

# South: scan chains. The tester and the chip's scan routing get 16 ns on each side of the
# 40 ns period, which leaves 8 ns for the path inside the block after the clock tree.
set_input_delay {*}$scan_edge -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {scan_out[*]}]

# Functional ports. The tester holds the inputs and ignores the outputs, but the outputs
# still switch with the shifting flops and the inputs still reach data pins, so they get
# the scan ports' budget and no path is left open.
set functional_in [get_ports {trace_data[*] trace_valid fill_data[*] fill_valid miss_ready rec_ready
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_out [get_ports {trace_ready fill_ready miss_valid miss_line[*] rec_data[*] rec_valid
    ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$scan_edge -max 16.0 $functional_in
set_input_delay {*}$scan_edge -min 0.0 $functional_in
set_output_delay {*}$scan_edge -max 16.0 $functional_out
set_output_delay {*}$scan_edge -min 0.0 $functional_out
