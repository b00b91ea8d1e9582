# Flamenco-TRD: the specification's limits for the one flat level.
kind = "block"
kit = "sky130hd"

# Planned size 36,000 cells; the ceiling is twice that.
cells = 72000

[limits]
ir_drop_pct = 3

# Functional clocks, held in the functional mode only.
[[timing.clock]]
name = "CORE_CLK"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "TRC_CLK"
modes = ["func"]
period_ns = 14.99
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "HCLK"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# Scan shift clock.
[[timing.clock]]
name = "SCAN_CLK"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# West: trace input on TRC_CLK.
[[timing.port]]
name = "trace_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# North: image fill and miss request on CORE_CLK.
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# East: record output on CORE_CLK, to a block across the die.
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# South: AHB-Lite configuration on HCLK.
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Every SRAM at the image bank's 4 mW; the record buffer's 2 mW cannot be told apart by macro type.
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0 }

# One execute packet per core cycle on image hits.
[[goal]]
figure = "bench_decode_rate"
min = 1.0

# A discontinuity packet's record leaves within 20 core cycles of the ingest FIFO.
[[goal]]
figure = "bench_discontinuity_latency_cycles"
max = 20

# The outline at 48% starting utilization: the RTL frozen at 7e9809f has about 480,000 um2 of
# scan cells, which with nine macros of 683.1 x 416.54 um gives a core of about 3.56 mm2 and a
# die of about 3.68 mm2 with its margins. The ceiling leaves room for about 19,000 um2 of cells
# that the decoder's bank slices may add at the same 48%.
[[goal]]
figure = "die_area_um2"
max = 3720000
