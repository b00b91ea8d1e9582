# flamenco_trd, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name CORE_CLK -period 13.333 [get_ports core_clk]
create_clock -name TRC_CLK -period 14.99 [get_ports trc_clk]
create_clock -name HCLK -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# test_mode low: the three clock muxes pass the functional clocks, and the reset
# synchronizers' outputs follow their flops.
set_case_analysis 0 [get_ports test_mode]
# scan_en low: every scan flop captures its functional input, and the regional gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs reach only scan data pins, which scan_en deselects here, so they are held
# like the controls. The chains are timed in the shift mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit for every net, the SRAM address and mask pins included. Their own Liberty
# limit of 0.04 ns is below what any cell drives, so the layout reads a copy of the SRAM
# view without it, and these pins are held to this limit instead.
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
set trc_edge [at_mean_arrival TRC_CLK]
set core_edge [at_mean_arrival CORE_CLK]
set hclk_edge [at_mean_arrival HCLK]

# West: trace input on TRC_CLK
set trace_in [get_ports {trace_data[*] trace_valid}]
set_input_delay {*}$trc_edge -max 6.7 $trace_in
set_input_delay {*}$trc_edge -min 0.0 $trace_in
set_output_delay {*}$trc_edge -max 6.7 [get_ports trace_ready]
set_output_delay {*}$trc_edge -min 0.0 [get_ports trace_ready]

# North: image fill and miss request on CORE_CLK
set north_in [get_ports {fill_data[*] fill_valid miss_ready}]
set north_out [get_ports {fill_ready miss_valid miss_line[*]}]
set_input_delay {*}$core_edge -max 5.3 $north_in
set_input_delay {*}$core_edge -min 0.0 $north_in
set_output_delay {*}$core_edge -max 5.3 $north_out
set_output_delay {*}$core_edge -min 0.0 $north_out

# East: records on CORE_CLK
set_input_delay {*}$core_edge -max 6.7 [get_ports rec_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rec_ready]
set east_out [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$core_edge -max 6.7 $east_out
set_output_delay {*}$core_edge -min 0.0 $east_out

# South: AHB-Lite on HCLK. The fabric releases hresetn on an HCLK edge, so it has the
# AHB budget and its recovery and removal are timed at the slave.
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_edge -max 10.0 $ahb_in
set_input_delay {*}$hclk_edge -min 0.0 $ahb_in
set_output_delay {*}$hclk_edge -max 10.0 $ahb_out
set_output_delay {*}$hclk_edge -min 0.0 $ahb_out

# Crossings
# Each crossing is bounded by one period of its destination clock, counted without clock
# latency, and has no hold check, because the receiving flop may take either value.

# Synchronizers, found by their first stages and split by the clock that they sample on.
# They take the ingest FIFO's Gray pointers, the configuration request and acknowledge, the
# status request and the reset release flags. A clock that no synchronizer samples on is
# passed over.
foreach {clock period} {CORE_CLK 13.333 TRC_CLK 14.99 HCLK 20.0} {
    set sampled {}
    foreach pin [all_registers -clock $clock -data_pins] { dict set sampled [get_full_name $pin] 1 }
    set first_stages {}
    foreach pin [get_pins -quiet *stage1_q*/D] {
        if {[dict exists $sampled [get_full_name $pin]]} { lappend first_stages $pin }
    }
    if {[llength $first_stages] == 0} continue
    set first_stages_of($clock) $first_stages
    # Crossing into a synchronizer: one period of the sampling clock
    set_max_delay $period -ignore_clock_latency -to $first_stages
    # Crossing into a synchronizer: the first stage may take either value
    set_false_path -hold -to $first_stages
}

# The read pointer's Gray code comes from CORE_CLK, which is faster than TRC_CLK. Bounded
# by the TRC_CLK period, two steps of the pointer could overlap at the first stage, so the
# bound is the shorter source period.
set_max_delay 13.333 -ignore_clock_latency -from [all_registers -clock CORE_CLK] \
    -to $first_stages_of(TRC_CLK)

# Words that stand still while a synchronized pointer or request qualifies them. These
# bounds also cover the pointer and request paths above, with the same values.
set trc_regs [all_registers -clock TRC_CLK]
set hclk_regs [all_registers -clock HCLK]
set core_regs [all_registers -clock CORE_CLK]
set core_data [all_registers -clock CORE_CLK -data_pins]
set hclk_data [all_registers -clock HCLK -data_pins]
# Ingest FIFO entries, read only below the synchronized write pointer
set_max_delay 13.333 -ignore_clock_latency -from $trc_regs -to $core_data
# Ingest FIFO entries: no hold across the crossing
set_false_path -hold -from $trc_regs -to $core_data
# Configuration registers, held while the synchronized request is taken
set_max_delay 13.333 -ignore_clock_latency -from $hclk_regs -to $core_data
# Configuration registers: no hold across the crossing
set_false_path -hold -from $hclk_regs -to $core_data
# Status registers, held while the synchronized status request is taken
set_max_delay 20.0 -ignore_clock_latency -from $core_regs -to $hclk_data
# Status registers: no hold across the crossing
set_false_path -hold -from $core_regs -to $hclk_data

# Resets
# core_rst_n and trc_rst_n are asserted asynchronously and released through reset
# synchronizers, and both reach the two sides of the ingest FIFO.
foreach port {core_rst_n trc_rst_n} {
    # Asynchronous reset into the CORE_CLK synchronizers: one CORE_CLK period
    set_max_delay 13.333 -ignore_clock_latency -from [get_ports $port] -to [get_clocks CORE_CLK]
    # Asynchronous reset into the TRC_CLK synchronizers: one TRC_CLK period
    set_max_delay 14.99 -ignore_clock_latency -from [get_ports $port] -to [get_clocks TRC_CLK]
    # Asynchronous reset: no hold, since assertion is asynchronous and release is synchronized
    set_false_path -hold -from [get_ports $port]
}
# The copy of hresetn that clears the CORE_CLK side of the configuration handshake passes a
# two-flop synchronizer there. The AHB slave's own use of hresetn is timed on HCLK above.
# The bound counts hresetn's AHB input delay of 10 ns, so it is that delay plus one CORE_CLK
# period, which leaves the wire to the synchronizer the period that the other resets get.
set_max_delay 23.333 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks CORE_CLK]
# hresetn into the CORE_CLK synchronizer: no hold
set_false_path -hold -from [get_ports hresetn] -to [get_clocks CORE_CLK]
