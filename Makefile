# Mondego-ACS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Kit and flow platform, where the machine does not name them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

TOP := acs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/acs_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
FLOW_SCRIPTS := flow/config.tcl flow/common.tcl
EQUIV_LAYOUT := $(FLOW_DIR)/3_place.odb

include tools/tools.mk

.PHONY: synth floorplan place congestion picture early eco1-early check-floorplan equiv signoff-quick ci ci-releases clean

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, scan swap and power grid
floorplan: $(FLOW_DIR)/2_pdn.odb

$(FLOW_DIR)/1_2_scan.odb: $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl flow/scan.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	mkdir -p $(FLOW_DIR)
	$(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/1_floorplan.log

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_2_scan.odb flow/pdn.tcl
	$(RUN_LAYOUT) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/2_pdn.log

# Placement, scan stitching and the placed design's checks
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_pdn.odb flow/place.tcl flow/scan.tcl
	$(RUN_LAYOUT) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/3_place.log

congestion: $(FLOW_DIR)/3_place.odb flow/congestion.tcl
	$(RUN_LAYOUT) flow/congestion.tcl 2>&1 | tee $(FLOW_DIR)/3_place_congestion.log

picture: $(FLOW_DIR)/3_place.png

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$@ $(DRAW_LAYOUT) flow/picture.tcl

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW_DIR)/3_place.odb
	LAYOUT_DEF=$(FLOW_DIR)/3_place.def $(RUN_LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

# Equivalence of the placed netlist with the RTL
equiv: $(FLOW_DIR)/3_place.odb
	$(PROVE_EQUIVALENCE)

# Sign-off of the constraints before routing
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/acs.toml -j 4 --early $(FLOW_DIR)/3_place.def --out build/signoff-early

signoff-quick:
	signoff run signoff/acs.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Each level's checks run side by side under the jobs that .ci/run gives make
ci: ci-releases ci-two-macs ci-compact ci-eco2

ci-releases: signoff-quick eco1-signoff-quick place equiv early eco1-early check-floorplan

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) build/equiv build/signoff-early build/signoff-ci $(ECO1_DIR) build/signoff-eco1-ci \
	    build/signoff-early-eco1 $(TWO_MACS_DIR) build/equiv_two_macs build/signoff-two-macs-ci build/signoff-early-two-macs \
	    $(COMPACT_DIR) build/equiv_compact build/signoff-compact-ci build/signoff-early-compact \
	    $(ECO2_DIR) build/signoff-eco2-ci build/signoff-early-eco2

# Back end
BACK_END_CORES := 8
RUN_BACK_END = NUM_CORES=$(BACK_END_CORES) $(RUN_LAYOUT)
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := slow typ fast

.PHONY: cts route finish eco gds final-picture release-1.0-handoff signoff

cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/timing.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" $(RUN_BACK_END) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/4_cts.log

route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb flow/route.tcl
	$(RUN_BACK_END) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/5_route.log

finish: $(FLOW_DIR)/6_1_fill.odb

$(FLOW_DIR)/6_1_fill.odb: $(FLOW_DIR)/5_route.odb flow/finish.tcl
	$(RUN_BACK_END) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/6_1_fill.log

eco: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_1_fill.odb flow/eco.tcl
	$(RUN_BACK_END) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/6_final.log

gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	$(MERGE_GDS) $(FLOW_DIR)/6_final.def $@ $(TOP) 2>&1 | tee $(FLOW_DIR)/6_final_gds.log

final-picture: $(FLOW_DIR)/6_final.png $(FLOW_DIR)/6_final_routed.png

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$@ $(DRAW_LAYOUT) flow/picture.tcl

$(FLOW_DIR)/6_final_routed.png: $(FLOW_DIR)/6_final.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py $< $@

# Views for chip integration
# Each mode's constraints and each corner's timing model are written in a
# session of their own.
HANDOFF_MODES := func shift mbist
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,acs.v acs.lef acs.spef acs_max.spef acs_min.spef)
HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/acs_$(mode).sdc)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/acs_$(corner).lib)

.PHONY: release-1.0-handoff-check

release-1.0-handoff: $(FLOW_DIR)/6_final.gds $(HANDOFF_VIEWS) $(HANDOFF_CONSTRAINTS) $(HANDOFF_MODELS) $(HANDOFF_DIR)/acs_antennas.rst

$(HANDOFF_VIEWS) &: $(FLOW_DIR)/6_final.odb flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) $(RUN_BACK_END) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/views.log

$(HANDOFF_DIR)/acs_%.sdc: $(HANDOFF_DIR)/acs_max.spef $(SDC_FILES) flow/handoff.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* $(RUN_BACK_END) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/constraints_$*.log

$(HANDOFF_DIR)/acs_%.lib: $(HANDOFF_DIR)/acs_func.sdc $(HANDOFF_VIEWS) flow/handoff.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* $(RUN_BACK_END) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/model_$*.log

$(HANDOFF_DIR)/acs_antennas.rst: $(HANDOFF_DIR)/acs.lef scripts/pin_antennas
	scripts/pin_antennas --def $(FLOW_DIR)/6_final.def --abstract $(HANDOFF_DIR)/acs.lef \
	    --csv $(HANDOFF_DIR)/acs_antennas.csv --rst $@ 2>&1 | tee $(HANDOFF_DIR)/antennas.log

# Timing models against the netlist and its parasitics at every corner
release-1.0-handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/acs_func.sdc $(HANDOFF_MODELS) scripts/timing_model_check scripts/port_timing.tcl
	scripts/timing_model_check --timer "$(RUN_LAYOUT)" --threads $(BACK_END_CORES) --handoff $(HANDOFF_DIR) \
	    2>&1 | tee $(HANDOFF_DIR)/model_check.log

# Whole sign-off of every level, with the project's own checks
# The releases, the two-MAC derivative, the compact and its change run side by
# side, four jobs at a time whatever -j the caller gives, and the four releases
# are then compared with their signed-off netlists and layouts.
signoff:
	status=0; \
	$(MAKE) --no-print-directory -j4 -Oline signoff-releases signoff-two-macs signoff-compact signoff-eco2 || status=1; \
	$(MAKE) --no-print-directory release-rebuild-check || status=1; \
	exit $$status

# Both releases, rebuilt byte for byte
# Every step runs to the end, so that one failure does not hide another.
# Release 1.0's own checks take the netlist of its hand-off views.
.PHONY: signoff-releases release-rebuild-check

signoff-releases: gds release-1.0-handoff final-picture check-floorplan eco1 eco1-picture
	status=0; \
	signoff run signoff/acs.toml -j $(BACK_END_CORES) --out build/signoff-full || status=1; \
	$(MAKE) --no-print-directory timing-record || status=1; \
	$(MAKE) --no-print-directory release-1.0-handoff-check || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/acs_eco1.toml -j $(BACK_END_CORES) --out $(ECO1_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory eco1-timing-record || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status

# Figures of a run record from the final layout and the sign-off's parasitics
RECORD_DIR := build/record
RECORD_SPEF_DIR := build/signoff-full/parasitics
RECORD_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: timing-record

timing-record: $(FLOW_DIR)/6_final.odb
	mkdir -p $(RECORD_DIR)
	set -e; for pair in $(RECORD_CORNERS); do \
	    corner=$${pair%%:*}; \
	    RECORD_CORNER=$$corner RECORD_SPEF=$(RECORD_SPEF_DIR)/$${pair#*:}.spef \
	        $(RUN_LAYOUT) scripts/timing_record.tcl 2>&1 | tee $(RECORD_DIR)/$$corner.log; \
	done

# Own checks
# The netlist checks take the final netlist when the back end has written it,
# else the placed one, and print which; CHECK_NETLIST=FILE names another.
OWN_CHECKS_DIR := build/own_checks
CHECK_NETLIST ?=
netlist_option = $(if $(CHECK_NETLIST),--netlist $(CHECK_NETLIST))

.PHONY: scan-shift xprop clock-gating power own-checks

scan-shift:
	mkdir -p $(OWN_CHECKS_DIR)
	scripts/scan_shift $(netlist_option) 2>&1 | tee $(OWN_CHECKS_DIR)/scan_shift.log

xprop:
	mkdir -p $(OWN_CHECKS_DIR)
	scripts/xprop 2>&1 | tee $(OWN_CHECKS_DIR)/xprop.log

clock-gating:
	mkdir -p $(OWN_CHECKS_DIR)
	scripts/clock_gating $(netlist_option) 2>&1 | tee $(OWN_CHECKS_DIR)/clock_gating.log

power:
	mkdir -p $(OWN_CHECKS_DIR)
	scripts/power $(netlist_option) 2>&1 | tee $(OWN_CHECKS_DIR)/power.log

# Run all four and fail if any fails
own-checks:
	status=0; \
	for check in scan-shift xprop clock-gating power; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Testbench runs of the two-MAC derivative on its derived sources, outside CI
# Every run of its main bench and of its clock-request bench, one at a time.
TWO_MACS_BENCH_DIR := build/two_macs/bench
TWO_MACS_CASES ?=
TWO_MACS_RUNS ?=

.PHONY: bench-two-macs

bench-two-macs: two-macs-sources
	mkdir -p $(TWO_MACS_BENCH_DIR)
	scripts/bench_two_macs --work $(TWO_MACS_BENCH_DIR) $(if $(TWO_MACS_CASES),--cases $(TWO_MACS_CASES)) \
	    $(if $(TWO_MACS_RUNS),--runs $(TWO_MACS_RUNS)) 2>&1 | tee $(TWO_MACS_BENCH_DIR)/summary.log

# Engineering change 1
# The frozen sources are copied and patched, the patched RTL is synthesized
# for the equivalence check, and the change is made on the routed database of
# release 1.0.
ECO1_DIR := build/eco1
ECO1_PATCH := eco/eco1.patch
ECO1_DESIGN := eco/acs_eco1.json
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
RELEASE_RTL_FILES := $(RTL_FILES)
ECO1_SOURCES := $(RELEASE_RTL_FILES) $(wildcard tb/*.sv tb/*.svh model/*.py)
ECO1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_SIGNOFF_DIR := build/signoff-eco1

.PHONY: eco1-sources eco1-synth eco1 eco1-picture

eco1-sources: $(ECO1_DIR)/patched

$(ECO1_DIR)/patched: $(ECO1_PATCH) $(ECO1_DESIGN) $(ECO1_SOURCES)
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model
	mkdir -p $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model
	cp $(RELEASE_RTL_FILES) $(ECO1_DIR)/rtl/
	cp tb/*.sv tb/*.svh $(ECO1_DIR)/tb/
	cp model/*.py $(ECO1_DIR)/model/
	patch -p1 -d $(ECO1_DIR) --no-backup-if-mismatch < $(ECO1_PATCH)
	cp $(ECO1_DESIGN) $(ECO1_DIR)/design.json
	touch $@

eco1-synth: $(ECO1_DIR)/synth/$(TOP).v

$(ECO1_DIR)/synth/$(TOP).v: SYNTH_DIR := $(ECO1_DIR)/synth
$(ECO1_DIR)/synth/$(TOP).v: RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_DIR)/synth/$(TOP).v: $(ECO1_DIR)/patched $(SDC_FILES) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

eco1: $(ECO1_FLOW_DIR)/6_final.gds $(ECO1_DIR)/synth/$(TOP).v

$(ECO1_FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.odb flow/eco1.tcl flow/eco1_report.tcl flow/timing.tcl $(FLOW_SCRIPTS)
	mkdir -p $(ECO1_FLOW_DIR)
	RESULTS_DIR=$(ECO1_FLOW_DIR) ECO_START=$(FLOW_DIR)/6_final.odb $(RUN_BACK_END) flow/eco1.tcl 2>&1 | tee $(ECO1_FLOW_DIR)/6_final.log
	RESULTS_DIR=$(ECO1_FLOW_DIR) $(RUN_BACK_END) flow/eco1_report.tcl 2>&1 | tee $(ECO1_FLOW_DIR)/6_final_report.log

$(ECO1_FLOW_DIR)/6_final.gds: $(ECO1_FLOW_DIR)/6_final.odb flow/gds.py
	$(MERGE_GDS) $(ECO1_FLOW_DIR)/6_final.def $@ $(TOP) 2>&1 | tee $(ECO1_FLOW_DIR)/6_final_gds.log

eco1-picture: $(ECO1_FLOW_DIR)/6_final_routed.png $(ECO1_FLOW_DIR)/6_final_cells.png

$(ECO1_FLOW_DIR)/6_final_routed.png: $(ECO1_FLOW_DIR)/6_final.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py $< $@

$(ECO1_FLOW_DIR)/6_final_cells.png: $(ECO1_FLOW_DIR)/6_final.gds flow/picture_eco1.py
	$(PYTHON_EXE) flow/picture_eco1.py $< $(ECO1_FLOW_DIR)/6_final.def $@

# Quick sign-off of the change's sources, as CI runs it
.PHONY: eco1-signoff-quick

eco1-signoff-quick: $(ECO1_DIR)/patched
	signoff run signoff/acs_eco1.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-eco1-ci

# The change is not placed in CI, so its constraints are read on its synthesized netlist
eco1-early: $(ECO1_DIR)/synth/$(TOP).v
	signoff run signoff/acs_eco1.toml -j 4 --early $(ECO1_DIR)/synth/$(TOP).v --out build/signoff-early-eco1

# Views for chip integration of release 1.1
# The parasitics are those that sign-off extracts from the changed layout.
ECO1_PARASITICS := $(ECO1_DIR)/signoff-parasitics/parasitics
ECO1_HANDOFF_DIR := $(ECO1_FLOW_DIR)/handoff
ECO1_HANDOFF_VIEWS := $(addprefix $(ECO1_HANDOFF_DIR)/,acs.v acs.lef acs.spef acs_max.spef acs_min.spef)
ECO1_HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(ECO1_HANDOFF_DIR)/acs_$(mode).sdc)
ECO1_HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF_DIR)/acs_$(corner).lib)
ECO1_HANDOFF_ENV = RESULTS_DIR=$(ECO1_FLOW_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR)

.PHONY: handoff handoff-check eco1-handoff eco1-handoff-check eco1-timing-record

handoff: eco1-handoff

handoff-check: eco1-handoff-check

eco1-timing-record: $(ECO1_FLOW_DIR)/6_final.odb
	mkdir -p $(ECO1_DIR)/record
	set -e; for pair in $(RECORD_CORNERS); do \
	    corner=$${pair%%:*}; \
	    RESULTS_DIR=$(ECO1_FLOW_DIR) RECORD_CORNER=$$corner RECORD_SPEF=$(ECO1_SIGNOFF_DIR)/parasitics/$${pair#*:}.spef \
	        $(RUN_LAYOUT) scripts/timing_record.tcl 2>&1 | tee $(ECO1_DIR)/record/$$corner.log; \
	done

$(ECO1_PARASITICS)/slow_1p08V_125C.spef: $(ECO1_FLOW_DIR)/6_final.gds $(ECO1_DIR)/synth/$(TOP).v
	signoff run signoff/acs_eco1.toml -j $(BACK_END_CORES) --only parasitics --out $(ECO1_DIR)/signoff-parasitics

eco1-handoff: $(ECO1_FLOW_DIR)/6_final.gds $(ECO1_HANDOFF_VIEWS) $(ECO1_HANDOFF_CONSTRAINTS) $(ECO1_HANDOFF_MODELS) $(ECO1_HANDOFF_DIR)/acs_antennas.rst

$(ECO1_HANDOFF_VIEWS) &: $(ECO1_FLOW_DIR)/6_final.odb $(ECO1_PARASITICS)/slow_1p08V_125C.spef flow/handoff.tcl
	mkdir -p $(ECO1_HANDOFF_DIR)
	$(ECO1_HANDOFF_ENV) HANDOFF_SPEF_DIR=$(ECO1_PARASITICS) $(RUN_BACK_END) flow/handoff.tcl 2>&1 | tee $(ECO1_HANDOFF_DIR)/views.log

$(ECO1_HANDOFF_DIR)/acs_%.sdc: $(ECO1_HANDOFF_DIR)/acs_max.spef $(SDC_FILES) flow/handoff.tcl
	$(ECO1_HANDOFF_ENV) HANDOFF_MODE=$* $(RUN_BACK_END) flow/handoff.tcl 2>&1 | tee $(ECO1_HANDOFF_DIR)/constraints_$*.log

$(ECO1_HANDOFF_DIR)/acs_%.lib: $(ECO1_HANDOFF_DIR)/acs_func.sdc $(ECO1_HANDOFF_VIEWS) flow/handoff.tcl
	$(ECO1_HANDOFF_ENV) HANDOFF_CORNER=$* $(RUN_BACK_END) flow/handoff.tcl 2>&1 | tee $(ECO1_HANDOFF_DIR)/model_$*.log

$(ECO1_HANDOFF_DIR)/acs_antennas.rst: $(ECO1_HANDOFF_DIR)/acs.lef scripts/pin_antennas
	scripts/pin_antennas --def $(ECO1_FLOW_DIR)/6_final.def --abstract $(ECO1_HANDOFF_DIR)/acs.lef \
	    --csv $(ECO1_HANDOFF_DIR)/acs_antennas.csv --rst $@ 2>&1 | tee $(ECO1_HANDOFF_DIR)/antennas.log

eco1-handoff-check: $(ECO1_HANDOFF_VIEWS) $(ECO1_HANDOFF_DIR)/acs_func.sdc $(ECO1_HANDOFF_MODELS) scripts/timing_model_check scripts/port_timing.tcl
	scripts/timing_model_check --timer "$(RUN_LAYOUT)" --threads $(BACK_END_CORES) --handoff $(ECO1_HANDOFF_DIR) \
	    2>&1 | tee $(ECO1_HANDOFF_DIR)/model_check.log

# Own checks on the changed layout
# The change adds no register, so the release's stitching log gives the chains.
# The standby figure of release 1.0 is measured with the change's testbench
# and reported, not judged.
ECO1_CHECKS_DIR := build/own_checks_eco1
ECO1_WORKLOADS := full_load,partial_load,idle,standby

.PHONY: eco1-scan-shift eco1-xprop eco1-clock-gating eco1-power eco1-power-before eco1-clock-bench release-1.0-standby eco1-own-checks

eco1-scan-shift:
	mkdir -p $(ECO1_CHECKS_DIR)
	scripts/scan_shift --flow $(ECO1_FLOW_DIR) --place-log $(FLOW_DIR)/3_place.log \
	    --work $(ECO1_CHECKS_DIR)/scan_shift 2>&1 | tee $(ECO1_CHECKS_DIR)/scan_shift.log

eco1-xprop: $(ECO1_DIR)/patched
	mkdir -p $(ECO1_CHECKS_DIR)
	scripts/xprop --design $(ECO1_DESIGN) --work $(ECO1_CHECKS_DIR)/xprop 2>&1 | tee $(ECO1_CHECKS_DIR)/xprop.log

eco1-clock-gating:
	mkdir -p $(ECO1_CHECKS_DIR)
	scripts/clock_gating --flow $(ECO1_FLOW_DIR) 2>&1 | tee $(ECO1_CHECKS_DIR)/clock_gating.log

eco1-power: $(ECO1_DIR)/patched
	mkdir -p $(ECO1_CHECKS_DIR)
	scripts/power --flow $(ECO1_FLOW_DIR) --design $(ECO1_DESIGN) --parasitics $(ECO1_SIGNOFF_DIR)/parasitics \
	    --workloads $(ECO1_WORKLOADS) --work $(ECO1_CHECKS_DIR)/power 2>&1 | tee $(ECO1_CHECKS_DIR)/power.log

eco1-power-before: $(ECO1_DIR)/patched $(HANDOFF_DIR)/acs.v
	mkdir -p $(ECO1_CHECKS_DIR)
	scripts/power --netlist $(HANDOFF_DIR)/acs.v --design $(ECO1_DESIGN) --parasitics $(RECORD_SPEF_DIR) \
	    --workloads $(ECO1_WORKLOADS) --report-only --work $(ECO1_CHECKS_DIR)/power_before \
	    2>&1 | tee $(ECO1_CHECKS_DIR)/power_before.log

# Clock requests after the disables, on the changed netlist and on release 1.0's
# Release 1.0 is expected to keep u_cg_mon open, which the check requires.
eco1-clock-bench: $(ECO1_DIR)/patched
	mkdir -p $(ECO1_CHECKS_DIR)
	scripts/clock_bench --flow $(ECO1_FLOW_DIR) --design $(ECO1_DESIGN) --expect pass \
	    --work $(ECO1_CHECKS_DIR)/clock_bench 2>&1 | tee $(ECO1_CHECKS_DIR)/clock_bench.log

release-1.0-standby: $(ECO1_DIR)/patched $(HANDOFF_DIR)/acs.v
	mkdir -p $(ECO1_CHECKS_DIR)
	status=0; \
	scripts/clock_bench --rtl --design design.json --bench-design $(ECO1_DESIGN) --expect fail \
	    --work $(ECO1_CHECKS_DIR)/clock_bench_release_1.0_rtl 2>&1 | tee $(ECO1_CHECKS_DIR)/clock_bench_release_1.0_rtl.log || status=1; \
	scripts/clock_bench --netlist $(HANDOFF_DIR)/acs.v --design $(ECO1_DESIGN) --expect fail \
	    --work $(ECO1_CHECKS_DIR)/clock_bench_release_1.0 2>&1 | tee $(ECO1_CHECKS_DIR)/clock_bench_release_1.0.log || status=1; \
	exit $$status

# Run the checks on the changed layout, and the release's standby figures
eco1-own-checks:
	status=0; \
	for check in eco1-scan-shift eco1-xprop eco1-clock-gating eco1-power eco1-clock-bench eco1-power-before release-1.0-standby; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Release 1.1's full-load power and IR drop over the sustained window, as an
# analysis beside its sign-off, which keeps the whole run
ECO1_SUSTAINED_DIR := build/eco1_sustained

.PHONY: eco1-sustained-analysis

eco1-sustained-analysis: $(ECO1_DIR)/patched
	signoff run signoff/analysis/acs_eco1_sustained.toml -j 4 --only power,ir --out $(ECO1_SUSTAINED_DIR)

# Two-MAC derivative
# Its sources are release 1.1's, that is the frozen sources with engineering
# change 1's patch, and its top is acs renamed to acs_two_macs with
# NUM_MACS = 2. It is laid out from its own synthesis on an outline of its own.
TWO_MACS := acs_two_macs
TWO_MACS_DIR := build/two_macs
TWO_MACS_DESIGN := designs/acs_two_macs.json
TWO_MACS_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TWO_MACS_DESIGN)"))["files"]))')
TWO_MACS_SYNTH_DIR := $(TWO_MACS_DIR)/synth
TWO_MACS_FLOW_DIR := $(TWO_MACS_DIR)/flow
TWO_MACS_CORES ?= $(BACK_END_CORES)
TWO_MACS_ENV = DESIGN_NAME=$(TWO_MACS) RESULTS_DIR=$(TWO_MACS_FLOW_DIR) SYNTH_NETLIST=$(TWO_MACS_SYNTH_DIR)/$(TWO_MACS).v

# Compare the rebuilt netlists and final DEFs with those of runs 25 and 29
# The rule stands here because make expands its prerequisites as it reads them.
release-rebuild-check: $(FLOW_DIR)/6_final.odb $(ECO1_FLOW_DIR)/6_final.odb $(ECO1_DIR)/synth/$(TOP).v \
    $(TWO_MACS_FLOW_DIR)/6_final.odb $(TWO_MACS_SYNTH_DIR)/$(TWO_MACS).v
	sha256sum --strict -c runs/releases.sha256

.PHONY: two-macs-sources two-macs-synth two-macs-place two-macs-congestion two-macs-picture two-macs-units-picture \
    two-macs-gds

two-macs-sources: $(TWO_MACS_DIR)/derived

# Copy and patch the sources, then rename the top and set two MACs
$(TWO_MACS_DIR)/derived: $(ECO1_PATCH) $(TWO_MACS_DESIGN) $(ECO1_SOURCES)
	rm -rf $(TWO_MACS_DIR)/rtl $(TWO_MACS_DIR)/tb $(TWO_MACS_DIR)/model
	mkdir -p $(TWO_MACS_DIR)/rtl $(TWO_MACS_DIR)/tb $(TWO_MACS_DIR)/model
	cp $(RELEASE_RTL_FILES) $(TWO_MACS_DIR)/rtl/
	cp tb/*.sv tb/*.svh $(TWO_MACS_DIR)/tb/
	cp model/*.py $(TWO_MACS_DIR)/model/
	patch -p1 -d $(TWO_MACS_DIR) --no-backup-if-mismatch < $(ECO1_PATCH)
	sed -e 's/^module acs #($$/module $(TWO_MACS) #(/' -e 's/^  parameter int NUM_MACS = 1$$/  parameter int NUM_MACS = 2/' \
	    $(TWO_MACS_DIR)/rtl/acs.sv > $(TWO_MACS_DIR)/rtl/$(TWO_MACS).sv
	rm $(TWO_MACS_DIR)/rtl/acs.sv
	grep -q '^module $(TWO_MACS) #($$' $(TWO_MACS_DIR)/rtl/$(TWO_MACS).sv
	grep -q '^  parameter int NUM_MACS = 2$$' $(TWO_MACS_DIR)/rtl/$(TWO_MACS).sv
	touch $@

# Synthesis
two-macs-synth: $(TWO_MACS_SYNTH_DIR)/$(TWO_MACS).v

$(TWO_MACS_SYNTH_DIR)/$(TWO_MACS).v: SYNTH_DIR := $(TWO_MACS_SYNTH_DIR)
$(TWO_MACS_SYNTH_DIR)/$(TWO_MACS).v: RTL_FILES := $(TWO_MACS_RTL_FILES)
$(TWO_MACS_SYNTH_DIR)/$(TWO_MACS).v: TOP := $(TWO_MACS)
$(TWO_MACS_SYNTH_DIR)/$(TWO_MACS).v: $(TWO_MACS_DIR)/derived $(SDC_FILES) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, scan swap, grid and placement
$(TWO_MACS_FLOW_DIR)/1_2_scan.odb: $(TWO_MACS_SYNTH_DIR)/$(TWO_MACS).v flow/floorplan.tcl flow/scan.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	mkdir -p $(TWO_MACS_FLOW_DIR)
	$(TWO_MACS_ENV) $(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(TWO_MACS_FLOW_DIR)/1_floorplan.log

$(TWO_MACS_FLOW_DIR)/2_pdn.odb: $(TWO_MACS_FLOW_DIR)/1_2_scan.odb flow/pdn.tcl
	$(TWO_MACS_ENV) $(RUN_LAYOUT) flow/pdn.tcl 2>&1 | tee $(TWO_MACS_FLOW_DIR)/2_pdn.log

two-macs-place: $(TWO_MACS_FLOW_DIR)/3_place.odb

$(TWO_MACS_FLOW_DIR)/3_place.odb: $(TWO_MACS_FLOW_DIR)/2_pdn.odb flow/place.tcl flow/scan.tcl
	$(TWO_MACS_ENV) $(RUN_LAYOUT) flow/place.tcl 2>&1 | tee $(TWO_MACS_FLOW_DIR)/3_place.log

two-macs-congestion: $(TWO_MACS_FLOW_DIR)/3_place.odb flow/congestion.tcl scripts/congestion_map
	$(TWO_MACS_ENV) $(RUN_LAYOUT) flow/congestion.tcl 2>&1 | tee $(TWO_MACS_FLOW_DIR)/3_place_congestion.log
	scripts/congestion_map $(TWO_MACS_FLOW_DIR)/3_place.congestion.rpt $(TWO_MACS_FLOW_DIR)/3_place.def \
	    | tee $(TWO_MACS_FLOW_DIR)/3_place.congestion_map.txt

two-macs-picture: $(TWO_MACS_FLOW_DIR)/3_place.png

$(TWO_MACS_FLOW_DIR)/3_place.png: $(TWO_MACS_FLOW_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(TWO_MACS_FLOW_DIR)/3_place.def PICTURE_PNG=$@ $(DRAW_LAYOUT) flow/picture.tcl

# Placed cells coloured by unit, with each MAC's select traced from its operand registers
two-macs-units-picture: $(TWO_MACS_FLOW_DIR)/3_place_units.png

$(TWO_MACS_FLOW_DIR)/3_place_units.png: $(TWO_MACS_FLOW_DIR)/3_place.odb flow/picture_units.py
	$(PYTHON_EXE) flow/picture_units.py $(TWO_MACS_FLOW_DIR)/3_place.def $@ 2>&1 | tee $(TWO_MACS_FLOW_DIR)/3_place_units.log

# Clock tree, routing, fill, timing ECO and GDS
$(TWO_MACS_FLOW_DIR)/4_cts.odb: $(TWO_MACS_FLOW_DIR)/3_place.odb flow/cts.tcl flow/timing.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(TWO_MACS_ENV) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" NUM_CORES=$(TWO_MACS_CORES) $(RUN_LAYOUT) flow/cts.tcl 2>&1 | tee $(TWO_MACS_FLOW_DIR)/4_cts.log

$(TWO_MACS_FLOW_DIR)/5_route.odb: $(TWO_MACS_FLOW_DIR)/4_cts.odb flow/route.tcl
	$(TWO_MACS_ENV) NUM_CORES=$(TWO_MACS_CORES) $(RUN_LAYOUT) flow/route.tcl 2>&1 | tee $(TWO_MACS_FLOW_DIR)/5_route.log

$(TWO_MACS_FLOW_DIR)/6_1_fill.odb: $(TWO_MACS_FLOW_DIR)/5_route.odb flow/finish.tcl
	$(TWO_MACS_ENV) NUM_CORES=$(TWO_MACS_CORES) $(RUN_LAYOUT) flow/finish.tcl 2>&1 | tee $(TWO_MACS_FLOW_DIR)/6_1_fill.log

$(TWO_MACS_FLOW_DIR)/6_final.odb: $(TWO_MACS_FLOW_DIR)/6_1_fill.odb flow/eco.tcl
	$(TWO_MACS_ENV) NUM_CORES=$(TWO_MACS_CORES) $(RUN_LAYOUT) flow/eco.tcl 2>&1 | tee $(TWO_MACS_FLOW_DIR)/6_final.log

two-macs-gds: $(TWO_MACS_FLOW_DIR)/6_final.gds

$(TWO_MACS_FLOW_DIR)/6_final.gds: $(TWO_MACS_FLOW_DIR)/6_final.odb flow/gds.py
	$(MERGE_GDS) $(TWO_MACS_FLOW_DIR)/6_final.def $@ $(TWO_MACS) 2>&1 | tee $(TWO_MACS_FLOW_DIR)/6_final_gds.log

# Equivalence of the derivative's placed netlist with its RTL
.PHONY: two-macs-equiv

two-macs-equiv: TOP := $(TWO_MACS)
two-macs-equiv: RTL_FILES := $(TWO_MACS_RTL_FILES)
two-macs-equiv: SYNTH_DIR := $(TWO_MACS_SYNTH_DIR)
two-macs-equiv: EQUIV_LAYOUT := $(TWO_MACS_FLOW_DIR)/3_place.odb
two-macs-equiv: EQUIV_DIR = $(shell readlink -f build)/equiv_two_macs
two-macs-equiv: $(TWO_MACS_FLOW_DIR)/3_place.odb
	$(PROVE_EQUIVALENCE)

# Own checks on the two-MAC derivative's layout
# The derivative's flow writes no netlist after its ECO stage, so the netlist
# checks take one written from the final database. Every power ratio is taken
# to the derivative's own full load, on the sign-off's parasitics. Its standby
# tolerance is derived from its own netlist's leakage spread, because the
# releases' 3% came from release 1.0's netlist.
TWO_MACS_CHECKS_DIR := build/own_checks_two_macs
TWO_MACS_SIGNOFF_DIR ?= build/signoff-two-macs
TWO_MACS_NETLIST := $(TWO_MACS_CHECKS_DIR)/netlist/$(TWO_MACS).v
TWO_MACS_WORKLOADS := full_load,partial_load,idle,standby
TWO_MACS_CHECK_ARGS = --flow $(TWO_MACS_FLOW_DIR) --design $(TWO_MACS_DESIGN) --netlist $(TWO_MACS_NETLIST)

.PHONY: two-macs-netlist two-macs-scan-shift two-macs-xprop two-macs-clock-gating two-macs-power \
    two-macs-clock-bench two-macs-check-floorplan two-macs-own-checks

two-macs-netlist: $(TWO_MACS_FLOW_DIR)/6_final.odb
	mkdir -p $(dir $(TWO_MACS_NETLIST))
	LAYOUT_DB=$(TWO_MACS_FLOW_DIR)/6_final.odb NETLIST=$(TWO_MACS_NETLIST) $(RUN_LAYOUT) scripts/final_netlist.tcl \
	    2>&1 | tee $(TWO_MACS_CHECKS_DIR)/netlist.log

two-macs-scan-shift: two-macs-netlist
	scripts/scan_shift $(TWO_MACS_CHECK_ARGS) --work $(TWO_MACS_CHECKS_DIR)/scan_shift \
	    2>&1 | tee $(TWO_MACS_CHECKS_DIR)/scan_shift.log

two-macs-xprop: $(TWO_MACS_DIR)/derived
	mkdir -p $(TWO_MACS_CHECKS_DIR)
	scripts/xprop --design $(TWO_MACS_DESIGN) --work $(TWO_MACS_CHECKS_DIR)/xprop 2>&1 | tee $(TWO_MACS_CHECKS_DIR)/xprop.log

two-macs-clock-gating: two-macs-netlist
	scripts/clock_gating $(TWO_MACS_CHECK_ARGS) 2>&1 | tee $(TWO_MACS_CHECKS_DIR)/clock_gating.log

two-macs-power: $(TWO_MACS_DIR)/derived two-macs-netlist
	scripts/power $(TWO_MACS_CHECK_ARGS) --parasitics $(TWO_MACS_SIGNOFF_DIR)/parasitics \
	    --workloads $(TWO_MACS_WORKLOADS) --standby-tolerance derive --work $(TWO_MACS_CHECKS_DIR)/power \
	    2>&1 | tee $(TWO_MACS_CHECKS_DIR)/power.log

two-macs-clock-bench: $(TWO_MACS_DIR)/derived two-macs-netlist
	scripts/clock_bench $(TWO_MACS_CHECK_ARGS) --expect pass --work $(TWO_MACS_CHECKS_DIR)/clock_bench \
	    2>&1 | tee $(TWO_MACS_CHECKS_DIR)/clock_bench.log

two-macs-check-floorplan: $(TWO_MACS_FLOW_DIR)/3_place.odb
	mkdir -p $(TWO_MACS_CHECKS_DIR)
	$(TWO_MACS_ENV) LAYOUT_DEF=$(TWO_MACS_FLOW_DIR)/3_place.def SIGNOFF_CONFIG=signoff/acs_two_macs.toml \
	    $(RUN_LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(TWO_MACS_CHECKS_DIR)/check_floorplan.log

# Run them all and fail if any fails
two-macs-own-checks:
	status=0; \
	for check in two-macs-scan-shift two-macs-xprop two-macs-clock-gating two-macs-power two-macs-clock-bench \
	    two-macs-check-floorplan two-macs-current-density two-macs-current-density-bad-input; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Current density of the grid of release 1.1 and the derivative
# The currents of an IR run are scaled from its power to 1.25 times the full
# load given here, or the run's own power where none is. Both runs read take
# the sustained window: the derivative's sign-off, and for release 1.1 the
# analysis above, since its sign-off takes the whole full-load run. The bad-input
# targets must see the check fail, once with every limit at 1% and once with
# the first VDD rail segment longer than 2 um raised to 2 mA.
ECO1_FULL_LOAD_MW ?=
TWO_MACS_FULL_LOAD_MW ?=
ECO1_CURRENT_DEF ?= $(ECO1_FLOW_DIR)/6_final.def
TWO_MACS_CURRENT_DEF ?= $(TWO_MACS_FLOW_DIR)/6_final.def
ECO1_CURRENT_DIR := $(ECO1_CHECKS_DIR)/current_density
TWO_MACS_CURRENT_DIR := $(TWO_MACS_CHECKS_DIR)/current_density
ECO1_CURRENT_ARGS = --def $(ECO1_CURRENT_DEF) --sources signoff/acs_feed_points.toml \
    $(if $(ECO1_FULL_LOAD_MW),--full-load-mw $(ECO1_FULL_LOAD_MW))
TWO_MACS_CURRENT_ARGS = --def $(TWO_MACS_CURRENT_DEF) --sources signoff/acs_two_macs.toml \
    $(if $(TWO_MACS_FULL_LOAD_MW),--full-load-mw $(TWO_MACS_FULL_LOAD_MW))

# $(1) is the check's folder, $(2) the sign-off run and $(3) the level's arguments
define CURRENT_DENSITY_BAD_INPUTS
rm -rf $(1)/bad_limit $(1)/bad_segment
mkdir -p $(1)/bad_limit $(1)/bad_segment/ir
scripts/current_density $(3) --run $(2) --limit-scale 0.01 --expect fail --report $(1)/bad_limit/report.txt \
    2>&1 | tee $(1)/bad_limit/current_density.log
cp $(2)/report.json $(1)/bad_segment/
cp $(2)/ir/VSS.current.csv $(1)/bad_segment/ir/
awk -F, -v OFS=, 'NR > 1 && !raised && $$1 == "Metal1" && $$4 == "Metal1" && $$3 == $$6 && $$5 - $$2 > 2 \
    { $$7 = "2.0e-03"; raised = 1 } 1' \
    $(2)/ir/VDD.current.csv > $(1)/bad_segment/ir/VDD.current.csv
scripts/current_density $(3) --run $(1)/bad_segment --expect fail --report $(1)/bad_segment/report.txt \
    2>&1 | tee $(1)/bad_segment/current_density.log
endef

.PHONY: eco1-current-density eco1-current-density-bad-input two-macs-current-density \
    two-macs-current-density-bad-input

eco1-current-density:
	mkdir -p $(ECO1_CURRENT_DIR)
	scripts/current_density $(ECO1_CURRENT_ARGS) --run $(ECO1_SUSTAINED_DIR) --report $(ECO1_CURRENT_DIR)/report.txt \
	    2>&1 | tee $(ECO1_CURRENT_DIR)/current_density.log

eco1-current-density-bad-input:
	$(call CURRENT_DENSITY_BAD_INPUTS,$(ECO1_CURRENT_DIR),$(ECO1_SUSTAINED_DIR),$(ECO1_CURRENT_ARGS))

two-macs-current-density:
	mkdir -p $(TWO_MACS_CURRENT_DIR)
	scripts/current_density $(TWO_MACS_CURRENT_ARGS) --run $(TWO_MACS_SIGNOFF_DIR) \
	    --report $(TWO_MACS_CURRENT_DIR)/report.txt 2>&1 | tee $(TWO_MACS_CURRENT_DIR)/current_density.log

two-macs-current-density-bad-input:
	$(call CURRENT_DENSITY_BAD_INPUTS,$(TWO_MACS_CURRENT_DIR),$(TWO_MACS_SIGNOFF_DIR),$(TWO_MACS_CURRENT_ARGS))

# Quick sign-off and early sign-off of the derivative, as CI runs them
.PHONY: ci-two-macs two-macs-signoff-quick two-macs-early

ci-two-macs: two-macs-signoff-quick two-macs-place two-macs-equiv two-macs-early two-macs-check-floorplan

two-macs-signoff-quick: $(TWO_MACS_DIR)/derived
	signoff run signoff/acs_two_macs.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-two-macs-ci

two-macs-early: $(TWO_MACS_FLOW_DIR)/3_place.odb
	signoff run signoff/acs_two_macs.toml -j 4 --early $(TWO_MACS_FLOW_DIR)/3_place.def --out build/signoff-early-two-macs

# Whole sign-off of the derivative, with its timing record, bench, own checks and views
# Release 1.1's layout is then taken over the derivative's sustained window, for
# its power, IR drop and current density beside the derivative's.
TWO_MACS_SIGNOFF_JOBS ?= 6
TWO_MACS_RECORD_DIR := $(TWO_MACS_DIR)/record

.PHONY: signoff-two-macs two-macs-timing-record two-macs-final-picture

signoff-two-macs: two-macs-gds two-macs-final-picture eco1
	status=0; \
	signoff run signoff/acs_two_macs.toml -j $(TWO_MACS_SIGNOFF_JOBS) --out $(TWO_MACS_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory two-macs-timing-record || status=1; \
	$(MAKE) --no-print-directory bench-two-macs || status=1; \
	$(MAKE) --no-print-directory two-macs-own-checks || status=1; \
	$(MAKE) --no-print-directory two-macs-handoff || status=1; \
	$(MAKE) --no-print-directory two-macs-handoff-check || status=1; \
	$(MAKE) --no-print-directory eco1-sustained-analysis || status=1; \
	$(MAKE) --no-print-directory eco1-current-density || status=1; \
	$(MAKE) --no-print-directory eco1-current-density-bad-input || status=1; \
	exit $$status

two-macs-timing-record: $(TWO_MACS_FLOW_DIR)/6_final.odb
	mkdir -p $(TWO_MACS_RECORD_DIR)
	set -e; for pair in $(RECORD_CORNERS); do \
	    corner=$${pair%%:*}; \
	    $(TWO_MACS_ENV) RECORD_CORNER=$$corner RECORD_SPEF=$(TWO_MACS_SIGNOFF_DIR)/parasitics/$${pair#*:}.spef \
	        $(RUN_LAYOUT) scripts/timing_record.tcl 2>&1 | tee $(TWO_MACS_RECORD_DIR)/$$corner.log; \
	done

two-macs-final-picture: $(TWO_MACS_FLOW_DIR)/6_final_routed.png

$(TWO_MACS_FLOW_DIR)/6_final_routed.png: $(TWO_MACS_FLOW_DIR)/6_final.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py $< $@

# Views for chip integration of the two-MAC derivative
# Every view file and the Liberty cell are named after the derivative's top,
# so that both products can stand in one chip library. The parasitics are
# copied from the derivative's sign-off. No rule here makes them, because a run
# of the extraction alone would empty the sign-off folder.
TWO_MACS_HANDOFF_DIR := $(TWO_MACS_FLOW_DIR)/handoff
TWO_MACS_PARASITICS = $(TWO_MACS_SIGNOFF_DIR)/parasitics
TWO_MACS_HANDOFF_VIEWS := $(addprefix $(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS),.v .lef .spef _max.spef _min.spef)
TWO_MACS_HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS)_$(mode).sdc)
TWO_MACS_HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS)_$(corner).lib)
TWO_MACS_HANDOFF_ENV = $(TWO_MACS_ENV) HANDOFF_DIR=$(TWO_MACS_HANDOFF_DIR) NUM_CORES=$(TWO_MACS_CORES)

.PHONY: two-macs-handoff two-macs-handoff-check

two-macs-handoff: $(TWO_MACS_FLOW_DIR)/6_final.gds $(TWO_MACS_HANDOFF_VIEWS) $(TWO_MACS_HANDOFF_CONSTRAINTS) \
    $(TWO_MACS_HANDOFF_MODELS) $(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS)_antennas.rst

$(TWO_MACS_HANDOFF_VIEWS) &: $(TWO_MACS_FLOW_DIR)/6_final.odb $(TWO_MACS_PARASITICS)/slow_1p08V_125C.spef flow/handoff.tcl
	mkdir -p $(TWO_MACS_HANDOFF_DIR)
	$(TWO_MACS_HANDOFF_ENV) HANDOFF_SPEF_DIR=$(TWO_MACS_PARASITICS) $(RUN_LAYOUT) flow/handoff.tcl \
	    2>&1 | tee $(TWO_MACS_HANDOFF_DIR)/views.log

$(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS)_%.sdc: $(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS)_max.spef $(SDC_FILES) flow/handoff.tcl
	$(TWO_MACS_HANDOFF_ENV) HANDOFF_MODE=$* $(RUN_LAYOUT) flow/handoff.tcl 2>&1 | tee $(TWO_MACS_HANDOFF_DIR)/constraints_$*.log

$(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS)_%.lib: $(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS)_func.sdc $(TWO_MACS_HANDOFF_VIEWS) flow/handoff.tcl
	$(TWO_MACS_HANDOFF_ENV) HANDOFF_CORNER=$* $(RUN_LAYOUT) flow/handoff.tcl 2>&1 | tee $(TWO_MACS_HANDOFF_DIR)/model_$*.log

$(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS)_antennas.rst: $(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS).lef scripts/pin_antennas
	scripts/pin_antennas --cell $(TWO_MACS) --def $(TWO_MACS_FLOW_DIR)/6_final.def --abstract $(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS).lef \
	    --csv $(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS)_antennas.csv --rst $@ 2>&1 | tee $(TWO_MACS_HANDOFF_DIR)/antennas.log

# Timing models against the netlist and its parasitics at every corner
two-macs-handoff-check: $(TWO_MACS_HANDOFF_VIEWS) $(TWO_MACS_HANDOFF_DIR)/$(TWO_MACS)_func.sdc $(TWO_MACS_HANDOFF_MODELS) \
    scripts/timing_model_check scripts/port_timing.tcl
	scripts/timing_model_check --cell $(TWO_MACS) --timer "$(RUN_LAYOUT)" --threads $(TWO_MACS_CORES) \
	    --handoff $(TWO_MACS_HANDOFF_DIR) 2>&1 | tee $(TWO_MACS_HANDOFF_DIR)/model_check.log

# Compact derivative
# Release 2.0's design, RTL, testbench and model unchanged, with the top
# renamed acs_compact so that its netlist and views name their own product. It
# is laid out again on a smaller outline, with a floorplan drawn for two MACs
# and spare cells.
COMPACT := acs_compact
COMPACT_DIR := build/compact
COMPACT_DESIGN := designs/acs_compact.json
COMPACT_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["files"]))')
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth

.PHONY: compact-sources compact-synth

compact-sources: $(COMPACT_DIR)/derived

# Copy the derivative's sources and rename the top in the RTL and the benches
# The derivative's copy is listed as well, so that a fault planted in it is
# carried over. Its files wait for the copy to be made again, since under -j
# make would otherwise look for them while the copy is removed.
$(TWO_MACS_DIR)/rtl/%.sv: $(TWO_MACS_DIR)/derived ;

$(COMPACT_DIR)/derived: $(TWO_MACS_DIR)/derived $(wildcard $(TWO_MACS_DIR)/rtl/*.sv) $(COMPACT_DESIGN)
	rm -rf $(COMPACT_DIR)/rtl $(COMPACT_DIR)/tb $(COMPACT_DIR)/model
	mkdir -p $(COMPACT_DIR)/rtl $(COMPACT_DIR)/tb $(COMPACT_DIR)/model
	cp $(TWO_MACS_DIR)/rtl/*.sv $(COMPACT_DIR)/rtl/
	cp $(TWO_MACS_DIR)/tb/*.sv $(TWO_MACS_DIR)/tb/*.svh $(COMPACT_DIR)/tb/
	cp $(TWO_MACS_DIR)/model/*.py $(COMPACT_DIR)/model/
	sed -e 's/^module $(TWO_MACS) #($$/module $(COMPACT) #(/' $(TWO_MACS_DIR)/rtl/$(TWO_MACS).sv > $(COMPACT_DIR)/rtl/$(COMPACT).sv
	rm $(COMPACT_DIR)/rtl/$(TWO_MACS).sv
	sed -i -e 's/^  $(TWO_MACS) dut ($$/  $(COMPACT) dut (/' $(COMPACT_DIR)/tb/acs_tb.sv
	grep -q '^module $(COMPACT) #($$' $(COMPACT_DIR)/rtl/$(COMPACT).sv
	grep -q '^  parameter int NUM_MACS = 2$$' $(COMPACT_DIR)/rtl/$(COMPACT).sv
	grep -q '^  $(COMPACT) dut ($$' $(COMPACT_DIR)/tb/acs_tb.sv
	! grep -rqE '^ *(module +)?$(TWO_MACS)\b' $(COMPACT_DIR)/rtl $(COMPACT_DIR)/tb
	touch $@

# Synthesis
compact-synth: $(COMPACT_SYNTH_DIR)/$(COMPACT).v

$(COMPACT_SYNTH_DIR)/$(COMPACT).v: SYNTH_DIR := $(COMPACT_SYNTH_DIR)
$(COMPACT_SYNTH_DIR)/$(COMPACT).v: RTL_FILES := $(COMPACT_RTL_FILES)
$(COMPACT_SYNTH_DIR)/$(COMPACT).v: TOP := $(COMPACT)
$(COMPACT_SYNTH_DIR)/$(COMPACT).v: $(COMPACT_DIR)/derived $(SDC_FILES) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, scan swap, grid and placement
# ARRANGEMENT=column_macs in the environment draws the other arrangement of
# the floorplan; give it a folder of its own with COMPACT_FLOW_DIR.
COMPACT_FLOW_DIR ?= $(COMPACT_DIR)/flow
COMPACT_CORES ?= $(BACK_END_CORES)
COMPACT_CONFIG := flow/config_compact.tcl
COMPACT_ENV = DESIGN_NAME=$(COMPACT) RESULTS_DIR=$(COMPACT_FLOW_DIR) SYNTH_NETLIST=$(COMPACT_SYNTH_DIR)/$(COMPACT).v \
    FLOW_LEVEL_CONFIG=$(COMPACT_CONFIG)
COMPACT_FLOOR_SCRIPTS := flow/floorplan.tcl flow/macros_compact.tcl flow/scan.tcl $(COMPACT_CONFIG) $(FLOW_SCRIPTS)

.PHONY: compact-floorplan compact-place compact-congestion

compact-floorplan: $(COMPACT_FLOW_DIR)/2_pdn.odb

$(COMPACT_FLOW_DIR)/1_2_scan.odb: $(COMPACT_SYNTH_DIR)/$(COMPACT).v $(COMPACT_FLOOR_SCRIPTS) $(SDC_FILES)
	mkdir -p $(COMPACT_FLOW_DIR)
	$(COMPACT_ENV) $(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(COMPACT_FLOW_DIR)/1_floorplan.log

$(COMPACT_FLOW_DIR)/2_pdn.odb: $(COMPACT_FLOW_DIR)/1_2_scan.odb flow/pdn.tcl
	$(COMPACT_ENV) $(RUN_LAYOUT) flow/pdn.tcl 2>&1 | tee $(COMPACT_FLOW_DIR)/2_pdn.log

compact-place: $(COMPACT_FLOW_DIR)/3_place.odb

$(COMPACT_FLOW_DIR)/3_place.odb: $(COMPACT_FLOW_DIR)/2_pdn.odb flow/place.tcl flow/scan.tcl flow/spares.tcl
	$(COMPACT_ENV) $(RUN_LAYOUT) flow/place.tcl 2>&1 | tee $(COMPACT_FLOW_DIR)/3_place.log

# Placement judgement over global routes: congestion map, coefficient reads and root-gate enables
compact-congestion: $(COMPACT_FLOW_DIR)/3_place.odb flow/congestion.tcl scripts/congestion_map
	$(COMPACT_ENV) $(RUN_LAYOUT) flow/congestion.tcl 2>&1 | tee $(COMPACT_FLOW_DIR)/3_place_congestion.log
	scripts/congestion_map $(COMPACT_FLOW_DIR)/3_place.congestion.rpt $(COMPACT_FLOW_DIR)/3_place.def \
	    | tee $(COMPACT_FLOW_DIR)/3_place.congestion_map.txt

# Clock tree, routing, fill, timing ECO and GDS
$(COMPACT_FLOW_DIR)/4_cts.odb: $(COMPACT_FLOW_DIR)/3_place.odb flow/cts.tcl flow/timing.tcl $(FLOW_SCRIPTS) $(COMPACT_CONFIG) $(SDC_FILES)
	$(COMPACT_ENV) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" NUM_CORES=$(COMPACT_CORES) $(RUN_LAYOUT) flow/cts.tcl 2>&1 | tee $(COMPACT_FLOW_DIR)/4_cts.log

$(COMPACT_FLOW_DIR)/5_route.odb: $(COMPACT_FLOW_DIR)/4_cts.odb flow/route.tcl
	$(COMPACT_ENV) NUM_CORES=$(COMPACT_CORES) $(RUN_LAYOUT) flow/route.tcl 2>&1 | tee $(COMPACT_FLOW_DIR)/5_route.log

$(COMPACT_FLOW_DIR)/6_1_fill.odb: $(COMPACT_FLOW_DIR)/5_route.odb flow/finish.tcl
	$(COMPACT_ENV) NUM_CORES=$(COMPACT_CORES) $(RUN_LAYOUT) flow/finish.tcl 2>&1 | tee $(COMPACT_FLOW_DIR)/6_1_fill.log

$(COMPACT_FLOW_DIR)/6_final.odb: $(COMPACT_FLOW_DIR)/6_1_fill.odb flow/eco.tcl
	$(COMPACT_ENV) NUM_CORES=$(COMPACT_CORES) $(RUN_LAYOUT) flow/eco.tcl 2>&1 | tee $(COMPACT_FLOW_DIR)/6_final.log

.PHONY: compact-gds compact-picture compact-units-picture compact-final-picture

compact-gds: $(COMPACT_FLOW_DIR)/6_final.gds

$(COMPACT_FLOW_DIR)/6_final.gds: $(COMPACT_FLOW_DIR)/6_final.odb flow/gds.py
	$(MERGE_GDS) $(COMPACT_FLOW_DIR)/6_final.def $@ $(COMPACT) 2>&1 | tee $(COMPACT_FLOW_DIR)/6_final_gds.log

# Pictures: placed cells by unit, and the routed layout from the GDS
compact-units-picture: $(COMPACT_FLOW_DIR)/3_place_units.png

$(COMPACT_FLOW_DIR)/3_place_units.png: $(COMPACT_FLOW_DIR)/3_place.odb flow/picture_units.py
	$(PYTHON_EXE) flow/picture_units.py $(COMPACT_FLOW_DIR)/3_place.def $@ 2>&1 | tee $(COMPACT_FLOW_DIR)/3_place_units.log

compact-final-picture: $(COMPACT_FLOW_DIR)/6_final_routed.png

$(COMPACT_FLOW_DIR)/6_final_routed.png: $(COMPACT_FLOW_DIR)/6_final.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py $< $@

# Equivalence of the compact's placed netlist with its RTL
.PHONY: compact-equiv

compact-equiv: TOP := $(COMPACT)
compact-equiv: RTL_FILES := $(COMPACT_RTL_FILES)
compact-equiv: SYNTH_DIR := $(COMPACT_SYNTH_DIR)
compact-equiv: EQUIV_LAYOUT := $(COMPACT_FLOW_DIR)/3_place.odb
compact-equiv: EQUIV_DIR = $(shell readlink -f build)/equiv_compact
compact-equiv: $(COMPACT_FLOW_DIR)/3_place.odb
	$(PROVE_EQUIVALENCE)

# Quick and early sign-off of the compact, as CI runs them
.PHONY: ci-compact compact-signoff-quick compact-early

ci-compact: compact-signoff-quick compact-place compact-equiv compact-early compact-check-floorplan

compact-signoff-quick: $(COMPACT_DIR)/derived
	signoff run signoff/acs_compact.toml -j 4 --only lock,design,bench --out build/signoff-compact-ci

compact-early: $(COMPACT_FLOW_DIR)/3_place.odb
	signoff run signoff/acs_compact.toml -j 4 --early $(COMPACT_FLOW_DIR)/3_place.def --out build/signoff-early-compact

# Own checks on the compact derivative's layout
# The same checks as the two-MAC derivative's, on a netlist written from the
# final database. The spare cells are counted apart by the scan, gating and
# power checks and by the floorplan check, and a spare that is of an unknown
# kind, has an input that no tie cell drives, or drives anything fails them.
COMPACT_CHECKS_DIR := build/own_checks_compact
COMPACT_NETLIST := $(COMPACT_CHECKS_DIR)/netlist/$(COMPACT).v
COMPACT_WORKLOADS := full_load,partial_load,idle,standby
COMPACT_CHECK_ARGS = --flow $(COMPACT_FLOW_DIR) --design $(COMPACT_DESIGN) --netlist $(COMPACT_NETLIST)

.PHONY: compact-netlist compact-scan-shift compact-xprop compact-clock-gating compact-power compact-clock-bench \
    compact-check-floorplan compact-spares-bad-input compact-own-checks

compact-netlist: $(COMPACT_FLOW_DIR)/6_final.odb
	mkdir -p $(dir $(COMPACT_NETLIST))
	LAYOUT_DB=$(COMPACT_FLOW_DIR)/6_final.odb NETLIST=$(COMPACT_NETLIST) $(RUN_LAYOUT) scripts/final_netlist.tcl \
	    2>&1 | tee $(COMPACT_CHECKS_DIR)/netlist.log

compact-scan-shift: compact-netlist
	scripts/scan_shift $(COMPACT_CHECK_ARGS) --work $(COMPACT_CHECKS_DIR)/scan_shift \
	    2>&1 | tee $(COMPACT_CHECKS_DIR)/scan_shift.log

compact-xprop: $(COMPACT_DIR)/derived
	mkdir -p $(COMPACT_CHECKS_DIR)
	scripts/xprop --design $(COMPACT_DESIGN) --work $(COMPACT_CHECKS_DIR)/xprop 2>&1 | tee $(COMPACT_CHECKS_DIR)/xprop.log

compact-clock-gating: compact-netlist
	scripts/clock_gating $(COMPACT_CHECK_ARGS) 2>&1 | tee $(COMPACT_CHECKS_DIR)/clock_gating.log

compact-power: $(COMPACT_DIR)/derived compact-netlist
	scripts/power $(COMPACT_CHECK_ARGS) --parasitics $(COMPACT_SIGNOFF_DIR)/parasitics \
	    --workloads $(COMPACT_WORKLOADS) --standby-tolerance derive --work $(COMPACT_CHECKS_DIR)/power \
	    2>&1 | tee $(COMPACT_CHECKS_DIR)/power.log

# The clock-request bench watches every clock gate of the netlist and asks
# each to belong to a unit; the spare clock gates are watched apart and must
# stay closed.
compact-clock-bench: $(COMPACT_DIR)/derived compact-netlist
	scripts/clock_bench $(COMPACT_CHECK_ARGS) --expect pass --work $(COMPACT_CHECKS_DIR)/clock_bench \
	    2>&1 | tee $(COMPACT_CHECKS_DIR)/clock_bench.log

compact-check-floorplan: $(COMPACT_FLOW_DIR)/3_place.odb
	mkdir -p $(COMPACT_CHECKS_DIR)
	$(COMPACT_ENV) LAYOUT_DEF=$(COMPACT_FLOW_DIR)/3_place.def SIGNOFF_CONFIG=signoff/acs_compact.toml \
	    $(RUN_LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(COMPACT_CHECKS_DIR)/check_floorplan.log

# Spare rules on bad copies of the netlist
# Each copy breaks one rule: a spare of a kind that no cluster holds, a spare
# gate input driven by clk, and a design-named buffer on a spare tie's output.
# Every check that counts spares must fail on each copy with that rule's miss.
COMPACT_SPARE_BAD_DIR := $(COMPACT_CHECKS_DIR)/spares_bad_input

compact-spares-bad-input: compact-netlist
	rm -rf $(COMPACT_SPARE_BAD_DIR)
	mkdir -p $(COMPACT_SPARE_BAD_DIR)
	tie_net=$$(sed -n 's/^ *sg13g2_tielo \\\?spare_[^ ]* *(\.L_LO(\([^)]*\)));$$/\1/p' $(COMPACT_NETLIST) | head -n 1); \
	test -n "$$tie_net" || { echo "spares: no spare tie cell in $(COMPACT_NETLIST)"; exit 1; }; \
	sed -e '$$d' $(COMPACT_NETLIST) > $(COMPACT_SPARE_BAD_DIR)/kind.v; \
	echo " sg13g2_nand3_1 spare_bad_kind (.A($$tie_net), .B($$tie_net), .C($$tie_net));" >> $(COMPACT_SPARE_BAD_DIR)/kind.v; \
	echo "endmodule" >> $(COMPACT_SPARE_BAD_DIR)/kind.v; \
	sed -e '$$d' $(COMPACT_NETLIST) > $(COMPACT_SPARE_BAD_DIR)/drives.v; \
	echo " sg13g2_buf_1 bad_spare_load (.A($$tie_net));" >> $(COMPACT_SPARE_BAD_DIR)/drives.v; \
	echo "endmodule" >> $(COMPACT_SPARE_BAD_DIR)/drives.v
	awk '/^ *sg13g2_nand2_1 \\?spare_/ && !done { inside = 1 } \
	    inside && sub(/\.A\([^)]*\)/, ".A(clk)") { done = 1 } \
	    inside && /\);$$/ { inside = 0 } 1; END { exit !done }' \
	    $(COMPACT_NETLIST) > $(COMPACT_SPARE_BAD_DIR)/untied.v
	status=0; \
	for case in kind:none.of.the.spare.kinds untied:driven.by.port.clk drives:drives.bad_spare_load; do \
	    name=$${case%%:*}; pattern=$${case#*:}; \
	    for check in scan_shift clock_gating power; do \
	        log=$(COMPACT_SPARE_BAD_DIR)/$${name}_$$check.log; \
	        work="--work $(COMPACT_SPARE_BAD_DIR)/$${name}_$$check"; \
	        if [ $$check = clock_gating ]; then work=""; fi; \
	        scripts/$$check --flow $(COMPACT_FLOW_DIR) --design $(COMPACT_DESIGN) \
	            --netlist $(COMPACT_SPARE_BAD_DIR)/$$name.v $$work > $$log 2>&1; \
	        code=$$?; \
	        if [ $$code -eq 1 ] && grep -q "MISS spare .*$$pattern" $$log; then \
	            echo "spares: $$check fails on $$name as it must: $$(grep -m 1 "MISS spare" $$log)"; \
	        else \
	            echo "spares: $$check does not fail on $$name with its miss (exit $$code, log $$log)"; status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# Run them all and fail if any fails
compact-own-checks:
	status=0; \
	for check in compact-scan-shift compact-xprop compact-clock-gating compact-power compact-clock-bench \
	    compact-check-floorplan compact-spares-bad-input compact-current-density compact-current-density-bad-input; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Current density of the compact grid
# The currents of the compact sign-off's IR run are scaled to 1.25 times the
# full load given here, or the run's own power where none is. The feed points
# are the compact grid's taps in its sign-off configuration.
COMPACT_FULL_LOAD_MW ?=
COMPACT_CURRENT_DEF ?= $(COMPACT_FLOW_DIR)/6_final.def
COMPACT_CURRENT_DIR := $(COMPACT_CHECKS_DIR)/current_density
COMPACT_CURRENT_ARGS = --def $(COMPACT_CURRENT_DEF) --sources signoff/acs_compact.toml \
    $(if $(COMPACT_FULL_LOAD_MW),--full-load-mw $(COMPACT_FULL_LOAD_MW))

.PHONY: compact-current-density compact-current-density-bad-input

compact-current-density:
	mkdir -p $(COMPACT_CURRENT_DIR)
	scripts/current_density $(COMPACT_CURRENT_ARGS) --run $(COMPACT_SIGNOFF_DIR) \
	    --report $(COMPACT_CURRENT_DIR)/report.txt 2>&1 | tee $(COMPACT_CURRENT_DIR)/current_density.log

compact-current-density-bad-input:
	$(call CURRENT_DENSITY_BAD_INPUTS,$(COMPACT_CURRENT_DIR),$(COMPACT_SIGNOFF_DIR),$(COMPACT_CURRENT_ARGS))

# Testbench runs of the compact on its own sources, outside CI
COMPACT_BENCH_DIR := $(COMPACT_DIR)/bench

.PHONY: bench-compact

bench-compact: compact-sources
	mkdir -p $(COMPACT_BENCH_DIR)
	scripts/bench_two_macs --design $(COMPACT_DESIGN) --configuration signoff/acs_compact.toml \
	    --work $(COMPACT_BENCH_DIR) 2>&1 | tee $(COMPACT_BENCH_DIR)/summary.log

# Whole sign-off of the compact, with its timing record, bench, own checks and views
COMPACT_SIGNOFF_JOBS ?= 6
COMPACT_SIGNOFF_DIR ?= build/signoff-compact
COMPACT_RECORD_DIR := $(COMPACT_DIR)/record

.PHONY: signoff-compact compact-timing-record

signoff-compact: compact-gds compact-final-picture compact-units-picture
	status=0; \
	signoff run signoff/acs_compact.toml -j $(COMPACT_SIGNOFF_JOBS) --out $(COMPACT_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory compact-timing-record || status=1; \
	$(MAKE) --no-print-directory bench-compact || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-handoff || status=1; \
	$(MAKE) --no-print-directory compact-handoff-check || status=1; \
	exit $$status

compact-timing-record: $(COMPACT_FLOW_DIR)/6_final.odb
	mkdir -p $(COMPACT_RECORD_DIR)
	set -e; for pair in $(RECORD_CORNERS); do \
	    corner=$${pair%%:*}; \
	    $(COMPACT_ENV) RECORD_CORNER=$$corner RECORD_SPEF=$(COMPACT_SIGNOFF_DIR)/parasitics/$${pair#*:}.spef \
	        $(RUN_LAYOUT) scripts/timing_record.tcl 2>&1 | tee $(COMPACT_RECORD_DIR)/$$corner.log; \
	done

# Views for chip integration of the compact
# Every view and the Liberty cell are named acs_compact, and the parasitics are
# copied from the compact's sign-off, as for the two-MAC derivative.
COMPACT_HANDOFF_DIR := $(COMPACT_FLOW_DIR)/handoff
COMPACT_PARASITICS = $(COMPACT_SIGNOFF_DIR)/parasitics
COMPACT_HANDOFF_VIEWS := $(addprefix $(COMPACT_HANDOFF_DIR)/$(COMPACT),.v .lef .spef _max.spef _min.spef)
COMPACT_HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(COMPACT_HANDOFF_DIR)/$(COMPACT)_$(mode).sdc)
COMPACT_HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(COMPACT_HANDOFF_DIR)/$(COMPACT)_$(corner).lib)
COMPACT_HANDOFF_ENV = $(COMPACT_ENV) HANDOFF_DIR=$(COMPACT_HANDOFF_DIR) NUM_CORES=$(COMPACT_CORES)

.PHONY: compact-handoff compact-handoff-check

compact-handoff: $(COMPACT_FLOW_DIR)/6_final.gds $(COMPACT_HANDOFF_VIEWS) $(COMPACT_HANDOFF_CONSTRAINTS) \
    $(COMPACT_HANDOFF_MODELS) $(COMPACT_HANDOFF_DIR)/$(COMPACT)_antennas.rst

$(COMPACT_HANDOFF_VIEWS) &: $(COMPACT_FLOW_DIR)/6_final.odb $(COMPACT_PARASITICS)/slow_1p08V_125C.spef flow/handoff.tcl
	mkdir -p $(COMPACT_HANDOFF_DIR)
	$(COMPACT_HANDOFF_ENV) HANDOFF_SPEF_DIR=$(COMPACT_PARASITICS) $(RUN_LAYOUT) flow/handoff.tcl \
	    2>&1 | tee $(COMPACT_HANDOFF_DIR)/views.log

$(COMPACT_HANDOFF_DIR)/$(COMPACT)_%.sdc: $(COMPACT_HANDOFF_DIR)/$(COMPACT)_max.spef $(SDC_FILES) flow/handoff.tcl
	$(COMPACT_HANDOFF_ENV) HANDOFF_MODE=$* $(RUN_LAYOUT) flow/handoff.tcl 2>&1 | tee $(COMPACT_HANDOFF_DIR)/constraints_$*.log

$(COMPACT_HANDOFF_DIR)/$(COMPACT)_%.lib: $(COMPACT_HANDOFF_DIR)/$(COMPACT)_func.sdc $(COMPACT_HANDOFF_VIEWS) flow/handoff.tcl
	$(COMPACT_HANDOFF_ENV) HANDOFF_CORNER=$* $(RUN_LAYOUT) flow/handoff.tcl 2>&1 | tee $(COMPACT_HANDOFF_DIR)/model_$*.log

$(COMPACT_HANDOFF_DIR)/$(COMPACT)_antennas.rst: $(COMPACT_HANDOFF_DIR)/$(COMPACT).lef scripts/pin_antennas
	scripts/pin_antennas --cell $(COMPACT) --def $(COMPACT_FLOW_DIR)/6_final.def --abstract $(COMPACT_HANDOFF_DIR)/$(COMPACT).lef \
	    --csv $(COMPACT_HANDOFF_DIR)/$(COMPACT)_antennas.csv --rst $@ 2>&1 | tee $(COMPACT_HANDOFF_DIR)/antennas.log

# Timing models against the netlist and its parasitics at every corner
compact-handoff-check: $(COMPACT_HANDOFF_VIEWS) $(COMPACT_HANDOFF_DIR)/$(COMPACT)_func.sdc $(COMPACT_HANDOFF_MODELS) \
    scripts/timing_model_check scripts/port_timing.tcl
	scripts/timing_model_check --cell $(COMPACT) --timer "$(RUN_LAYOUT)" --threads $(COMPACT_CORES) \
	    --handoff $(COMPACT_HANDOFF_DIR) 2>&1 | tee $(COMPACT_HANDOFF_DIR)/model_check.log

# Release 3.0's netlist and layout join the release rebuild check here, where
# the compact's folders are defined.
release-rebuild-check: $(COMPACT_FLOW_DIR)/6_final.odb $(COMPACT_SYNTH_DIR)/$(COMPACT).v

# Engineering change 2
# The compact's sources are copied and patched, the patched RTL is synthesized
# for the equivalence check, and the change is made in metal on the routed
# database of release 3.0 with its spare cells.
ECO2_DIR := build/compact_eco2
ECO2_PATCH := eco/eco2.patch
ECO2_DESIGN := eco/acs_compact_eco2.json
ECO2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NAMED_DIR := $(ECO2_DIR)/synth_named

.PHONY: eco2-sources eco2-synth

eco2-sources: $(ECO2_DIR)/patched

$(COMPACT_DIR)/rtl/%.sv: $(COMPACT_DIR)/derived ;

$(ECO2_DIR)/patched: $(COMPACT_DIR)/derived $(wildcard $(COMPACT_DIR)/rtl/*.sv) $(ECO2_PATCH) $(ECO2_DESIGN)
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/model
	mkdir -p $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/model
	cp $(COMPACT_DIR)/rtl/*.sv $(ECO2_DIR)/rtl/
	cp $(COMPACT_DIR)/tb/*.sv $(COMPACT_DIR)/tb/*.svh $(ECO2_DIR)/tb/
	cp $(COMPACT_DIR)/model/*.py $(ECO2_DIR)/model/
	patch -p1 -d $(ECO2_DIR) --no-backup-if-mismatch < $(ECO2_PATCH)
	touch $@

# Synthesis of the patched RTL, for the equivalence check
eco2-synth: $(ECO2_SYNTH_DIR)/$(COMPACT).v

$(ECO2_SYNTH_DIR)/$(COMPACT).v: SYNTH_DIR := $(ECO2_SYNTH_DIR)
$(ECO2_SYNTH_DIR)/$(COMPACT).v: RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2_SYNTH_DIR)/$(COMPACT).v: TOP := $(COMPACT)
$(ECO2_SYNTH_DIR)/$(COMPACT).v: $(ECO2_DIR)/patched $(SDC_FILES) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Metal-only change on release 3.0's routed database
# The taps are found on release 3.0's final netlist: the loads in the
# monitor's frame logic of nets that also serve other logic, which take a
# path's stall as a restart with its enable bit clear.
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_ENV = $(COMPACT_ENV) RESULTS_DIR=$(ECO2_FLOW_DIR) NUM_CORES=$(COMPACT_CORES)

.PHONY: eco2 eco2-gds

$(ECO2_FLOW_DIR)/release_3.0.v: $(COMPACT_FLOW_DIR)/6_final.odb scripts/final_netlist.tcl
	mkdir -p $(ECO2_FLOW_DIR)
	LAYOUT_DB=$(COMPACT_FLOW_DIR)/6_final.odb NETLIST=$@ $(RUN_LAYOUT) scripts/final_netlist.tcl \
	    2>&1 | tee $(ECO2_FLOW_DIR)/release_3.0_netlist.log

$(ECO2_FLOW_DIR)/6_taps.txt: $(ECO2_FLOW_DIR)/release_3.0.v flow/eco2_frontier.py
	flow/eco2_frontier.py --netlist $< --liberty $(CELL_LIB_SLOW) --out $@ 2>&1 | tee $(ECO2_FLOW_DIR)/6_taps.log

eco2: $(ECO2_FLOW_DIR)/6_final.gds $(ECO2_NAMED_DIR)/$(COMPACT).v

# Release 3.1 is compared byte for byte with run 35 as the others are
release-rebuild-check: $(ECO2_FLOW_DIR)/6_final.odb $(ECO2_SYNTH_DIR)/$(COMPACT).v

# The stage runs again, at most twice, leaving out of its clock taps the
# ungated leaves on which the typical corner's clock slew step finds a clock
# pin over 145 ps; that step exits with 3 for such a round and 1 on an error.
$(ECO2_FLOW_DIR)/6_final.odb: $(COMPACT_FLOW_DIR)/6_final.odb $(ECO2_FLOW_DIR)/6_taps.txt flow/eco2.tcl flow/timing.tcl \
    flow/eco2_clock_slew.tcl $(FLOW_SCRIPTS) $(COMPACT_CONFIG)
	rm -f $(ECO2_FLOW_DIR)/6_avoid.txt
	touch $(ECO2_FLOW_DIR)/6_avoid.txt
	for round in 1 2 3; do \
	    $(ECO2_ENV) ECO_START=$(COMPACT_FLOW_DIR)/6_final.odb ECO_TAPS=$(ECO2_FLOW_DIR)/6_taps.txt \
	        ECO_STITCH_LOG=$(COMPACT_FLOW_DIR)/3_place.log ECO_AVOID=$(ECO2_FLOW_DIR)/6_avoid.txt \
	        $(RUN_LAYOUT) flow/eco2.tcl 2>&1 | tee $(ECO2_FLOW_DIR)/6_final.log || exit 1; \
	    status=0; \
	    ECO_DB=$@ ECO_SPEF=$(ECO2_FLOW_DIR)/6_final.spef ECO_REPORT=$(ECO2_FLOW_DIR)/6_final.clock_slew.txt \
	        ECO_AVOID=$(ECO2_FLOW_DIR)/6_avoid.txt $(RUN_LAYOUT) flow/eco2_clock_slew.tcl \
	        > $(ECO2_FLOW_DIR)/6_clock_slew.log 2>&1 || status=$$?; \
	    tail -1 $(ECO2_FLOW_DIR)/6_clock_slew.log; \
	    [ $$status = 0 ] && exit 0; \
	    [ $$status = 3 ] || exit 1; \
	done; \
	echo "eco2: clock pins over the slew limit after three rounds"; exit 1

eco2-gds: $(ECO2_FLOW_DIR)/6_final.gds

# The synthesized netlist with the change's registers named as the spare
# flops that hold them, for the equivalence check

$(ECO2_NAMED_DIR)/$(COMPACT).v: $(ECO2_SYNTH_DIR)/$(COMPACT).v $(ECO2_FLOW_DIR)/6_final.odb flow/eco2_names.py
	mkdir -p $(ECO2_NAMED_DIR)
	flow/eco2_names.py --netlist $(ECO2_SYNTH_DIR)/$(COMPACT).v --spares $(ECO2_FLOW_DIR)/6_final.spares_used.txt \
	    --out $@ 2>&1 | tee $(ECO2_NAMED_DIR)/names.log

$(ECO2_FLOW_DIR)/6_final.gds: $(ECO2_FLOW_DIR)/6_final.odb flow/gds.py
	$(MERGE_GDS) $(ECO2_FLOW_DIR)/6_final.def $@ $(COMPACT) 2>&1 | tee $(ECO2_FLOW_DIR)/6_final_gds.log

# Own checks on the changed layout
# The checks read the stage's list of used spares: those count as design
# cells, and the unused ones stay apart as in release 3.0. The chains are the
# stitching step's, with the lengths the stage reports for the chains it
# changed.
ECO2_CHECKS_DIR := build/own_checks_eco2
ECO2_NETLIST := $(ECO2_CHECKS_DIR)/netlist/$(COMPACT).v
ECO2_SPARES := $(ECO2_FLOW_DIR)/6_final.spares_used.txt
ECO2_CHECK_ARGS = --flow $(ECO2_FLOW_DIR) --design $(ECO2_DESIGN) --netlist $(ECO2_NETLIST) --spares-used $(ECO2_SPARES)
ECO2_WORKLOADS := full_load,partial_load,idle,standby
ECO2_SIGNOFF_DIR ?= build/signoff-eco2
ECO2_CLOCK_RUNS := idle,partial_load,mbist,standby,standby_cases,stall_states,stall_full_load

.PHONY: eco2-spares-table eco2-netlist eco2-scan-shift eco2-xprop eco2-clock-gating eco2-power eco2-clock-bench \
    release-3.0-stall eco2-spares-bad-list eco2-current-density eco2-own-checks

eco2-netlist: $(ECO2_FLOW_DIR)/6_final.odb
	mkdir -p $(dir $(ECO2_NETLIST))
	LAYOUT_DB=$(ECO2_FLOW_DIR)/6_final.odb NETLIST=$(ECO2_NETLIST) $(RUN_LAYOUT) scripts/final_netlist.tcl \
	    2>&1 | tee $(ECO2_CHECKS_DIR)/netlist.log

eco2-scan-shift: eco2-netlist
	scripts/scan_shift $(ECO2_CHECK_ARGS) --place-log $(COMPACT_FLOW_DIR)/3_place.log --place-log $(ECO2_FLOW_DIR)/6_final.log \
	    --work $(ECO2_CHECKS_DIR)/scan_shift 2>&1 | tee $(ECO2_CHECKS_DIR)/scan_shift.log

eco2-xprop: $(ECO2_DIR)/patched
	mkdir -p $(ECO2_CHECKS_DIR)
	scripts/xprop --design $(ECO2_DESIGN) --work $(ECO2_CHECKS_DIR)/xprop 2>&1 | tee $(ECO2_CHECKS_DIR)/xprop.log

eco2-clock-gating: eco2-netlist
	scripts/clock_gating $(ECO2_CHECK_ARGS) 2>&1 | tee $(ECO2_CHECKS_DIR)/clock_gating.log

# The stall against its reference on the changed netlist, and on release
# 3.0's netlist with the same bench: release 3.0 keeps the stalled frame and
# u_cg_mon open, so its figures stand beside the change's, and judged it must
# fail the stall's tolerance
eco2-power: $(ECO2_DIR)/patched eco2-netlist $(ECO2_FLOW_DIR)/release_3.0.v
	scripts/power $(ECO2_CHECK_ARGS) --parasitics $(ECO2_SIGNOFF_DIR)/parasitics \
	    --workloads $(ECO2_WORKLOADS) --stall --standby-tolerance derive --work $(ECO2_CHECKS_DIR)/power \
	    2>&1 | tee $(ECO2_CHECKS_DIR)/power.log
	if scripts/power --flow $(COMPACT_FLOW_DIR) --design $(ECO2_DESIGN) --netlist $(ECO2_FLOW_DIR)/release_3.0.v \
	    --parasitics $(COMPACT_SIGNOFF_DIR)/parasitics --workloads idle --stall --standby-tolerance derive \
	    --work $(ECO2_CHECKS_DIR)/power_release_3.0 > $(ECO2_CHECKS_DIR)/power_release_3.0.log 2>&1; then \
	    echo "power: release 3.0 passes the stall's tolerance, and must not"; exit 1; \
	elif grep -q "standard-cell stall power is" $(ECO2_CHECKS_DIR)/power_release_3.0.log; then \
	    echo "power: release 3.0 on the same stimulus, failing the stall's tolerance as it must:"; \
	    grep -E "stall / reference|stall power is" $(ECO2_CHECKS_DIR)/power_release_3.0.log; \
	else \
	    echo "power: the stall check on release 3.0 did not run (log $(ECO2_CHECKS_DIR)/power_release_3.0.log)"; exit 1; \
	fi

# Clock requests after the stalls, on the changed netlist, and on release
# 3.0's RTL and netlist, which keep u_cg_mon open through a stall as the check
# expects
eco2-clock-bench: $(ECO2_DIR)/patched eco2-netlist
	scripts/clock_bench $(ECO2_CHECK_ARGS) --runs $(ECO2_CLOCK_RUNS) --expect pass \
	    --work $(ECO2_CHECKS_DIR)/clock_bench 2>&1 | tee $(ECO2_CHECKS_DIR)/clock_bench.log

release-3.0-stall: $(ECO2_DIR)/patched $(ECO2_FLOW_DIR)/release_3.0.v
	mkdir -p $(ECO2_CHECKS_DIR)
	status=0; \
	scripts/clock_bench --rtl --design $(COMPACT_DESIGN) --bench-design $(ECO2_DESIGN) --runs stall_states \
	    --expect fail --work $(ECO2_CHECKS_DIR)/clock_bench_release_3.0_rtl \
	    2>&1 | tee $(ECO2_CHECKS_DIR)/clock_bench_release_3.0_rtl.log || status=1; \
	scripts/clock_bench --flow $(COMPACT_FLOW_DIR) --design $(ECO2_DESIGN) --netlist $(ECO2_FLOW_DIR)/release_3.0.v \
	    --runs stall_states --expect fail --work $(ECO2_CHECKS_DIR)/clock_bench_release_3.0 \
	    2>&1 | tee $(ECO2_CHECKS_DIR)/clock_bench_release_3.0.log || status=1; \
	exit $$status

# Used-spare rules on bad lists
# One list leaves out a used spare, one names an unused spare, one names a
# cell that is no spare. Every check that counts spares must fail on each.
ECO2_SPARE_BAD_DIR := $(ECO2_CHECKS_DIR)/spares_bad_list

eco2-spares-bad-list: eco2-netlist
	rm -rf $(ECO2_SPARE_BAD_DIR)
	mkdir -p $(ECO2_SPARE_BAD_DIR)
	grep -v '_flop ' $(ECO2_SPARES) > $(ECO2_SPARE_BAD_DIR)/left_out.txt
	unused=$$(grep -o 'spare_c[0-9]*_clock_gate' $(ECO2_NETLIST) | sort -u | head -n 1); \
	test -n "$$unused" || { echo "spares: no unused spare clock gate in $(ECO2_NETLIST)"; exit 1; }; \
	{ cat $(ECO2_SPARES); echo "$$unused sg13g2_lgcp_1 $${unused%_clock_gate} none"; } > $(ECO2_SPARE_BAD_DIR)/unused.txt
	{ cat $(ECO2_SPARES); echo "u_mon.time_base_q_missing sg13g2_sdfrbp_1 spare_c00 none"; } > $(ECO2_SPARE_BAD_DIR)/not_spare.txt
	status=0; \
	for case in left_out unused not_spare; do \
	    for check in scan_shift clock_gating power; do \
	        log=$(ECO2_SPARE_BAD_DIR)/$${case}_$$check.log; \
	        work="--work $(ECO2_SPARE_BAD_DIR)/$${case}_$$check"; \
	        if [ $$check = clock_gating ]; then work=""; fi; \
	        scripts/$$check --flow $(ECO2_FLOW_DIR) --design $(ECO2_DESIGN) --netlist $(ECO2_NETLIST) \
	            --spares-used $(ECO2_SPARE_BAD_DIR)/$$case.txt $$work > $$log 2>&1; \
	        code=$$?; \
	        if [ $$code -ne 0 ] && grep -q "spare" $$log; then \
	            echo "spares: $$check fails on the $$case list as it must: $$(grep -m 1 -i 'miss\|error' $$log)"; \
	        else \
	            echo "spares: $$check does not fail on the $$case list (exit $$code, log $$log)"; status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# Current density of the grid on the changed layout
ECO2_CURRENT_DIR := $(ECO2_CHECKS_DIR)/current_density
ECO2_CURRENT_ARGS = --def $(ECO2_FLOW_DIR)/6_final.def --sources signoff/acs_compact_eco2.toml

eco2-current-density:
	mkdir -p $(ECO2_CURRENT_DIR)
	scripts/current_density $(ECO2_CURRENT_ARGS) --run $(ECO2_SIGNOFF_DIR) \
	    --report $(ECO2_CURRENT_DIR)/report.txt 2>&1 | tee $(ECO2_CURRENT_DIR)/current_density.log

eco2-own-checks:
	status=0; \
	for check in eco2-scan-shift eco2-xprop eco2-clock-gating eco2-power eco2-clock-bench release-3.0-stall \
	    eco2-spares-bad-list eco2-current-density eco2-layers; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Views for chip integration of release 3.1
# They are named acs_compact as release 3.0's, and the parasitics are those of
# the change's sign-off.
ECO2_HANDOFF_DIR := $(ECO2_FLOW_DIR)/handoff
ECO2_PARASITICS = $(ECO2_SIGNOFF_DIR)/parasitics
ECO2_HANDOFF_VIEWS := $(addprefix $(ECO2_HANDOFF_DIR)/$(COMPACT),.v .lef .spef _max.spef _min.spef)
ECO2_HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(ECO2_HANDOFF_DIR)/$(COMPACT)_$(mode).sdc)
ECO2_HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF_DIR)/$(COMPACT)_$(corner).lib)
ECO2_HANDOFF_ENV = $(ECO2_ENV) HANDOFF_DIR=$(ECO2_HANDOFF_DIR)

.PHONY: eco2-handoff eco2-handoff-check eco2-timing-record eco2-picture

eco2-handoff: $(ECO2_FLOW_DIR)/6_final.gds $(ECO2_HANDOFF_VIEWS) $(ECO2_HANDOFF_CONSTRAINTS) $(ECO2_HANDOFF_MODELS) \
    $(ECO2_HANDOFF_DIR)/$(COMPACT)_antennas.rst

$(ECO2_HANDOFF_VIEWS) &: $(ECO2_FLOW_DIR)/6_final.odb $(ECO2_PARASITICS)/slow_1p08V_125C.spef flow/handoff.tcl
	mkdir -p $(ECO2_HANDOFF_DIR)
	$(ECO2_HANDOFF_ENV) HANDOFF_SPEF_DIR=$(ECO2_PARASITICS) $(RUN_LAYOUT) flow/handoff.tcl \
	    2>&1 | tee $(ECO2_HANDOFF_DIR)/views.log

$(ECO2_HANDOFF_DIR)/$(COMPACT)_%.sdc: $(ECO2_HANDOFF_DIR)/$(COMPACT)_max.spef $(SDC_FILES) flow/handoff.tcl
	$(ECO2_HANDOFF_ENV) HANDOFF_MODE=$* $(RUN_LAYOUT) flow/handoff.tcl 2>&1 | tee $(ECO2_HANDOFF_DIR)/constraints_$*.log

$(ECO2_HANDOFF_DIR)/$(COMPACT)_%.lib: $(ECO2_HANDOFF_DIR)/$(COMPACT)_func.sdc $(ECO2_HANDOFF_VIEWS) flow/handoff.tcl
	$(ECO2_HANDOFF_ENV) HANDOFF_CORNER=$* $(RUN_LAYOUT) flow/handoff.tcl 2>&1 | tee $(ECO2_HANDOFF_DIR)/model_$*.log

$(ECO2_HANDOFF_DIR)/$(COMPACT)_antennas.rst: $(ECO2_HANDOFF_DIR)/$(COMPACT).lef scripts/pin_antennas
	scripts/pin_antennas --cell $(COMPACT) --def $(ECO2_FLOW_DIR)/6_final.def --abstract $(ECO2_HANDOFF_DIR)/$(COMPACT).lef \
	    --csv $(ECO2_HANDOFF_DIR)/$(COMPACT)_antennas.csv --rst $@ 2>&1 | tee $(ECO2_HANDOFF_DIR)/antennas.log

eco2-handoff-check: $(ECO2_HANDOFF_VIEWS) $(ECO2_HANDOFF_DIR)/$(COMPACT)_func.sdc $(ECO2_HANDOFF_MODELS) \
    scripts/timing_model_check scripts/port_timing.tcl
	scripts/timing_model_check --cell $(COMPACT) --timer "$(RUN_LAYOUT)" --threads $(COMPACT_CORES) \
	    --handoff $(ECO2_HANDOFF_DIR) 2>&1 | tee $(ECO2_HANDOFF_DIR)/model_check.log

# Timing of the changed layout at every corner with the sign-off's parasitics
ECO2_RECORD_DIR := $(ECO2_DIR)/record

eco2-timing-record: $(ECO2_FLOW_DIR)/6_final.odb
	mkdir -p $(ECO2_RECORD_DIR)
	set -e; for pair in $(RECORD_CORNERS); do \
	    corner=$${pair%%:*}; \
	    $(ECO2_ENV) RECORD_CORNER=$$corner RECORD_SPEF=$(ECO2_SIGNOFF_DIR)/parasitics/$${pair#*:}.spef \
	        $(RUN_LAYOUT) scripts/timing_record.tcl 2>&1 | tee $(ECO2_RECORD_DIR)/$$corner.log; \
	done

# Pictures of the changed layout: the routed die, and the used spares with
# their new wires
eco2-picture: $(ECO2_FLOW_DIR)/6_final_routed.png $(ECO2_FLOW_DIR)/6_final_spares.png

$(ECO2_FLOW_DIR)/6_final_routed.png: $(ECO2_FLOW_DIR)/6_final.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py $< $@

$(ECO2_FLOW_DIR)/6_final_spares.png: $(ECO2_FLOW_DIR)/6_final.odb flow/picture_eco2.py
	$(PYTHON_EXE) flow/picture_eco2.py $(ECO2_FLOW_DIR)/6_final.def $(ECO2_SPARES) $@ 2>&1 | tee $(ECO2_FLOW_DIR)/6_final_spares.log

# Whole sign-off of the change, with its timing record, own checks and views
# It starts as soon as release 3.0's final database is built, beside the
# compact's own sign-off.
ECO2_SIGNOFF_JOBS ?= 4

.PHONY: signoff-eco2 eco2-signoff-quick eco2-early

signoff-eco2: eco2 eco2-picture
	status=0; \
	signoff run signoff/acs_compact_eco2.toml -j $(ECO2_SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory eco2-timing-record || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	$(MAKE) --no-print-directory eco2-handoff || status=1; \
	$(MAKE) --no-print-directory eco2-handoff-check || status=1; \
	exit $$status

# Quick and early sign-off of the change's sources, as CI runs them
# The change is not laid out in CI, so its constraints are read on its
# synthesized netlist.
.PHONY: ci-eco2

ci-eco2: eco2-signoff-quick eco2-early

eco2-signoff-quick: $(ECO2_DIR)/patched
	signoff run signoff/acs_compact_eco2.toml -j 4 --only lock,design,bench --out build/signoff-eco2-ci

eco2-early: $(ECO2_SYNTH_DIR)/$(COMPACT).v
	signoff run signoff/acs_compact_eco2.toml -j 4 --early $(ECO2_SYNTH_DIR)/$(COMPACT).v --out build/signoff-early-eco2

# Mask layers that the change draws, against release 3.0's GDS
# The grid's layers TopVia1 (125/0) and TopMetal1 (126/0) must not change;
# the check is also run once asking Metal5 (67/0) to stay, which must fail.
.PHONY: eco2-layers

# Used and free spares by cluster, for the integration notes; the committed
# table names the run whose layout it read
ECO2_SPARES_TABLE := doc/generated/eco2_spares.rst
ECO2_RECORD_RUN := run 34

eco2-spares-table: $(ECO2_FLOW_DIR)/6_final.odb
	mkdir -p $(dir $(ECO2_SPARES_TABLE))
	scripts/spares_table --def $(ECO2_FLOW_DIR)/6_final.def --spares $(ECO2_SPARES) --run "$(ECO2_RECORD_RUN)" \
	    --out $(ECO2_SPARES_TABLE)

eco2-layers: $(ECO2_FLOW_DIR)/6_final.gds $(COMPACT_FLOW_DIR)/6_final.gds
	mkdir -p $(ECO2_CHECKS_DIR)
	$(PYTHON_EXE) scripts/layer_diff --before $(COMPACT_FLOW_DIR)/6_final.gds --after $(ECO2_FLOW_DIR)/6_final.gds \
	    --top $(COMPACT) --expect-same 125/0,126/0 2>&1 | tee $(ECO2_CHECKS_DIR)/layers.log
	if $(PYTHON_EXE) scripts/layer_diff --before $(COMPACT_FLOW_DIR)/6_final.gds --after $(ECO2_FLOW_DIR)/6_final.gds \
	    --top $(COMPACT) --expect-same 67/0 > $(ECO2_CHECKS_DIR)/layers_bad_input.log 2>&1; then \
	    echo "layers: the check passes with Metal5 asked to stay, and must not"; exit 1; \
	else \
	    echo "layers: the check fails with Metal5 asked to stay, as it must: $$(tail -n 1 $(ECO2_CHECKS_DIR)/layers_bad_input.log)"; \
	fi
