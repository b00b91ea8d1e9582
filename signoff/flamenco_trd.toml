# Sign-off of the one flat level, flamenco_trd
include = "signoff/flamenco_trd.limits.toml"
design = "design.json"
patience = 3.0

[files]
synth = "build/synth/flamenco_trd.synth.v"
def = "build/final/flamenco_trd.def"
gds = "build/final/flamenco_trd.gds"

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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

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

# Resets: asynchronous assertion, synchronized release. In shift the synchronizers' outputs
# are forced released by test_mode.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "trc_rst_n", "hresetn"]
modes = ["func"]
reason = "asserted asynchronously, released through reset synchronizers"

# Crossings of the RTL
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_write_pointer.code*", "u_ingest.free_code*", "u_ingest.read_open_q"]
reason = "ingest FIFO Gray pointers, one bit changes a step; read side released, to TRC_CLK"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_request_q", "u_config.config_ack_q", "u_config.status_request_q", "u_config.status_ack_q"]
reason = "toggle request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.words*"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_*", "u_config.status_held_q*"]
reason = "held registers, taken only after the synchronized request"

# In shift every reset synchronizer's output is forced released by test_mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "trc_rst_n", "hresetn"]
modes = ["shift"]
reason = "held released by the tester in shift; the synchronizers' outputs are forced by test_mode"
