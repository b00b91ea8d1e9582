# Testbench: build in Verilator and run every entry of BENCH_RUNS
BENCH_BUILD ?= build/bench
BENCH_TOP := flamenco_trd_tb
BENCH_PERIOD := 13.333
BENCH_RUNS := test=workload test=review_a test=review_b test=protocol test=stress test=loops test=errors \
              test=registers test=reset_core test=reset_trace test=reset_min test=random,seed=1

# Kit models: the clock gate and clock mux cells, and the SRAM macro
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(BENCH_RTL) \
                 tb/flamenco_trd_tb.sv

.PHONY: bench bench-build bench-files bench-model bench-sim bench-depths bench-periods bench-gate bench-gate-fails \
        bench-crossings

# File list shared by both simulators
$(BENCH_BUILD)/bench.f: design.json tb/bench.mk
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=#0' $(BENCH_SOURCES) > $@

bench-files: $(BENCH_BUILD)/bench.f

$(BENCH_BUILD)/obj_dir/V$(BENCH_TOP): $(BENCH_BUILD)/bench.f $(BENCH_RTL) tb/flamenco_trd_tb.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) -y rtl \
	  -f $(BENCH_BUILD)/bench.f --Mdir $(BENCH_BUILD)/obj_dir

bench-build: $(BENCH_BUILD)/obj_dir/V$(BENCH_TOP)

# Each run passes when it exits with 0 and BENCH PASS is the last line of its own output.
# A failing run exits non-zero, which must not stop the loop under the Makefile's -e.
bench: $(BENCH_BUILD)/obj_dir/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $< $$args > $(BENCH_BUILD)/$$run.log 2>&1 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %-5s %6.2f s  %s\n' "$$run" "$$result" "$$seconds" \
	    "$$(grep '^FIGURE' $(BENCH_BUILD)/$$run.log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# Every run again inside a wrapper that watches the core's inputs from trc_rst_n and hresetn.
# Sign-off's bench may not reach inside the design, so the wrapper is built apart from it.
# It is built without optimization, which takes a minute and a half instead of half an hour,
# and the runs take about as long.
CROSSING_BUILD ?= $(BENCH_BUILD)-crossing
CROSSING_TOP := flamenco_trd_crossing_tb
CROSSING_RUNS ?= $(BENCH_RUNS)

$(CROSSING_BUILD)/obj_dir/V$(CROSSING_TOP): $(BENCH_BUILD)/bench.f $(BENCH_RTL) tb/flamenco_trd_tb.sv tb/$(CROSSING_TOP).sv
	mkdir -p $(CROSSING_BUILD)
	verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(CROSSING_TOP) -y rtl -f $(BENCH_BUILD)/bench.f tb/$(CROSSING_TOP).sv --Mdir $(CROSSING_BUILD)/obj_dir

bench-crossings: $(CROSSING_BUILD)/obj_dir/V$(CROSSING_TOP)
	@failed=0; \
	for run in $(CROSSING_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  status=0; \
	  $< $$args > $(CROSSING_BUILD)/$$run.log 2>&1 || status=$$?; \
	  last=$$(grep -v '^- ' $(CROSSING_BUILD)/$$run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %-5s %s\n' "$$run" "$$result" "$$(grep -c ' changed to ' $(CROSSING_BUILD)/$$run.log) crossing failures"; \
	done; \
	exit $$failed

# Model unit checks and the committed cases against the model
bench-model:
	python3 -m unittest discover -s tests/model
	python3 model/trd_model.py --check tests/cases/*/

# Every run in the four-state simulator as well
bench-sim: $(BENCH_BUILD)/bench.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  $(SIM_CMD) $$args > $(BENCH_BUILD)/sim.$$run.log 2>&1 || true; \
	  last=$$(grep -v -e '^- ' -e '$(SIM_NOTES)' $(BENCH_BUILD)/sim.$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %-5s %s\n' "$$run" "$$result" "$$(grep '^FIGURE' $(BENCH_BUILD)/sim.$$run.log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# Every run at the other ingest depths that the specification allows. The bench may not
# override a parameter of the design, so each depth gets a copy of the top with its own
# default, and the copy stands in the file list in place of the top.
BENCH_DEPTHS := 16 48
BENCH_TOP_RTL := rtl/flamenco_trd.sv
bench-depths: $(BENCH_BUILD)/bench.f
	@failed=0; \
	for depth in $(BENCH_DEPTHS); do \
	  dir=$(BENCH_BUILD)-depth$$depth; \
	  mkdir -p $$dir; \
	  sed 's/parameter int INGEST_DEPTH = 32,/parameter int INGEST_DEPTH = '$$depth',/' $(BENCH_TOP_RTL) > $$dir/flamenco_trd.sv; \
	  grep -q "parameter int INGEST_DEPTH = $$depth," $$dir/flamenco_trd.sv || { echo "no INGEST_DEPTH default in $(BENCH_TOP_RTL)"; exit 1; }; \
	  sed 's|^$(BENCH_TOP_RTL)$$|'$$dir/flamenco_trd.sv'|' $(BENCH_BUILD)/bench.f > $$dir/bench.f; \
	  grep -q "^$$dir/flamenco_trd.sv$$" $$dir/bench.f || { echo "no $(BENCH_TOP_RTL) in the file list"; exit 1; }; \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	    -f $$dir/bench.f --Mdir $$dir/obj_dir > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  for run in $(BENCH_RUNS); do \
	    args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	    status=0; \
	    $$dir/obj_dir/V$(BENCH_TOP) $$args > $$dir/$$run.log 2>&1 || status=$$?; \
	    last=$$(grep -v '^- ' $$dir/$$run.log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=1; fi; \
	    printf 'depth %-3s %-22s %-5s %s\n' "$$depth" "$$run" "$$result" "$$(grep '^FIGURE' $$dir/$$run.log | tr '\n' ' ')"; \
	  done; \
	done; \
	exit $$failed

# Every run again at other CORE_CLK periods, with TRC_CLK and HCLK as they are, so that the
# crossings and the reset releases meet the other clocks at other phases. The specification's
# rate and latency limits count core cycles, so they hold at every period.
BENCH_PERIODS := 13.8 14.8 16.3 18.0 18.4 20.0
bench-periods: $(BENCH_BUILD)/obj_dir/V$(BENCH_TOP)
	@failed=0; \
	for period in $(BENCH_PERIODS); do \
	  mkdir -p $(BENCH_BUILD)-period$$period; \
	  for run in $(BENCH_RUNS); do \
	    args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$$period"; \
	    log=$(BENCH_BUILD)-period$$period/$$run.log; \
	    status=0; \
	    $< $$args > $$log 2>&1 || status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=1; fi; \
	    printf 'period %-6s %-22s %-5s %s\n' "$$period" "$$run" "$$result" "$$(grep -e '^FIGURE' -e '^FAIL' $$log | head -3 | tr '\n' ' ')"; \
	  done; \
	done; \
	exit $$failed

# The ingest region's clock gate in a unit testbench, since the block's testbench may not
# reach inside the block. The failing run inverts the gate's test pin in a copy of the
# wrapper, which leaves the gate open in every cycle.
GATE_BUILD ?= $(BENCH_BUILD)-gate
GATE_RTL := rtl/trd_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/gray_pointer.sv rtl/gray_decode.sv rtl/trd_ingest.sv
GATE_WRAPPER ?= rtl/clock_gate.sv

bench-gate:
	mkdir -p $(GATE_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ingest_gate_tb \
	  +define+FUNCTIONAL '+define+UNIT_DELAY=#0' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	  $(GATE_RTL) $(GATE_WRAPPER) tests/units/ingest_gate_tb.sv --Mdir $(GATE_BUILD)/obj_dir \
	  > $(GATE_BUILD)/build.log 2>&1 || { tail -20 $(GATE_BUILD)/build.log; exit 1; }
	$(GATE_BUILD)/obj_dir/Vingest_gate_tb > $(GATE_BUILD)/run.log
	@grep CHECK $(GATE_BUILD)/run.log
	@grep -q '^GATE PASS' $(GATE_BUILD)/run.log

bench-gate-fails:
	mkdir -p $(GATE_BUILD)-fails
	sed 's/\.SCE  (test_enable)/.SCE  (~test_enable)/' rtl/clock_gate.sv > $(GATE_BUILD)-fails/clock_gate.sv
	grep -q '(~test_enable)' $(GATE_BUILD)-fails/clock_gate.sv
	@if $(MAKE) --no-print-directory bench-gate GATE_BUILD=$(GATE_BUILD)-fails GATE_WRAPPER=$(GATE_BUILD)-fails/clock_gate.sv; then \
	  echo "bench-gate-fails: the open gate was not found"; exit 1; \
	elif grep -q '^GATE FAIL' $(GATE_BUILD)-fails/run.log; then echo "bench-gate-fails: the open gate was found, as it must"; \
	else echo "bench-gate-fails: the testbench did not run"; exit 1; fi
