# flamenco_trd: synthesis, floorplan, scan, power grid and placement.
# Each stage reruns when the content of its inputs changes, not their dates: a stage's
# inputs.sha holds a sum over its input files and settings, and is rewritten only when
# that sum changes.

include tools/tools.mk

DESIGN := flamenco_trd
BUILD ?= build
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Sources: design.json's file list, or RTL_FILES given on the command line
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null)
RTL_PARAMS ?=

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_KIT_LIB := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB := $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib

SDC_FUNC := constraints/$(DESIGN).func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc
SYNTH_SDC := constraints/$(DESIGN).synth.sdc

# Cells that synthesis must not use: probe and low-power cells, and flops with an enable
# pin, whose scan twins are slow
DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__sedfx*

FLOW_SETTINGS := flow/settings.tcl

# Settings the layout scripts read
export DESIGN TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB FAST_LIB SRAM_LIB SDC_FUNC SDC_SHIFT THREADS
export FLOW_SETTINGS

# Sum of files and settings; a stage's stamp changes only when the sum does
define stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do echo "$$file"; sha256sum < "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: all synth floorplan scan pdn place early check-floorplan check-floorplan-fails \
        utilization cuts trunk picture cts groute route eco signoff-eco finish gds views check-views signoff clean FORCE
all: place

# Run-time SRAM view
$(BUILD)/views/inputs.sha: FORCE
	$(call stamp,$(SRAM_KIT_LIB) scripts/sram_view.tcl,)
$(SRAM_LIB): $(BUILD)/views/inputs.sha
	tclsh scripts/sram_view.tcl $(SRAM_KIT_LIB) $@

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v
SYNTH_WORDS = top=$(DESIGN) "files=$(RTL_FILES)" "include=$(RTL_INCLUDE)" "params=$(RTL_PARAMS)" \
    sdc=$(SYNTH_SDC) netlist=$(NETLIST) cell_lib=$(SLOW_LIB) sram_lib=$(SRAM_LIB) \
    tech_lef=$(TECH_LEF) cell_lef=$(CELL_LEF) sram_lef=$(SRAM_LEF) threads=$(THREADS) "dont_use=$(DONT_USE)"

$(SYNTH_DIR)/inputs.sha: FORCE $(SRAM_LIB)
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json has no file list and RTL_FILES is empty"; exit 1; }
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(SRAM_LIB) tools/tools.mk,$(SYNTH_WORDS))
$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH_CMD) $(SYNTH_WORDS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log || true
	@if grep -E "$(SYNTH_REFUSED)" $(SYNTH_DIR)/synth.log; then \
	  echo "synthesis could not apply every line of $(SYNTH_SDC)"; rm -f $@; exit 1; fi
synth: $(NETLIST)

# Cell counts by unit, from a synthesis that keeps the units apart (not used by the layout)
UNITS := trd_ingest trd_image_cache trd_decoder trd_commit trd_loop trd_formatter trd_config
unit-counts: $(SRAM_LIB)
	@mkdir -p $(BUILD)/synth-units
	$(SYNTH_CMD) $(subst netlist=$(NETLIST),netlist=$(BUILD)/synth-units/units.v,$(SYNTH_WORDS)) "keep_units=$(UNITS)" \
	    > $(BUILD)/synth-units/synth.log 2>&1 || { tail -20 $(BUILD)/synth-units/synth.log; exit 1; }
	@grep -E "^=== |cells$$" $(BUILD)/synth-units/synth_cells.txt

# Layout stages: each reads the previous stage's database and writes its own with DEF
define layout_stage
$(BUILD)/$(1)/inputs.sha: FORCE $(2)
	$$(call stamp,flow/$(1).tcl flow/mode_func.tcl flow/mode_shift.tcl $(2) $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(SRAM_LIB) tools/tools.mk $(3),)
$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	IN_DB=$(2) OUT_DIR=$(BUILD)/$(1) $(PNR_CMD) -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
	@grep -E "^flow:" $(BUILD)/$(1)/$(1).log || true
endef

$(eval $(call layout_stage,floorplan,$(NETLIST),))
$(eval $(call layout_stage,scan_replace,$(BUILD)/floorplan/$(DESIGN).odb,))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_replace/$(DESIGN).odb,))
$(eval $(call layout_stage,place,$(BUILD)/pdn/$(DESIGN).odb,flow/scan_stitch.tcl flow/regions.tcl $(DESIGN_REPAIR) $(REPAIR_SETTINGS)))

floorplan: $(BUILD)/pdn/$(DESIGN).odb
scan: $(BUILD)/scan_replace/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

PLACED_DEF := $(BUILD)/place/$(DESIGN).def

# Sign-off's early checks: constraints in every mode and corner, and the tap rule
early: $(BUILD)/place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	NETLIST=$(NETLIST) CHECK_DB=$(BUILD)/place/$(DESIGN).odb $(PNR_CMD) scripts/check_floorplan.tcl

# The check must fail on a floorplan with known faults
check-floorplan-fails: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/cases
	CASE_DIR=$(BUILD)/cases IN_DB=$(BUILD)/place/$(DESIGN).odb $(PNR_CMD) tests/cases/bad_floorplan.tcl
	@if NETLIST=$(NETLIST) CHECK_DB=$(BUILD)/cases/bad_floorplan.odb $(PNR_CMD) scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-fails: the check passed a floorplan with known faults"; exit 1; \
	else echo "check-floorplan-fails: the check failed as it must"; fi

utilization: $(NETLIST)
	NETLIST=$(NETLIST) CHECK_DB=$(BUILD)/floorplan/$(DESIGN).odb $(PNR_CMD) scripts/utilization.tcl

# Horizontal wire demand along the spine of the placed layout, and the global-route
# overflow beside it once the global-route stage has run
cuts: $(BUILD)/place/$(DESIGN).odb
	env CHECK_DB=$(BUILD)/place/$(DESIGN).odb $$(test -f $(BUILD)/groute/congestion.rpt && echo CONGESTION=$(BUILD)/groute/congestion.rpt) \
	    $(PNR_CMD) scripts/spine_cuts.tcl

# Pictures of the placement and its congestion, from DEF
picture: $(BUILD)/place/$(DESIGN).odb
	DEF=$(PLACED_DEF) OUT_DIR=$(BUILD)/place $(VIEWER_CMD) flow/picture.tcl

# Later stages: cts, route, gds, views, signoff

# Clock tree and its repair. Its wire estimates take the platform's layer values, which
# came nearer the extracted clock wires than the technology LEF's.
LAYER_RC := $(PLATFORM_DIR)/setRC.tcl
export LAYER_RC
$(eval $(call layout_stage,cts,$(BUILD)/place/$(DESIGN).odb,$(CLOCK_TREE) $(REPAIR_SETTINGS)))
cts: $(BUILD)/cts/$(DESIGN).odb

# Run-time SRAM LEF with a gate area on every input pin, which the kit's LEF lacks, so
# that antenna checks see the nets into the banks; sign-off's [[macro]] names it too
SRAM_ANTENNA_LEF := $(BUILD)/views/$(SRAM)_antenna.lef
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_RULES := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export SRAM_ANTENNA_LEF RCX_RULES
$(SRAM_ANTENNA_LEF): $(SRAM_LEF)
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.tmp
	@test "$$(grep -c ANTENNAGATEAREA $@.tmp)" -eq "$$(grep -c 'DIRECTION INPUT' $<)"
	mv $@.tmp $@

# Routing: global routing with its repair and antennas, then detailed routing with repair
# on the extracted layout
$(eval $(call layout_stage,groute,$(BUILD)/cts/$(DESIGN).odb,$(SRAM_ANTENNA_LEF) $(REPAIR_SETTINGS)))
$(eval $(call layout_stage,droute,$(BUILD)/groute/$(DESIGN).odb,$(SRAM_ANTENNA_LEF) $(ROUTED_REPAIR) $(REPAIR_SETTINGS) $(TIMING_EXTRACT)))
$(eval $(call layout_stage,eco,$(BUILD)/droute/$(DESIGN).odb,$(SRAM_ANTENNA_LEF) $(ROUTED_REPAIR) $(REPAIR_SETTINGS) $(TIMING_EXTRACT) $(DESIGN_REPAIR)))
$(BUILD)/groute/inputs.sha: $(SRAM_ANTENNA_LEF)
groute: $(BUILD)/groute/$(DESIGN).odb
route: $(BUILD)/eco/$(DESIGN).odb

# Final layout: fillers, then DEF and netlist where sign-off reads them, and the GDS merge
FINAL_DIR ?= build/final
export FINAL_DIR
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
KIT_CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM).gds
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
# Last ECO on sign-off's own parasitics: each round runs sign-off's slack check on the
# layout for its SPEF, and repairs setup on it where the slack is under the margin in
# flow/settings.tcl, and splits the nets of pins that sign-off's timing reads over the slew
# limit. Its output is the ECO's layout where both are met at once.
SIGNOFF_ECO_ROUNDS := 3
$(BUILD)/signoff_eco/inputs.sha: FORCE $(BUILD)/eco/$(DESIGN).odb $(NETLIST) $(SRAM_ANTENNA_LEF)
	$(call stamp,flow/signoff_eco.tcl scripts/signoff_eco.sh flow/mode_func.tcl $(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).def $(NETLIST) $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(SRAM_LIB) $(SRAM_ANTENNA_LEF) $(SIGNOFF_CONFIG) signoff/$(DESIGN).limits.toml design.json tools/tools.mk $(REPAIR_SETTINGS),$(SIGNOFF_ECO_ROUNDS))
$(BUILD)/signoff_eco/$(DESIGN).odb: $(BUILD)/signoff_eco/inputs.sha
	PNR_CMD="$(PNR_CMD)" SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) scripts/signoff_eco.sh $(BUILD) $(BUILD)/eco $(BUILD)/signoff_eco $(SIGNOFF_ECO_ROUNDS)
signoff-eco: $(BUILD)/signoff_eco/$(DESIGN).odb

$(eval $(call layout_stage,finish,$(BUILD)/signoff_eco/$(DESIGN).odb,))
finish: $(BUILD)/finish/$(DESIGN).odb

$(FINAL_GDS): $(BUILD)/finish/$(DESIGN).odb flow/merge_gds.py
	$(GDS_CMD) -r flow/merge_gds.py -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	    -rd "lefs=$(TECH_LEF) $(CELL_LEF) $(SRAM_ANTENNA_LEF)" -rd "gds=$(KIT_CELL_GDS) $(SRAM_GDS)" \
	    -rd map=$(LAYER_MAP) -rd out=$(@:.gds=.tmp.gds) > $(BUILD)/finish/merge_gds.log 2>&1 || { tail -20 $(BUILD)/finish/merge_gds.log; exit 1; }
	@grep "^merge_gds:" $(BUILD)/finish/merge_gds.log
	mv $(@:.gds=.tmp.gds) $@
gds: $(FINAL_GDS)

# Hand-off views, one corner and mode a session. The functional session of each corner
# writes its timing model and SPEF, the slow one also the abstract and the functional
# constraints, and a shift session at the slow corner the shift constraints.
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_RULES_ss_100C_1v60 := max
VIEW_RULES_tt_025C_1v80 := nom
VIEW_RULES_ff_n40C_1v95 := min
FINAL_DB := $(BUILD)/finish/$(DESIGN).odb
VIEW_FILES := $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN).$(corner).lib $(VIEW_DIR)/$(DESIGN).$(corner).spef) \
    $(VIEW_DIR)/$(DESIGN).func.sdc $(VIEW_DIR)/$(DESIGN).shift.sdc
VIEW_INPUTS := $(FINAL_DB) flow/views.tcl $(SRAM_LIB) $(SRAM_ANTENNA_LEF)

$(VIEW_DIR)/$(DESIGN).%.undriven.sdc: constraints/$(DESIGN).%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define view_session
	IN_DB=$(FINAL_DB) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(1) VIEW_MODE=$(2) \
	    VIEW_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib \
	    VIEW_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(VIEW_RULES_$(1)).calibre \
	    VIEW_SDC=$(VIEW_DIR)/$(DESIGN).$(2).undriven.sdc VIEW_MODE_SDC=constraints/$(DESIGN).$(2).sdc \
	    $(PNR_CMD) -log $(VIEW_DIR)/views.$(2).$(1).log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEW_DIR)/views.$(2).$(1).log; exit 1; }
	@grep "^views:" $(VIEW_DIR)/views.$(2).$(1).log || true
endef

define view_corner
$(VIEW_DIR)/$(DESIGN).$(1).lib $(VIEW_DIR)/$(DESIGN).$(1).spef $(2) &: $(VIEW_INPUTS) $(VIEW_DIR)/$(DESIGN).func.undriven.sdc $(SDC_FUNC)
	$$(call view_session,$(1),func)
endef
$(eval $(call view_corner,ss_100C_1v60,$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).func.sdc))
$(eval $(call view_corner,tt_025C_1v80,))
$(eval $(call view_corner,ff_n40C_1v95,))

$(VIEW_DIR)/$(DESIGN).shift.sdc: $(VIEW_INPUTS) $(VIEW_DIR)/$(DESIGN).shift.undriven.sdc $(SDC_SHIFT)
	$(call view_session,ss_100C_1v60,shift)

$(VIEW_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	cp $< $@
$(VIEW_DIR)/$(DESIGN).v: $(FINAL_GDS)
	cp $(FINAL_DIR)/$(DESIGN).v $@

# Every view present and not empty, and the fast model faster than the slow one
VIEW_CHECK = tclsh scripts/check_views.tcl $(VIEW_FILES)
views: $(VIEW_FILES)
	$(VIEW_CHECK)
check-views:
	$(VIEW_CHECK)

# Clock trunk record, one corner and mode a session, with a summary. It needs a built clock
# tree, and reads each corner's SPEF from TRUNK_SPEF_DIR where that is given. A session
# that misses a limit still lets the others run (make -j runs them side by side).
TRUNK_DB ?= $(BUILD)/cts/$(DESIGN).odb
TRUNK_DIR ?= $(BUILD)/trunk
TRUNK_SPEF_DIR ?=
TRUNK_RECORDS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(TRUNK_DIR)/trunk.$(mode).$(corner).rpt))

define trunk_session
$(TRUNK_DIR)/trunk.$(1).$(2).rpt: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	status=0; CHECK_DB=$$(TRUNK_DB) MODE=$(1) CORNER=$(2) CORNER_LIB=$$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(2).lib \
	    SPEF=$$(if $$(TRUNK_SPEF_DIR),$$(TRUNK_SPEF_DIR)/$$(DESIGN).$(2).spef) RECORD=$$@ \
	    $$(PNR_CMD) -log $$(@:.rpt=.log) scripts/trunk_record.tcl > /dev/null 2>&1 || status=$$$$?; \
	echo $$$$status > $$(@:.rpt=.status)
endef
$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(eval $(call trunk_session,$(mode),$(corner)))))

trunk: $(TRUNK_RECORDS)
	@{ echo "Clock trunk record of $(TRUNK_DB)"; \
	  echo "Limits, judged at ss in func: gates 1.0 to 1.8 ns, insertion 3.5 ns, skew 0.6 ns, gated share 90%, every enable meets setup"; \
	  for record in $^; do grep -h "^trunk: summary" $$record || echo "trunk: summary $$record missing"; done; \
	} | sed 's/^trunk: summary //' > $(TRUNK_DIR)/trunk.summary
	@cat $(TRUNK_DIR)/trunk.summary
	@status=0; for record in $^; do \
	    if [ "$$(cat $${record%.rpt}.status)" != 0 ]; then \
	        status=1; grep -h "^trunk: \(MISS\|FAIL\)" $$record || tail -5 $${record%.rpt}.log; fi; \
	done; exit $$status

# Sign-off of the final layout, with the trunk record on its extracted parasitics and the
# scan shift and reset simulations of the final netlist. Every step runs, and a failed one
# leaves a mark. Each step has a line of its own, because make -n runs a line that calls
# $(MAKE), and would then start the whole sign-off.
SIGNOFF_FAILED := $(BUILD)/signoff.failed
signoff: views
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) trunk TRUNK_DB=$(FINAL_DB) TRUNK_SPEF_DIR=$(VIEW_DIR) || echo trunk >> $(SIGNOFF_FAILED)
	$(MAKE) scan-sim SIM_NETLIST=$(FINAL_DIR)/$(DESIGN).v || echo scan-sim >> $(SIGNOFF_FAILED)
	$(MAKE) reset-sim SIM_NETLIST=$(FINAL_DIR)/$(DESIGN).v || echo reset-sim >> $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || echo signoff >> $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

# Verification: testbench, model, proofs, equivalence and the CI sequence
include tb/bench.mk

.PHONY: formal mutant-proofs mutant-proofs-fail model model-check equiv equiv-fails ci

formal:
	tests/formal/run_gray_proof.sh $(BUILD)/formal

# Miters of sign-off's surviving mutants against the RTL, and the same miters on mutants
# that the testbench catches, which must fail
mutant-proofs:
	tests/formal/run_mutant_proofs.sh $(BUILD)/mutant-proofs proofs

mutant-proofs-fail:
	tests/formal/run_mutant_proofs.sh $(BUILD)/mutant-proofs fails

# The Murphi models need the model checker from Debian's packages
model:
	@command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

model-check: bench-model

PLACED_NETLIST := $(BUILD)/place/$(DESIGN).v
equiv: $(BUILD)/place/$(DESIGN).odb
	RTL_FILES="$(RTL_FILES)" SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(abspath $(SRAM_LIB)) THREADS=$(THREADS) \
	    $(EQUIV_CMD) $(PLACED_NETLIST) $(BUILD)/equiv $(SYNTH_DIR)/stages

# Netlist simulations: the scan shift through every chain, and the control outputs after
# reset from an unknown start. Each must fail on its broken copy of the netlist.
SIM_NETLIST ?= $(PLACED_NETLIST)
SIM_LOG ?= $(BUILD)/place/place.log
NETLIST_MODELS = +define+FUNCTIONAL '+define+UNIT_DELAY=\#0' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODEL)
CHAIN_LENGTHS = $$(grep -o "scan chain [0-9]*: [A-Z_]* rise, [0-9]* flops" $(SIM_LOG) | awk '{sub(":", "", $$3); print "+length" $$3 "=" $$6}')

.PHONY: scan-sim scan-sim-fails reset-sim reset-sim-fails
scan-sim: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/netlist
	$(NETLIST_SIM_CMD) $(NETLIST_MODELS) $(SIM_NETLIST) tests/netlist/scan_shift_tb.sv --top scan_shift_tb $(CHAIN_LENGTHS) \
	    > $(BUILD)/netlist/scan.log 2>&1 || { grep -v -e Writing -e Reading $(BUILD)/netlist/scan.log | tail -20; exit 1; }
	@grep "SCAN PASS" $(BUILD)/netlist/scan.log

scan-sim-fails: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/netlist
	python3 tests/cases/break_scan_chain.py $(SIM_NETLIST) $(BUILD)/netlist/cut_chain.v
	@if $(NETLIST_SIM_CMD) $(NETLIST_MODELS) $(BUILD)/netlist/cut_chain.v tests/netlist/scan_shift_tb.sv --top scan_shift_tb \
	    $(CHAIN_LENGTHS) > $(BUILD)/netlist/cut_chain.log 2>&1; then \
	    echo "scan-sim-fails: the simulation passed a cut chain"; exit 1; \
	elif grep -q "SCAN FAIL" $(BUILD)/netlist/cut_chain.log; then echo "scan-sim-fails: the cut chain was found, as it must"; \
	else echo "scan-sim-fails: the simulation did not run"; tail -5 $(BUILD)/netlist/cut_chain.log; exit 1; fi

reset-sim: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/netlist
	$(NETLIST_SIM_CMD) $(NETLIST_MODELS) $(SIM_NETLIST) tests/netlist/reset_x_tb.sv --top reset_x_tb \
	    > $(BUILD)/netlist/reset.log 2>&1 || { grep -v -e Writing -e Reading $(BUILD)/netlist/reset.log | tail -20; exit 1; }
	@grep "RESET PASS" $(BUILD)/netlist/reset.log

reset-sim-fails: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/netlist
	python3 tests/cases/unreset_flop.py $(SIM_NETLIST) $(BUILD)/netlist/unreset.v '\u_formatter.out_count_q[0]'
	@if $(NETLIST_SIM_CMD) $(NETLIST_MODELS) $(BUILD)/netlist/unreset.v tests/netlist/reset_x_tb.sv --top reset_x_tb \
	    > $(BUILD)/netlist/unreset.log 2>&1; then \
	    echo "reset-sim-fails: the simulation passed an unreset rec_valid"; exit 1; \
	elif grep -q "RESET FAIL" $(BUILD)/netlist/unreset.log; then echo "reset-sim-fails: the unknown output was found, as it must"; \
	else echo "reset-sim-fails: the simulation did not run"; tail -5 $(BUILD)/netlist/unreset.log; exit 1; fi

# The check must fail on a placed netlist whose rec_valid driver is inverted
equiv-fails: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/cases
	python3 tests/cases/invert_port_driver.py $(PLACED_NETLIST) $(BUILD)/cases/inverted_rec_valid.v rec_valid
	@status=0; RTL_FILES="$(RTL_FILES)" SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(abspath $(SRAM_LIB)) THREADS=$(THREADS) \
	    $(EQUIV_CMD) $(BUILD)/cases/inverted_rec_valid.v $(BUILD)/equiv-fails $(SYNTH_DIR)/stages || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-fails: the check found the difference, as it must"; \
	else echo "equiv-fails: the check gave exit $$status on a netlist with an inverted output, not 1"; exit 1; fi

ci:
	tests/ci.sh


clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_replace $(BUILD)/pdn $(BUILD)/place $(BUILD)/cases

FORCE:
