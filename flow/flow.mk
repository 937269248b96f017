LEVEL ?= rpc_bank
THREADS ?= 8
.DEFAULT_GOAL := place

include tools/tools.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
OUT = build/$(LEVEL)
PYTHON ?= python3
STAMP = $(PYTHON) flow/stamp.py

# kit views, every Vt, one corner at a time
VTS = LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# the design
RTL_FILES ?= rtl/rpc_pkg.sv $(filter-out rtl/rpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include flow/$(LEVEL).mk

LIB_FILES = $(call corner_libs,SS)
MACRO_LEFS = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)
MACRO_LIBS = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(BLOCK_LIBS)

export DESIGN PLATFORM_DIR THREADS TECH_LEF CELL_LEFS LIB_FILES MACRO_LEFS MACRO_LIBS RTL_FILES
export SDC_LAYOUT SYNTH_EFFORT PNR_HOOKS MACRO_HALO ROUTING_LAYER_TOP

# a layout step, which fails where its constraints name objects that the design lacks
define layout
	$(2) $(PNR_RUN) $(OUT)/logs/$(1).log $(3)
	@! grep -E "STA-0(349|351|354|361|363|366|471)" $(OUT)/logs/$(1).log || (echo "$(1): the constraints name objects that the design lacks"; false)
endef

LAYOUT_INPUTS = flow/open.tcl $(SDC_LAYOUT) $(SDC_BODY) $(PNR_HOOKS) flow/$(LEVEL).mk
space := $(subst x, ,x)
TOOL_SETTINGS = $(subst $(space),_,$(TOOL_VERSIONS))

.PHONY: synth floorplan pdn scan global_place chains place abstract image check check-fault modes FORCE
.DELETE_ON_ERROR:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
scan: $(OUT)/4_scan.odb
global_place: $(OUT)/5_global_place.odb
chains: $(OUT)/6_chains.odb
place: $(OUT)/7_place.odb

# synthesis
$(OUT)/1_synth.inputs: $(BLOCK_LEFS) $(BLOCK_LIBS) FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_LAYOUT) $(SDC_BODY) $(BLOCK_LEFS) $(BLOCK_LIBS) \
	  -- $(TOOL_SETTINGS) effort=$(SYNTH_EFFORT) $(KIT_MACROS)
$(OUT)/1_synth.v: $(OUT)/1_synth.inputs
	mkdir -p $(OUT)/logs $(OUT)/stages
	STAGE_DIR=$(OUT) SDC_FILE=$(SDC_LAYOUT) $(SYNTH_RUN) 2> $(OUT)/logs/1_synth.log || (tail -20 $(OUT)/logs/1_synth.log; false)

# outline, macros, pins and taps
$(OUT)/2_floorplan.inputs: $(OUT)/1_synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LAYOUT_INPUTS) $(FLOORPLAN_SCRIPTS) -- $(TOOL_SETTINGS) $(FLOORPLAN_SETTINGS)
$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.inputs
	$(call layout,2_floorplan,STAGE_IN=$(OUT)/1_synth.v STAGE_OUT=$@ $(FLOORPLAN_ENV),$(firstword $(FLOORPLAN_SCRIPTS)))

# power grid
$(OUT)/3_pdn.inputs: $(OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LAYOUT_INPUTS) $(PDN_SCRIPT) -- $(TOOL_SETTINGS)
$(OUT)/3_pdn.odb: $(OUT)/3_pdn.inputs
	$(call layout,3_pdn,STAGE_IN=$(OUT)/2_floorplan.odb STAGE_OUT=$@,$(PDN_SCRIPT))

# scan flops in place of the plain ones
$(OUT)/4_scan.inputs: $(OUT)/3_pdn.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LAYOUT_INPUTS) flow/scan_swap.tcl -- $(TOOL_SETTINGS) $(SCAN_SETTINGS)
$(OUT)/4_scan.odb: $(OUT)/4_scan.inputs
	$(call layout,4_scan,STAGE_IN=$(OUT)/3_pdn.odb STAGE_OUT=$@ $(SCAN_ENV),flow/scan_swap.tcl)

# first global placement, with the chains still open
$(OUT)/5_global_place.inputs: $(OUT)/4_scan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LAYOUT_INPUTS) flow/global_place.tcl -- $(TOOL_SETTINGS) $(PLACE_SETTINGS)
$(OUT)/5_global_place.odb: $(OUT)/5_global_place.inputs
	$(call layout,5_global_place,STAGE_IN=$(OUT)/4_scan.odb STAGE_OUT=$@ $(PLACE_ENV),flow/global_place.tcl)

# chains ordered by placement, with lockup latches between clock branches
$(OUT)/6_chains.inputs: $(OUT)/5_global_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LAYOUT_INPUTS) flow/scan_chains.tcl flow/scan_chains.py -- $(TOOL_SETTINGS) $(SCAN_SETTINGS)
$(OUT)/6_chains.odb: $(OUT)/6_chains.inputs
	$(call layout,6_chains,STAGE_IN=$(OUT)/5_global_place.odb STAGE_OUT=$@ PYTHON=$(PYTHON) $(SCAN_ENV),flow/scan_chains.tcl)

# placement again with the chains, then repair and legal places
$(OUT)/7_place.inputs: $(OUT)/6_chains.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LAYOUT_INPUTS) flow/repair.tcl -- $(TOOL_SETTINGS) $(PLACE_SETTINGS)
$(OUT)/7_place.odb: $(OUT)/7_place.inputs
	$(call layout,7_place,STAGE_IN=$(OUT)/6_chains.odb STAGE_OUT=$@ $(PLACE_ENV),flow/repair.tcl)

# the placed level as a block: LEF and one timing view a corner, each corner in a session of its own
ABSTRACT = $(OUT)/abstract
abstract: $(ABSTRACT)/$(DESIGN).lef $(foreach corner,SS TT FF,$(ABSTRACT)/$(DESIGN)_$(corner).lib)
$(OUT)/8_abstract.inputs: $(OUT)/7_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LAYOUT_INPUTS) $(SDC_ABSTRACT) flow/abstract.tcl -- $(TOOL_SETTINGS)
$(ABSTRACT)/$(DESIGN).lef: $(OUT)/8_abstract.inputs
	mkdir -p $(ABSTRACT)
	$(call layout,8_abstract_lef,STAGE_IN=$(OUT)/7_place.odb VIEW=lef SDC_LAYOUT=$(SDC_ABSTRACT),flow/abstract.tcl)
$(ABSTRACT)/$(DESIGN)_%.lib: LIB_FILES = $(call corner_libs,$*)
$(ABSTRACT)/$(DESIGN)_%.lib: $(OUT)/8_abstract.inputs
	mkdir -p $(ABSTRACT)
	$(call layout,8_abstract_$*,STAGE_IN=$(OUT)/7_place.odb VIEW=$* SDC_LAYOUT=$(SDC_ABSTRACT),flow/abstract.tcl)

# picture of the placed level
image: doc/images/$(LEVEL)_placed.png
$(OUT)/image.inputs: $(OUT)/7_place.odb FORCE
	@$(STAMP) $@ $(OUT)/7_place.def flow/image.tcl $(MACRO_LEFS)
doc/images/$(LEVEL)_placed.png: $(OUT)/image.inputs
	mkdir -p doc/images
	STAGE_IN=$(OUT)/7_place.def IMAGE=$@ $(IMAGE_RUN) $(OUT)/logs/image.log flow/image.tcl

# each mode's constraints on the placed level, with nothing unmatched and no end unconstrained
modes: $(OUT)/7_place.odb
	for mode in $(MODES); do \
	  STAGE_IN=$< SDC_MODE=$(basename $(SDC_BODY)).$$mode.sdc $(PNR_RUN) $(OUT)/logs/mode_$$mode.log flow/modes.tcl || exit 1; \
	  ! grep -E "STA-0(349|351|354|361|363|366|471)" $(OUT)/logs/mode_$$mode.log || exit 1; \
	done

# floorplan and scan targets on the placed level
check: $(OUT)/7_place.odb
	$(PYTHON) flow/check_floorplan.py --level $(LEVEL) --def $(OUT)/7_place.def \
	  --chains $(OUT)/scan_chains.json --settings flow/$(LEVEL).mk $(CHECK_ARGS)

# the check must find the faults of a bank that breaks the targets, and fail for them alone
FAULT_CASE = tests/cases/check_floorplan/bad_bank
check-fault:
	mkdir -p $(OUT)
	$(PYTHON) flow/check_floorplan.py --level rpc_bank --settings flow/rpc_bank.mk \
	  --def $(FAULT_CASE).def --chains $(FAULT_CASE)_chains.json > $(OUT)/check_fault.log 2>&1; \
	  test $$? -eq 1 || (cat $(OUT)/check_fault.log; false)
	grep -q "^FAIL  macro orientation" $(OUT)/check_fault.log
	grep -q "^FAIL  pin sides" $(OUT)/check_fault.log
	grep -q "^FAIL  chain lengths" $(OUT)/check_fault.log
	grep -q "^FAIL  chains in the netlist" $(OUT)/check_fault.log

FORCE:

# the value of a setting as make sees it, as in make -f flow/flow.mk print-LIB_FILES
print-%:
	@echo '$($*)'
