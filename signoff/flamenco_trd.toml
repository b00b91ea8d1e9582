# Sign-off of the one flat level, flamenco_trd
include = "signoff/flamenco_trd.limits.toml"
design = "design.json"
patience = 3.0

# The build folder; a trial layout elsewhere is judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/flamenco_trd.synth.v"
def = "$build/final/flamenco_trd.def"
gds = "$build/final/flamenco_trd.gds"

[[mode]]
name = "func"
sdc = ["constraints/flamenco_trd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flamenco_trd.shift.sdc"]

# Every port is driven by a four-times buffer and loads 10 fF; the limits give the budgets
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# hresetn is released on an HCLK edge by the fabric, and is timed like the AHB inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

# In shift every port runs on SCAN_CLK with the scan budget of 16 ns a side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# The kit's LEF gives the SRAM inputs no gate area, so the antenna check would not see the
# nets into the banks; the layout's run-time copy adds 0.06 um2 to every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"

# The SRAMs' address and mask inputs carry a 0.04 ns slew limit in their typical view that no
# cell drives; the layout reads a copy without it, and these pins are held to the SDC's limit.
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the typical view sets 0.04 ns on address and mask pins, which no sky130_fd_sc_hd driver meets"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are put in by the layout flow after synthesis"

# Resets. In shift every synchronizer's output is held released by test_mode, and shift mode
# has no crossing of its own.
# core_rst_n clears the whole core side at once, so nothing in CORE_CLK that runs on sees its
# assertion. HCLK sees the core only through the handshake synchronizers and the held status.
# The held status takes the cleared counters on the first CORE_CLK edge after the assertion,
# and a copy that HCLK takes on that edge can be torn, until the next copy replaces it.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously on the whole core side and both FIFO sides at once; HCLK sees it through the handshakes, and one status copy can be torn; released through reset synchronizers"

# trc_rst_n clears the FIFO's write side at once, and on the read side only the release flag
# and the free pointer, which go to the write side's synchronizers and are held by its reset.
# The parser, the lookahead and the write pointer's synchronizer are cleared by the restart
# request on the CORE_CLK edge that drops the tracking, so the tracking and the regional gate
# enables see the assertion on an edge.
[[crossing]]
scheme = "reset"
from = ["trc_rst_n"]
modes = ["func"]
reason = "asserted asynchronously on the write side and on read-side flops that only the write side sees; the tracking side is cleared on the restart edge; released through reset synchronizers"

# The copy of hresetn that clears the CORE_CLK side of the configuration and status
# handshakes, in assertion as well as release
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_config.u_hreset_sync.*"]
modes = ["func"]
reason = "hresetn passes a two-flop synchronizer, whose copy clears the CORE_CLK side of the handshakes on an edge"

# The AHB slave itself takes hresetn directly: the fabric releases it on an HCLK edge, and
# its release is timed as an HCLK input with recovery and removal checks. A synchronizer
# there would lose a transfer whose address phase falls on the first edge after reset. The
# assertion clears only HCLK flops. The core side takes the held configuration when it sees
# the synchronized request, so an assertion in the CORE_CLK cycle that takes a transfer can
# change held bits while they are taken.
[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "asserted asynchronously on HCLK flops only; AHB-Lite releases hresetn on an HCLK edge, and recovery and removal are timed at the slave; an assertion as the core takes a transfer can change held bits"

# Ingest FIFO pointers, Gray coded so that one bit changes a step, and the read side's
# release flag
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_write_pointer.code*", "u_ingest.u_free_pointer.code*", "u_ingest.read_open_q"]
reason = "Gray pointers of the ingest FIFO, and the read side's release flag to TRC_CLK"

# Toggle request and acknowledge of the configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_request_q", "u_config.config_ack_q", "u_config.status_request_q", "u_config.status_ack_q"]
reason = "toggle request and acknowledge of the configuration and status handshakes"

# FIFO words, read only below the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_ingest.words*"]
reason = "FIFO words are read only below the synchronized write pointer"

# Held registers, taken only after the synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_config.held_*", "u_config.status_held_q*"]
reason = "held registers, taken only after the synchronized request"

# Zero-wait AHB-Lite slave with OKAY on every transfer
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave never inserts a wait state and never answers ERROR"

# Write data above the defined register bits, and the transfer type's low bit
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the registers use write data bits 2 to 0 only, and sequential and nonsequential transfers are handled alike"
