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
FLOW_SCRIPTS := flow/config.tcl flow/common.tcl

include tools/tools.mk

.PHONY: ci signoff clean

# Each product's checks run side by side under the jobs that .ci/run gives make
ci: ci-eco1 ci-two-macs ci-eco2

# Whole sign-off of the three products, with the project's own checks
# The chains run side by side, three jobs whatever -j the caller gives, and
# each keeps to its own threads, so that together they take at most 15 cores.
signoff:
	$(MAKE) --no-print-directory -j3 -Oline signoff-eco1 signoff-two-macs signoff-eco2

clean:
	rm -rf $(ECO1_DIR) build/equiv_eco1 build/signoff-eco1 build/signoff-eco1-ci build/signoff-early-eco1 \
	    build/own_checks_eco1 $(ECO1_SUSTAINED_DIR) \
	    $(TWO_MACS_DIR) build/equiv_two_macs build/signoff-two-macs build/signoff-two-macs-ci \
	    build/signoff-early-two-macs build/own_checks_two_macs \
	    $(COMPACT_DIR) \
	    $(ECO2_DIR) build/equiv_eco2 build/signoff-eco2 build/signoff-eco2-ci build/signoff-early-eco2 build/own_checks_eco2

# Shared by the three products
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow typ fast
RECORD_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# Current density on bad inputs
# The check must fail once with every limit at 1% and once with the first VDD
# rail segment longer than 2 um raised to 2 mA. $(1) is the check's folder,
# $(2) the sign-off run and $(3) the level's arguments.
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

# One-MAC product, acs_eco1
# Its sources are rtl/ with engineering change 1's patch on a copy. They are
# synthesized and laid out from scratch with the release's scripts, on the
# released one-MAC outline.
ECO1_DIR := build/eco1
ECO1_PATCH := eco/eco1.patch
ECO1_DESIGN := eco/acs_eco1.json
BASE_RTL_FILES := $(RTL_FILES)
ECO1_SOURCES := $(BASE_RTL_FILES) $(wildcard tb/*.sv tb/*.svh model/*.py)
ECO1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
ECO1_CONFIG := flow/config_eco1.tcl
ECO1_CORES ?= 5
ECO1_ENV = DESIGN_NAME=$(TOP) RESULTS_DIR=$(ECO1_FLOW_DIR) SYNTH_NETLIST=$(ECO1_SYNTH_DIR)/$(TOP).v \
    FLOW_LEVEL_CONFIG=$(ECO1_CONFIG)
ECO1_SIGNOFF_JOBS ?= 5
ECO1_SIGNOFF_DIR ?= build/signoff-eco1

.PHONY: eco1-sources eco1-synth eco1-floorplan eco1-place eco1-congestion eco1-picture eco1-gds eco1-final-picture

eco1-sources: $(ECO1_DIR)/patched

# Copy and patch the sources
$(ECO1_DIR)/patched: $(ECO1_PATCH) $(ECO1_DESIGN) $(ECO1_SOURCES)
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model
	mkdir -p $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model
	cp $(BASE_RTL_FILES) $(ECO1_DIR)/rtl/
	cp tb/*.sv tb/*.svh $(ECO1_DIR)/tb/
	cp model/*.py $(ECO1_DIR)/model/
	patch -p1 -d $(ECO1_DIR) --no-backup-if-mismatch < $(ECO1_PATCH)
	cp $(ECO1_DESIGN) $(ECO1_DIR)/design.json
	touch $@

# Synthesis
eco1-synth: $(ECO1_SYNTH_DIR)/$(TOP).v

$(ECO1_SYNTH_DIR)/$(TOP).v: SYNTH_DIR := $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH_DIR)/$(TOP).v: RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_SYNTH_DIR)/$(TOP).v: $(ECO1_DIR)/patched $(SDC_FILES) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, scan swap, grid and placement
eco1-floorplan: $(ECO1_FLOW_DIR)/2_pdn.odb

$(ECO1_FLOW_DIR)/1_2_scan.odb: $(ECO1_SYNTH_DIR)/$(TOP).v flow/floorplan.tcl flow/macros.tcl flow/scan.tcl $(ECO1_CONFIG) \
    $(FLOW_SCRIPTS) $(SDC_FILES)
	mkdir -p $(ECO1_FLOW_DIR)
	$(ECO1_ENV) $(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(ECO1_FLOW_DIR)/1_floorplan.log

$(ECO1_FLOW_DIR)/2_pdn.odb: $(ECO1_FLOW_DIR)/1_2_scan.odb flow/pdn.tcl
	$(ECO1_ENV) $(RUN_LAYOUT) flow/pdn.tcl 2>&1 | tee $(ECO1_FLOW_DIR)/2_pdn.log

eco1-place: $(ECO1_FLOW_DIR)/3_place.odb

$(ECO1_FLOW_DIR)/3_place.odb: $(ECO1_FLOW_DIR)/2_pdn.odb flow/place.tcl flow/scan.tcl
	$(ECO1_ENV) $(RUN_LAYOUT) flow/place.tcl 2>&1 | tee $(ECO1_FLOW_DIR)/3_place.log

# Placement judgement over global routes
eco1-congestion: $(ECO1_FLOW_DIR)/3_place.odb flow/congestion.tcl scripts/congestion_map
	$(ECO1_ENV) $(RUN_LAYOUT) flow/congestion.tcl 2>&1 | tee $(ECO1_FLOW_DIR)/3_place_congestion.log
	scripts/congestion_map $(ECO1_FLOW_DIR)/3_place.congestion.rpt $(ECO1_FLOW_DIR)/3_place.def \
	    | tee $(ECO1_FLOW_DIR)/3_place.congestion_map.txt

eco1-picture: $(ECO1_FLOW_DIR)/3_place.png

$(ECO1_FLOW_DIR)/3_place.png: $(ECO1_FLOW_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(ECO1_FLOW_DIR)/3_place.def PICTURE_PNG=$@ $(DRAW_LAYOUT) flow/picture.tcl

# Clock tree, routing, fill, timing ECO and GDS
$(ECO1_FLOW_DIR)/4_cts.odb: $(ECO1_FLOW_DIR)/3_place.odb flow/cts.tcl flow/timing.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(ECO1_ENV) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" NUM_CORES=$(ECO1_CORES) $(RUN_LAYOUT) flow/cts.tcl 2>&1 | tee $(ECO1_FLOW_DIR)/4_cts.log

$(ECO1_FLOW_DIR)/5_route.odb: $(ECO1_FLOW_DIR)/4_cts.odb flow/route.tcl
	$(ECO1_ENV) NUM_CORES=$(ECO1_CORES) $(RUN_LAYOUT) flow/route.tcl 2>&1 | tee $(ECO1_FLOW_DIR)/5_route.log

$(ECO1_FLOW_DIR)/6_1_fill.odb: $(ECO1_FLOW_DIR)/5_route.odb flow/finish.tcl
	$(ECO1_ENV) NUM_CORES=$(ECO1_CORES) $(RUN_LAYOUT) flow/finish.tcl 2>&1 | tee $(ECO1_FLOW_DIR)/6_1_fill.log

$(ECO1_FLOW_DIR)/6_final.odb: $(ECO1_FLOW_DIR)/6_1_fill.odb flow/eco.tcl
	$(ECO1_ENV) NUM_CORES=$(ECO1_CORES) $(RUN_LAYOUT) flow/eco.tcl 2>&1 | tee $(ECO1_FLOW_DIR)/6_final.log

eco1-gds: $(ECO1_FLOW_DIR)/6_final.gds

$(ECO1_FLOW_DIR)/6_final.gds: $(ECO1_FLOW_DIR)/6_final.odb flow/gds.py
	$(MERGE_GDS) $(ECO1_FLOW_DIR)/6_final.def $@ $(TOP) 2>&1 | tee $(ECO1_FLOW_DIR)/6_final_gds.log

# Final layout from the DEF, and the routed layout from the GDS
eco1-final-picture: $(ECO1_FLOW_DIR)/6_final.png $(ECO1_FLOW_DIR)/6_final_routed.png

$(ECO1_FLOW_DIR)/6_final.png: $(ECO1_FLOW_DIR)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(ECO1_FLOW_DIR)/6_final.def PICTURE_PNG=$@ $(DRAW_LAYOUT) flow/picture.tcl

$(ECO1_FLOW_DIR)/6_final_routed.png: $(ECO1_FLOW_DIR)/6_final.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py $< $@

# Equivalence of the placed netlist with the RTL
.PHONY: eco1-equiv

eco1-equiv: RTL_FILES := $(ECO1_RTL_FILES)
eco1-equiv: SYNTH_DIR := $(ECO1_SYNTH_DIR)
eco1-equiv: EQUIV_LAYOUT := $(ECO1_FLOW_DIR)/3_place.odb
eco1-equiv: EQUIV_DIR = $(shell readlink -f build)/equiv_eco1
eco1-equiv: $(ECO1_FLOW_DIR)/3_place.odb
	$(PROVE_EQUIVALENCE)

# Quick and early sign-off and the floorplan check, as CI runs them
.PHONY: ci-eco1 eco1-signoff-quick eco1-early eco1-check-floorplan

ci-eco1: eco1-signoff-quick eco1-place eco1-equiv eco1-early eco1-check-floorplan

eco1-signoff-quick: $(ECO1_DIR)/patched
	signoff run signoff/acs_eco1.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-eco1-ci

eco1-early: $(ECO1_FLOW_DIR)/3_place.odb
	signoff run signoff/acs_eco1.toml -j 4 --early $(ECO1_FLOW_DIR)/3_place.def --out build/signoff-early-eco1

ECO1_CHECKS_DIR := build/own_checks_eco1

eco1-check-floorplan: $(ECO1_FLOW_DIR)/3_place.odb
	mkdir -p $(ECO1_CHECKS_DIR)
	$(ECO1_ENV) LAYOUT_DEF=$(ECO1_FLOW_DIR)/3_place.def SIGNOFF_CONFIG=signoff/acs_feed_points.toml \
	    $(RUN_LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(ECO1_CHECKS_DIR)/check_floorplan.log

# Own checks on the one-MAC layout
# The netlist checks take a netlist written from the final database. The
# standby tolerance is derived from this netlist's own leakage spread.
ECO1_NETLIST := $(ECO1_CHECKS_DIR)/netlist/$(TOP).v
ECO1_WORKLOADS := full_load,partial_load,idle,standby
ECO1_CHECK_ARGS = --flow $(ECO1_FLOW_DIR) --design $(ECO1_DESIGN) --netlist $(ECO1_NETLIST)

.PHONY: eco1-netlist eco1-scan-shift eco1-xprop eco1-clock-gating eco1-power eco1-clock-bench release-1.0-standby \
    eco1-own-checks

eco1-netlist: $(ECO1_FLOW_DIR)/6_final.odb
	mkdir -p $(dir $(ECO1_NETLIST))
	LAYOUT_DB=$(ECO1_FLOW_DIR)/6_final.odb NETLIST=$(ECO1_NETLIST) $(RUN_LAYOUT) scripts/final_netlist.tcl \
	    2>&1 | tee $(ECO1_CHECKS_DIR)/netlist.log

eco1-scan-shift: eco1-netlist
	scripts/scan_shift $(ECO1_CHECK_ARGS) --work $(ECO1_CHECKS_DIR)/scan_shift 2>&1 | tee $(ECO1_CHECKS_DIR)/scan_shift.log

eco1-xprop: $(ECO1_DIR)/patched
	mkdir -p $(ECO1_CHECKS_DIR)
	scripts/xprop --design $(ECO1_DESIGN) --work $(ECO1_CHECKS_DIR)/xprop 2>&1 | tee $(ECO1_CHECKS_DIR)/xprop.log

eco1-clock-gating: eco1-netlist
	scripts/clock_gating $(ECO1_CHECK_ARGS) 2>&1 | tee $(ECO1_CHECKS_DIR)/clock_gating.log

eco1-power: $(ECO1_DIR)/patched eco1-netlist
	scripts/power $(ECO1_CHECK_ARGS) --parasitics $(ECO1_SIGNOFF_DIR)/parasitics \
	    --workloads $(ECO1_WORKLOADS) --standby-tolerance derive --work $(ECO1_CHECKS_DIR)/power \
	    2>&1 | tee $(ECO1_CHECKS_DIR)/power.log

eco1-clock-bench: $(ECO1_DIR)/patched eco1-netlist
	scripts/clock_bench $(ECO1_CHECK_ARGS) --expect pass --work $(ECO1_CHECKS_DIR)/clock_bench \
	    2>&1 | tee $(ECO1_CHECKS_DIR)/clock_bench.log

# Release 1.0's RTL on the change's standby runs, which must keep u_cg_mon open
release-1.0-standby: $(ECO1_DIR)/patched
	mkdir -p $(ECO1_CHECKS_DIR)
	scripts/clock_bench --rtl --design design.json --bench-design $(ECO1_DESIGN) --expect fail \
	    --work $(ECO1_CHECKS_DIR)/clock_bench_release_1.0_rtl 2>&1 | tee $(ECO1_CHECKS_DIR)/clock_bench_release_1.0_rtl.log

# Current density of the grid
# The one-MAC sign-off takes the whole full-load run, so the grid is judged on
# an analysis of the same layout over the sustained window, which draws more.
# The currents are scaled to 1.25 times the full load given here, or the
# run's own power where none is.
ECO1_SUSTAINED_DIR := build/eco1_sustained
ECO1_FULL_LOAD_MW ?=
ECO1_CURRENT_DEF ?= $(ECO1_FLOW_DIR)/6_final.def
ECO1_CURRENT_DIR := $(ECO1_CHECKS_DIR)/current_density
ECO1_CURRENT_ARGS = --def $(ECO1_CURRENT_DEF) --sources signoff/acs_feed_points.toml \
    $(if $(ECO1_FULL_LOAD_MW),--full-load-mw $(ECO1_FULL_LOAD_MW))

.PHONY: eco1-sustained-analysis eco1-current-density eco1-current-density-bad-input

eco1-sustained-analysis: $(ECO1_DIR)/patched
	signoff run signoff/analysis/acs_eco1_sustained.toml -j $(ECO1_SIGNOFF_JOBS) --only power,ir --out $(ECO1_SUSTAINED_DIR)

eco1-current-density:
	mkdir -p $(ECO1_CURRENT_DIR)
	scripts/current_density $(ECO1_CURRENT_ARGS) --run $(ECO1_SUSTAINED_DIR) --report $(ECO1_CURRENT_DIR)/report.txt \
	    2>&1 | tee $(ECO1_CURRENT_DIR)/current_density.log

eco1-current-density-bad-input:
	$(call CURRENT_DENSITY_BAD_INPUTS,$(ECO1_CURRENT_DIR),$(ECO1_SUSTAINED_DIR),$(ECO1_CURRENT_ARGS))

# Run them all and fail if any fails
eco1-own-checks:
	status=0; \
	for check in eco1-scan-shift eco1-xprop eco1-clock-gating eco1-power eco1-clock-bench release-1.0-standby \
	    eco1-check-floorplan eco1-current-density eco1-current-density-bad-input; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Views for chip integration
# The parasitics are copied from the sign-off. No rule here makes them,
# because a run of the extraction alone would empty the sign-off folder.
ECO1_PARASITICS = $(ECO1_SIGNOFF_DIR)/parasitics
ECO1_HANDOFF_DIR := $(ECO1_FLOW_DIR)/handoff
ECO1_HANDOFF_VIEWS := $(addprefix $(ECO1_HANDOFF_DIR)/,acs.v acs.lef acs.spef acs_max.spef acs_min.spef)
ECO1_HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(ECO1_HANDOFF_DIR)/acs_$(mode).sdc)
ECO1_HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF_DIR)/acs_$(corner).lib)
ECO1_HANDOFF_ENV = $(ECO1_ENV) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) NUM_CORES=$(ECO1_CORES)

.PHONY: handoff handoff-check eco1-handoff eco1-handoff-check

handoff: eco1-handoff

handoff-check: eco1-handoff-check

eco1-handoff: $(ECO1_FLOW_DIR)/6_final.gds $(ECO1_HANDOFF_VIEWS) $(ECO1_HANDOFF_CONSTRAINTS) $(ECO1_HANDOFF_MODELS) \
    $(ECO1_HANDOFF_DIR)/acs_antennas.rst

$(ECO1_HANDOFF_VIEWS) &: $(ECO1_FLOW_DIR)/6_final.odb $(ECO1_PARASITICS)/slow_1p08V_125C.spef flow/handoff.tcl
	mkdir -p $(ECO1_HANDOFF_DIR)
	$(ECO1_HANDOFF_ENV) HANDOFF_SPEF_DIR=$(ECO1_PARASITICS) $(RUN_LAYOUT) flow/handoff.tcl 2>&1 | tee $(ECO1_HANDOFF_DIR)/views.log

$(ECO1_HANDOFF_DIR)/acs_%.sdc: $(ECO1_HANDOFF_DIR)/acs_max.spef $(SDC_FILES) flow/handoff.tcl
	$(ECO1_HANDOFF_ENV) HANDOFF_MODE=$* $(RUN_LAYOUT) flow/handoff.tcl 2>&1 | tee $(ECO1_HANDOFF_DIR)/constraints_$*.log

$(ECO1_HANDOFF_DIR)/acs_%.lib: $(ECO1_HANDOFF_DIR)/acs_func.sdc $(ECO1_HANDOFF_VIEWS) flow/handoff.tcl
	$(ECO1_HANDOFF_ENV) HANDOFF_CORNER=$* $(RUN_LAYOUT) flow/handoff.tcl 2>&1 | tee $(ECO1_HANDOFF_DIR)/model_$*.log

$(ECO1_HANDOFF_DIR)/acs_antennas.rst: $(ECO1_HANDOFF_DIR)/acs.lef scripts/pin_antennas
	scripts/pin_antennas --def $(ECO1_FLOW_DIR)/6_final.def --abstract $(ECO1_HANDOFF_DIR)/acs.lef \
	    --csv $(ECO1_HANDOFF_DIR)/acs_antennas.csv --rst $@ 2>&1 | tee $(ECO1_HANDOFF_DIR)/antennas.log

# Timing models against the netlist and its parasitics at every corner
eco1-handoff-check: $(ECO1_HANDOFF_VIEWS) $(ECO1_HANDOFF_DIR)/acs_func.sdc $(ECO1_HANDOFF_MODELS) scripts/timing_model_check \
    scripts/port_timing.tcl
	scripts/timing_model_check --timer "$(RUN_LAYOUT)" --threads $(ECO1_CORES) --handoff $(ECO1_HANDOFF_DIR) \
	    2>&1 | tee $(ECO1_HANDOFF_DIR)/model_check.log

# Whole sign-off with its timing record, own checks and views
# Every step runs to the end, so that one failure does not hide another.
ECO1_RECORD_DIR := $(ECO1_DIR)/record

.PHONY: signoff-eco1 eco1-timing-record

signoff-eco1: eco1-gds eco1-final-picture
	status=0; \
	signoff run signoff/acs_eco1.toml -j $(ECO1_SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory eco1-timing-record || status=1; \
	$(MAKE) --no-print-directory eco1-sustained-analysis || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-handoff || status=1; \
	$(MAKE) --no-print-directory eco1-handoff-check || status=1; \
	exit $$status

eco1-timing-record: $(ECO1_FLOW_DIR)/6_final.odb
	mkdir -p $(ECO1_RECORD_DIR)
	set -e; for pair in $(RECORD_CORNERS); do \
	    corner=$${pair%%:*}; \
	    $(ECO1_ENV) RECORD_CORNER=$$corner RECORD_SPEF=$(ECO1_SIGNOFF_DIR)/parasitics/$${pair#*:}.spef \
	        $(RUN_LAYOUT) scripts/timing_record.tcl 2>&1 | tee $(ECO1_RECORD_DIR)/$$corner.log; \
	done

# Two-MAC derivative, acs_two_macs
# Its sources are the one-MAC product's, that is rtl/ with engineering change
# 1's patch, and its top is acs renamed to acs_two_macs with NUM_MACS = 2. It
# is laid out from its own synthesis on the released two-MAC outline.
TWO_MACS := acs_two_macs
TWO_MACS_DIR := build/two_macs
TWO_MACS_DESIGN := designs/acs_two_macs.json
TWO_MACS_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TWO_MACS_DESIGN)"))["files"]))')
TWO_MACS_SYNTH_DIR := $(TWO_MACS_DIR)/synth
TWO_MACS_FLOW_DIR := $(TWO_MACS_DIR)/flow
TWO_MACS_CONFIG := flow/config_two_macs.tcl
TWO_MACS_CORES ?= 5
TWO_MACS_ENV = DESIGN_NAME=$(TWO_MACS) RESULTS_DIR=$(TWO_MACS_FLOW_DIR) SYNTH_NETLIST=$(TWO_MACS_SYNTH_DIR)/$(TWO_MACS).v \
    FLOW_LEVEL_CONFIG=$(TWO_MACS_CONFIG)

.PHONY: two-macs-sources two-macs-synth two-macs-place two-macs-congestion two-macs-picture two-macs-units-picture \
    two-macs-gds

two-macs-sources: $(TWO_MACS_DIR)/derived

# Copy and patch the sources, then rename the top and set two MACs
$(TWO_MACS_DIR)/derived: $(ECO1_PATCH) $(TWO_MACS_DESIGN) $(ECO1_SOURCES)
	rm -rf $(TWO_MACS_DIR)/rtl $(TWO_MACS_DIR)/tb $(TWO_MACS_DIR)/model
	mkdir -p $(TWO_MACS_DIR)/rtl $(TWO_MACS_DIR)/tb $(TWO_MACS_DIR)/model
	cp $(BASE_RTL_FILES) $(TWO_MACS_DIR)/rtl/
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
$(TWO_MACS_FLOW_DIR)/1_2_scan.odb: $(TWO_MACS_SYNTH_DIR)/$(TWO_MACS).v flow/floorplan.tcl flow/macros.tcl flow/scan.tcl \
    $(TWO_MACS_CONFIG) $(FLOW_SCRIPTS) $(SDC_FILES)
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

# Current density of the grid
# The currents of the sign-off's IR run, which takes the sustained window, are
# scaled to 1.25 times the full load given here, or the run's own power where
# none is.
TWO_MACS_FULL_LOAD_MW ?=
TWO_MACS_CURRENT_DEF ?= $(TWO_MACS_FLOW_DIR)/6_final.def
TWO_MACS_CURRENT_DIR := $(TWO_MACS_CHECKS_DIR)/current_density
TWO_MACS_CURRENT_ARGS = --def $(TWO_MACS_CURRENT_DEF) --sources signoff/acs_two_macs.toml \
    $(if $(TWO_MACS_FULL_LOAD_MW),--full-load-mw $(TWO_MACS_FULL_LOAD_MW))

.PHONY: two-macs-current-density two-macs-current-density-bad-input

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

# Testbench runs on the derived sources, outside CI
# Every run of its main bench and of its clock-request bench, one at a time.
TWO_MACS_BENCH_DIR := build/two_macs/bench
TWO_MACS_CASES ?=
TWO_MACS_RUNS ?=

.PHONY: bench-two-macs

bench-two-macs: two-macs-sources
	mkdir -p $(TWO_MACS_BENCH_DIR)
	scripts/bench_two_macs --work $(TWO_MACS_BENCH_DIR) $(if $(TWO_MACS_CASES),--cases $(TWO_MACS_CASES)) \
	    $(if $(TWO_MACS_RUNS),--runs $(TWO_MACS_RUNS)) 2>&1 | tee $(TWO_MACS_BENCH_DIR)/summary.log

# Whole sign-off of the derivative, with its timing record, bench, own checks and views
TWO_MACS_SIGNOFF_JOBS ?= 5
TWO_MACS_RECORD_DIR := $(TWO_MACS_DIR)/record

.PHONY: signoff-two-macs two-macs-timing-record two-macs-final-picture

signoff-two-macs: two-macs-gds two-macs-final-picture
	status=0; \
	signoff run signoff/acs_two_macs.toml -j $(TWO_MACS_SIGNOFF_JOBS) --out $(TWO_MACS_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory two-macs-timing-record || status=1; \
	$(MAKE) --no-print-directory bench-two-macs || status=1; \
	$(MAKE) --no-print-directory two-macs-own-checks || status=1; \
	$(MAKE) --no-print-directory two-macs-handoff || status=1; \
	$(MAKE) --no-print-directory two-macs-handoff-check || status=1; \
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

# Compact sources
# Release 2.0's design with the top renamed acs_compact, so that its netlist
# and views name their own product. Only the copy is made here: the compact
# is laid out with engineering change 2, below.
COMPACT := acs_compact
COMPACT_DIR := build/compact
COMPACT_DESIGN := designs/acs_compact.json

.PHONY: compact-sources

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

# Compact product with engineering change 2, acs_compact_eco2
# The compact's sources with the change's patch on a copy. They are
# synthesized and laid out from scratch on the released compact outline, with
# the compact floorplan and the spare clusters as the last placement step.
ECO2_DIR := build/compact_eco2
ECO2_PATCH := eco/eco2.patch
ECO2_DESIGN := eco/acs_compact_eco2.json
ECO2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
COMPACT_CONFIG := flow/config_compact.tcl
ECO2_CORES ?= 5
ECO2_ENV = DESIGN_NAME=$(COMPACT) RESULTS_DIR=$(ECO2_FLOW_DIR) SYNTH_NETLIST=$(ECO2_SYNTH_DIR)/$(COMPACT).v \
    FLOW_LEVEL_CONFIG=$(COMPACT_CONFIG)
ECO2_SIGNOFF_JOBS ?= 5
ECO2_SIGNOFF_DIR ?= build/signoff-eco2

.PHONY: eco2-sources eco2-synth eco2-floorplan eco2-place eco2-congestion eco2-units-picture eco2-gds \
    eco2-final-picture

eco2-sources: $(ECO2_DIR)/patched

$(COMPACT_DIR)/rtl/%.sv: $(COMPACT_DIR)/derived ;

# Copy and patch the compact's sources
$(ECO2_DIR)/patched: $(COMPACT_DIR)/derived $(wildcard $(COMPACT_DIR)/rtl/*.sv) $(ECO2_PATCH) $(ECO2_DESIGN)
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/model
	mkdir -p $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/model
	cp $(COMPACT_DIR)/rtl/*.sv $(ECO2_DIR)/rtl/
	cp $(COMPACT_DIR)/tb/*.sv $(COMPACT_DIR)/tb/*.svh $(ECO2_DIR)/tb/
	cp $(COMPACT_DIR)/model/*.py $(ECO2_DIR)/model/
	patch -p1 -d $(ECO2_DIR) --no-backup-if-mismatch < $(ECO2_PATCH)
	touch $@

# Synthesis
eco2-synth: $(ECO2_SYNTH_DIR)/$(COMPACT).v

$(ECO2_SYNTH_DIR)/$(COMPACT).v: SYNTH_DIR := $(ECO2_SYNTH_DIR)
$(ECO2_SYNTH_DIR)/$(COMPACT).v: RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2_SYNTH_DIR)/$(COMPACT).v: TOP := $(COMPACT)
$(ECO2_SYNTH_DIR)/$(COMPACT).v: $(ECO2_DIR)/patched $(SDC_FILES) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, scan swap, grid, and placement with the spare clusters
eco2-floorplan: $(ECO2_FLOW_DIR)/2_pdn.odb

$(ECO2_FLOW_DIR)/1_2_scan.odb: $(ECO2_SYNTH_DIR)/$(COMPACT).v flow/floorplan.tcl flow/macros_compact.tcl flow/scan.tcl \
    $(COMPACT_CONFIG) $(FLOW_SCRIPTS) $(SDC_FILES)
	mkdir -p $(ECO2_FLOW_DIR)
	$(ECO2_ENV) $(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(ECO2_FLOW_DIR)/1_floorplan.log

$(ECO2_FLOW_DIR)/2_pdn.odb: $(ECO2_FLOW_DIR)/1_2_scan.odb flow/pdn.tcl
	$(ECO2_ENV) $(RUN_LAYOUT) flow/pdn.tcl 2>&1 | tee $(ECO2_FLOW_DIR)/2_pdn.log

eco2-place: $(ECO2_FLOW_DIR)/3_place.odb

$(ECO2_FLOW_DIR)/3_place.odb: $(ECO2_FLOW_DIR)/2_pdn.odb flow/place.tcl flow/scan.tcl flow/spares.tcl
	$(ECO2_ENV) $(RUN_LAYOUT) flow/place.tcl 2>&1 | tee $(ECO2_FLOW_DIR)/3_place.log

# Placement judgement over global routes: congestion map, coefficient reads and root-gate enables
eco2-congestion: $(ECO2_FLOW_DIR)/3_place.odb flow/congestion.tcl scripts/congestion_map
	$(ECO2_ENV) $(RUN_LAYOUT) flow/congestion.tcl 2>&1 | tee $(ECO2_FLOW_DIR)/3_place_congestion.log
	scripts/congestion_map $(ECO2_FLOW_DIR)/3_place.congestion.rpt $(ECO2_FLOW_DIR)/3_place.def \
	    | tee $(ECO2_FLOW_DIR)/3_place.congestion_map.txt

# Clock tree, routing, fill, timing ECO and GDS
$(ECO2_FLOW_DIR)/4_cts.odb: $(ECO2_FLOW_DIR)/3_place.odb flow/cts.tcl flow/timing.tcl $(FLOW_SCRIPTS) $(COMPACT_CONFIG) $(SDC_FILES)
	$(ECO2_ENV) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" NUM_CORES=$(ECO2_CORES) $(RUN_LAYOUT) flow/cts.tcl 2>&1 | tee $(ECO2_FLOW_DIR)/4_cts.log

$(ECO2_FLOW_DIR)/5_route.odb: $(ECO2_FLOW_DIR)/4_cts.odb flow/route.tcl
	$(ECO2_ENV) NUM_CORES=$(ECO2_CORES) $(RUN_LAYOUT) flow/route.tcl 2>&1 | tee $(ECO2_FLOW_DIR)/5_route.log

$(ECO2_FLOW_DIR)/6_1_fill.odb: $(ECO2_FLOW_DIR)/5_route.odb flow/finish.tcl
	$(ECO2_ENV) NUM_CORES=$(ECO2_CORES) $(RUN_LAYOUT) flow/finish.tcl 2>&1 | tee $(ECO2_FLOW_DIR)/6_1_fill.log

$(ECO2_FLOW_DIR)/6_final.odb: $(ECO2_FLOW_DIR)/6_1_fill.odb flow/eco.tcl
	$(ECO2_ENV) NUM_CORES=$(ECO2_CORES) $(RUN_LAYOUT) flow/eco.tcl 2>&1 | tee $(ECO2_FLOW_DIR)/6_final.log

eco2-gds: $(ECO2_FLOW_DIR)/6_final.gds

$(ECO2_FLOW_DIR)/6_final.gds: $(ECO2_FLOW_DIR)/6_final.odb flow/gds.py
	$(MERGE_GDS) $(ECO2_FLOW_DIR)/6_final.def $@ $(COMPACT) 2>&1 | tee $(ECO2_FLOW_DIR)/6_final_gds.log

# Pictures: placed cells by unit, and the routed layout from the GDS
eco2-units-picture: $(ECO2_FLOW_DIR)/3_place_units.png

$(ECO2_FLOW_DIR)/3_place_units.png: $(ECO2_FLOW_DIR)/3_place.odb flow/picture_units.py
	$(PYTHON_EXE) flow/picture_units.py $(ECO2_FLOW_DIR)/3_place.def $@ 2>&1 | tee $(ECO2_FLOW_DIR)/3_place_units.log

eco2-final-picture: $(ECO2_FLOW_DIR)/6_final_routed.png

$(ECO2_FLOW_DIR)/6_final_routed.png: $(ECO2_FLOW_DIR)/6_final.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py $< $@

# Equivalence of the placed netlist with the RTL
.PHONY: eco2-equiv

eco2-equiv: TOP := $(COMPACT)
eco2-equiv: RTL_FILES := $(ECO2_RTL_FILES)
eco2-equiv: SYNTH_DIR := $(ECO2_SYNTH_DIR)
eco2-equiv: EQUIV_LAYOUT := $(ECO2_FLOW_DIR)/3_place.odb
eco2-equiv: EQUIV_DIR = $(shell readlink -f build)/equiv_eco2
eco2-equiv: $(ECO2_FLOW_DIR)/3_place.odb
	$(PROVE_EQUIVALENCE)

# Quick and early sign-off and the floorplan check, as CI runs them
.PHONY: ci-eco2 eco2-signoff-quick eco2-early eco2-check-floorplan

ci-eco2: eco2-signoff-quick eco2-place eco2-equiv eco2-early eco2-check-floorplan

eco2-signoff-quick: $(ECO2_DIR)/patched
	signoff run signoff/acs_compact_eco2.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-eco2-ci

eco2-early: $(ECO2_FLOW_DIR)/3_place.odb
	signoff run signoff/acs_compact_eco2.toml -j 4 --early $(ECO2_FLOW_DIR)/3_place.def --out build/signoff-early-eco2

ECO2_CHECKS_DIR := build/own_checks_eco2

eco2-check-floorplan: $(ECO2_FLOW_DIR)/3_place.odb
	mkdir -p $(ECO2_CHECKS_DIR)
	$(ECO2_ENV) LAYOUT_DEF=$(ECO2_FLOW_DIR)/3_place.def SIGNOFF_CONFIG=signoff/acs_compact_eco2.toml \
	    $(RUN_LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(ECO2_CHECKS_DIR)/check_floorplan.log

# Own checks on the compact layout
# The netlist checks take a netlist written from the final database. The
# spare cells are counted apart by the scan, gating and power checks and by
# the floorplan check, and a spare that is of an unknown kind, has an input
# that no tie cell drives, or drives anything fails them. The power check
# also measures a stall against its reference.
ECO2_NETLIST := $(ECO2_CHECKS_DIR)/netlist/$(COMPACT).v
ECO2_WORKLOADS := full_load,partial_load,idle,standby
ECO2_CLOCK_RUNS := idle,partial_load,mbist,standby,standby_cases,stall_states,stall_full_load
ECO2_CHECK_ARGS = --flow $(ECO2_FLOW_DIR) --design $(ECO2_DESIGN) --netlist $(ECO2_NETLIST)

.PHONY: eco2-netlist eco2-scan-shift eco2-xprop eco2-clock-gating eco2-power eco2-clock-bench release-3.0-stall \
    eco2-spares-bad-input eco2-own-checks

eco2-netlist: $(ECO2_FLOW_DIR)/6_final.odb
	mkdir -p $(dir $(ECO2_NETLIST))
	LAYOUT_DB=$(ECO2_FLOW_DIR)/6_final.odb NETLIST=$(ECO2_NETLIST) $(RUN_LAYOUT) scripts/final_netlist.tcl \
	    2>&1 | tee $(ECO2_CHECKS_DIR)/netlist.log

eco2-scan-shift: eco2-netlist
	scripts/scan_shift $(ECO2_CHECK_ARGS) --work $(ECO2_CHECKS_DIR)/scan_shift 2>&1 | tee $(ECO2_CHECKS_DIR)/scan_shift.log

eco2-xprop: $(ECO2_DIR)/patched
	mkdir -p $(ECO2_CHECKS_DIR)
	scripts/xprop --design $(ECO2_DESIGN) --work $(ECO2_CHECKS_DIR)/xprop 2>&1 | tee $(ECO2_CHECKS_DIR)/xprop.log

eco2-clock-gating: eco2-netlist
	scripts/clock_gating $(ECO2_CHECK_ARGS) 2>&1 | tee $(ECO2_CHECKS_DIR)/clock_gating.log

eco2-power: $(ECO2_DIR)/patched eco2-netlist
	scripts/power $(ECO2_CHECK_ARGS) --parasitics $(ECO2_SIGNOFF_DIR)/parasitics \
	    --workloads $(ECO2_WORKLOADS) --stall --standby-tolerance derive --work $(ECO2_CHECKS_DIR)/power \
	    2>&1 | tee $(ECO2_CHECKS_DIR)/power.log

# The clock-request bench watches every clock gate of the netlist and asks
# each to belong to a unit; the spare clock gates are watched apart and must
# stay closed.
eco2-clock-bench: $(ECO2_DIR)/patched eco2-netlist
	scripts/clock_bench $(ECO2_CHECK_ARGS) --runs $(ECO2_CLOCK_RUNS) --expect pass \
	    --work $(ECO2_CHECKS_DIR)/clock_bench 2>&1 | tee $(ECO2_CHECKS_DIR)/clock_bench.log

# Release 3.0's RTL on the change's stall runs, which must keep u_cg_mon open
release-3.0-stall: $(ECO2_DIR)/patched
	mkdir -p $(ECO2_CHECKS_DIR)
	scripts/clock_bench --rtl --design $(COMPACT_DESIGN) --bench-design $(ECO2_DESIGN) --runs stall_states \
	    --expect fail --work $(ECO2_CHECKS_DIR)/clock_bench_release_3.0_rtl \
	    2>&1 | tee $(ECO2_CHECKS_DIR)/clock_bench_release_3.0_rtl.log

# Spare rules on bad copies of the netlist
# Each copy breaks one rule: a spare of a kind that no cluster holds, a spare
# gate input driven by clk, and a design-named buffer on a spare tie's output.
# Every check that counts spares must fail on each copy with that rule's miss.
ECO2_SPARE_BAD_DIR := $(ECO2_CHECKS_DIR)/spares_bad_input

eco2-spares-bad-input: eco2-netlist
	rm -rf $(ECO2_SPARE_BAD_DIR)
	mkdir -p $(ECO2_SPARE_BAD_DIR)
	tie_net=$$(sed -n 's/^ *sg13g2_tielo \\\?spare_[^ ]* *(\.L_LO(\([^)]*\)));$$/\1/p' $(ECO2_NETLIST) | head -n 1); \
	test -n "$$tie_net" || { echo "spares: no spare tie cell in $(ECO2_NETLIST)"; exit 1; }; \
	sed -e '$$d' $(ECO2_NETLIST) > $(ECO2_SPARE_BAD_DIR)/kind.v; \
	echo " sg13g2_nand3_1 spare_bad_kind (.A($$tie_net), .B($$tie_net), .C($$tie_net));" >> $(ECO2_SPARE_BAD_DIR)/kind.v; \
	echo "endmodule" >> $(ECO2_SPARE_BAD_DIR)/kind.v; \
	sed -e '$$d' $(ECO2_NETLIST) > $(ECO2_SPARE_BAD_DIR)/drives.v; \
	echo " sg13g2_buf_1 bad_spare_load (.A($$tie_net));" >> $(ECO2_SPARE_BAD_DIR)/drives.v; \
	echo "endmodule" >> $(ECO2_SPARE_BAD_DIR)/drives.v
	awk '/^ *sg13g2_nand2_1 \\?spare_/ && !done { inside = 1 } \
	    inside && sub(/\.A\([^)]*\)/, ".A(clk)") { done = 1 } \
	    inside && /\);$$/ { inside = 0 } 1; END { exit !done }' \
	    $(ECO2_NETLIST) > $(ECO2_SPARE_BAD_DIR)/untied.v
	status=0; \
	for case in kind:none.of.the.spare.kinds untied:driven.by.port.clk drives:drives.bad_spare_load; do \
	    name=$${case%%:*}; pattern=$${case#*:}; \
	    for check in scan_shift clock_gating power; do \
	        log=$(ECO2_SPARE_BAD_DIR)/$${name}_$$check.log; \
	        work="--work $(ECO2_SPARE_BAD_DIR)/$${name}_$$check"; \
	        if [ $$check = clock_gating ]; then work=""; fi; \
	        scripts/$$check --flow $(ECO2_FLOW_DIR) --design $(ECO2_DESIGN) \
	            --netlist $(ECO2_SPARE_BAD_DIR)/$$name.v $$work > $$log 2>&1; \
	        code=$$?; \
	        if [ $$code -eq 1 ] && grep -q "MISS spare .*$$pattern" $$log; then \
	            echo "spares: $$check fails on $$name as it must: $$(grep -m 1 "MISS spare" $$log)"; \
	        else \
	            echo "spares: $$check does not fail on $$name with its miss (exit $$code, log $$log)"; status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# Current density of the grid
# The currents of the sign-off's IR run, which takes the sustained window, are
# scaled to 1.25 times the full load given here, or the run's own power where
# none is. The feed points are the grid's taps in the sign-off configuration.
ECO2_FULL_LOAD_MW ?=
ECO2_CURRENT_DEF ?= $(ECO2_FLOW_DIR)/6_final.def
ECO2_CURRENT_DIR := $(ECO2_CHECKS_DIR)/current_density
ECO2_CURRENT_ARGS = --def $(ECO2_CURRENT_DEF) --sources signoff/acs_compact_eco2.toml \
    $(if $(ECO2_FULL_LOAD_MW),--full-load-mw $(ECO2_FULL_LOAD_MW))

.PHONY: eco2-current-density eco2-current-density-bad-input

eco2-current-density:
	mkdir -p $(ECO2_CURRENT_DIR)
	scripts/current_density $(ECO2_CURRENT_ARGS) --run $(ECO2_SIGNOFF_DIR) \
	    --report $(ECO2_CURRENT_DIR)/report.txt 2>&1 | tee $(ECO2_CURRENT_DIR)/current_density.log

eco2-current-density-bad-input:
	$(call CURRENT_DENSITY_BAD_INPUTS,$(ECO2_CURRENT_DIR),$(ECO2_SIGNOFF_DIR),$(ECO2_CURRENT_ARGS))

# Run them all and fail if any fails
eco2-own-checks:
	status=0; \
	for check in eco2-scan-shift eco2-xprop eco2-clock-gating eco2-power eco2-clock-bench release-3.0-stall \
	    eco2-check-floorplan eco2-spares-bad-input eco2-current-density eco2-current-density-bad-input; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Views for chip integration
# Every view and the Liberty cell are named acs_compact, as release 3.1's
# are, and the parasitics are copied from the sign-off.
ECO2_HANDOFF_DIR := $(ECO2_FLOW_DIR)/handoff
ECO2_PARASITICS = $(ECO2_SIGNOFF_DIR)/parasitics
ECO2_HANDOFF_VIEWS := $(addprefix $(ECO2_HANDOFF_DIR)/$(COMPACT),.v .lef .spef _max.spef _min.spef)
ECO2_HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(ECO2_HANDOFF_DIR)/$(COMPACT)_$(mode).sdc)
ECO2_HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF_DIR)/$(COMPACT)_$(corner).lib)
ECO2_HANDOFF_ENV = $(ECO2_ENV) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) NUM_CORES=$(ECO2_CORES)

.PHONY: eco2-handoff eco2-handoff-check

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

# Timing models against the netlist and its parasitics at every corner
eco2-handoff-check: $(ECO2_HANDOFF_VIEWS) $(ECO2_HANDOFF_DIR)/$(COMPACT)_func.sdc $(ECO2_HANDOFF_MODELS) \
    scripts/timing_model_check scripts/port_timing.tcl
	scripts/timing_model_check --cell $(COMPACT) --timer "$(RUN_LAYOUT)" --threads $(ECO2_CORES) \
	    --handoff $(ECO2_HANDOFF_DIR) 2>&1 | tee $(ECO2_HANDOFF_DIR)/model_check.log

# Whole sign-off with its timing record, own checks and views
ECO2_RECORD_DIR := $(ECO2_DIR)/record

.PHONY: signoff-eco2 eco2-timing-record

signoff-eco2: eco2-gds eco2-final-picture eco2-units-picture
	status=0; \
	signoff run signoff/acs_compact_eco2.toml -j $(ECO2_SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory eco2-timing-record || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	$(MAKE) --no-print-directory eco2-handoff || status=1; \
	$(MAKE) --no-print-directory eco2-handoff-check || status=1; \
	exit $$status

eco2-timing-record: $(ECO2_FLOW_DIR)/6_final.odb
	mkdir -p $(ECO2_RECORD_DIR)
	set -e; for pair in $(RECORD_CORNERS); do \
	    corner=$${pair%%:*}; \
	    $(ECO2_ENV) RECORD_CORNER=$$corner RECORD_SPEF=$(ECO2_SIGNOFF_DIR)/parasitics/$${pair#*:}.spef \
	        $(RUN_LAYOUT) scripts/timing_record.tcl 2>&1 | tee $(ECO2_RECORD_DIR)/$$corner.log; \
	done

# Release checksums
# The old releases can no longer be rebuilt from this tree, so make signoff
# does not run the comparison; runs/releases.sha256 still names their files.
.PHONY: release-rebuild-check

release-rebuild-check: $(ECO1_FLOW_DIR)/6_final.odb $(ECO1_SYNTH_DIR)/$(TOP).v $(TWO_MACS_FLOW_DIR)/6_final.odb \
    $(TWO_MACS_SYNTH_DIR)/$(TWO_MACS).v $(ECO2_FLOW_DIR)/6_final.odb $(ECO2_SYNTH_DIR)/$(COMPACT).v
	sha256sum --strict -c runs/releases.sha256
