# Tool commands for the build

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CELL_LIB_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW := $(foreach master,$(MACRO_MASTERS),$(KIT_LIBS)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

# Synthesis: gatesyn with its own script
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(TOP) $(SDC_FUNC) $(SYNTH_DIR) $(RTL_FILES)

# Floorplan, grid, scan and placement: laypnr on OpenROAD Tcl
RUN_LAYOUT = laypnr -exit

# Picture: OpenROAD, which draws where laypnr does not
DRAW_LAYOUT = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Clock tree: laypnr's own bound on skew
# Without it the tree builder spends up to a tenth of the period on skew.
CTS_TOOL_ARGS = -max_skew 0.2

# GDS merge: KLayout's Python module
PYTHON_EXE ?= python3
MERGE_GDS = $(PYTHON_EXE) flow/gds.py

# Equivalence of the placed netlist with the RTL: eqcheck
# It refuses inputs in its working folder and paths through links, so it
# runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(shell readlink -f build)/equiv
define PROVE_EQUIVALENCE
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
gatesyn ref --top $(TOP) --lib $(CELL_LIB_SLOW) $(foreach lib,$(MACRO_LIBS_SLOW),--lib $(lib)) \
    --ignore-assertions --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
LAYOUT_DB=$(EQUIV_LAYOUT) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v laypnr -exit tools/equiv_netlist.tcl
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
cp $(CELL_LIB_SLOW) $(EQUIV_DIR)/in/cells.lib
$(foreach master,$(MACRO_MASTERS),cp $(KIT_LIBS)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib $(EQUIV_DIR)/in/$(master).lib;)
sed -e "s/_top: 'acs'$$/_top: '$(TOP)'/" tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && eqcheck --config job.yaml
endef
