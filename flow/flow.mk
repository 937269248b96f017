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
# a level's own stage on its released layout, such as the bank's spare cells, keeps its settings in a
# file of its own, so that the records of the released stages never change with them
include $(wildcard flow/$(LEVEL)_spare.mk)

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

.PHONY: synth floorplan pdn scan global_place spares chains place abstract image check check-fault modes FORCE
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

# the cells of every unit, from a synthesis that keeps the hierarchy, for the size table of the
# specification; the layout never reads it
.PHONY: units
units: $(OUT)/units/synth_units.txt
$(OUT)/units/synth_units.txt: $(OUT)/1_synth.inputs
	mkdir -p $(@D)
	STAGE_DIR=$(@D) SDC_FILE=$(SDC_LAYOUT) $(UNITS_RUN) 2> $(@D)/synth.log || (tail -20 $(@D)/synth.log; false)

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

# spare groups on the first placement, at a level that names a script for them, so that the
# chains, the tree and the repairs take the spare flops in like every other flop
CHAINS_START = $(if $(SPARE_SCRIPT),5_spares,5_global_place)
ifneq ($(SPARE_SCRIPT),)
spares: $(OUT)/5_spares.odb
$(OUT)/5_spares.inputs: $(OUT)/5_global_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LAYOUT_INPUTS) $(SPARE_SCRIPT) flow/spare_cells.tcl -- $(TOOL_SETTINGS) $(SPARE_SETTINGS)
$(OUT)/5_spares.odb: $(OUT)/5_spares.inputs
	$(call layout,5_spares,STAGE_IN=$(OUT)/5_global_place.odb STAGE_OUT=$@ $(SPARE_ENV),$(SPARE_SCRIPT))
endif

# chains ordered by placement, with lockup latches between clock branches
$(OUT)/6_chains.inputs: $(OUT)/$(CHAINS_START).odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LAYOUT_INPUTS) flow/scan_chains.tcl flow/scan_chains.py -- $(TOOL_SETTINGS) $(SCAN_SETTINGS)
$(OUT)/6_chains.odb: $(OUT)/6_chains.inputs
	$(call layout,6_chains,STAGE_IN=$(OUT)/$(CHAINS_START).odb STAGE_OUT=$@ PYTHON=$(PYTHON) $(SCAN_ENV),flow/scan_chains.tcl)

# placement again with the chains, then repair and legal places
$(OUT)/7_place.inputs: $(OUT)/6_chains.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LAYOUT_INPUTS) flow/repair.tcl -- $(TOOL_SETTINGS) $(PLACE_SETTINGS)
$(OUT)/7_place.odb: $(OUT)/7_place.inputs
	$(call layout,7_place,STAGE_IN=$(OUT)/6_chains.odb STAGE_OUT=$@ $(PLACE_ENV),flow/repair.tcl)

# behind the clock tree every step times the slow and the fast corner together, with the port
# budgets counted from the tree's mean arrival
LIB_FILES_SS = $(call corner_libs,SS)
LIB_FILES_FF = $(call corner_libs,FF)
corner_macro_libs = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(foreach view,$(BLOCK_VIEWS),$(view)_$(1).lib)
MACRO_LIBS_SS = $(call corner_macro_libs,SS)
MACRO_LIBS_FF = $(call corner_macro_libs,FF)
export LIB_FILES_SS LIB_FILES_FF MACRO_LIBS_SS MACRO_LIBS_FF
TREE_ENV = CORNERS="SS FF" CLOCK_TREE_BUILT=1 SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)
TREE_INPUTS = $(LAYOUT_INPUTS) flow/report.tcl $(BLOCK_FAST_LIBS)
TREE_SETTINGS = $(TOOL_SETTINGS) $(SETUP_MARGIN) $(HOLD_MARGIN)

.PHONY: cts global_route route eco final
cts: $(OUT)/8_cts.odb
global_route: $(OUT)/9_global_route.odb
route: $(OUT)/10_route.odb
eco: $(OUT)/11_eco.odb
SCANDEF ?= $(OUT)/$(DESIGN).scandef
final: $(OUT)/final.gds $(OUT)/final.v $(SCANDEF)

# clock tree, with the macros' clock pins on the register tree, then timing repair at both corners
$(OUT)/8_cts.inputs: $(OUT)/7_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TREE_INPUTS) $(CLOCK_SCRIPT) flow/clock_repair.tcl flow/scan_branches.tcl \
	  -- $(TREE_SETTINGS) $(CLOCK_SETTINGS)
$(OUT)/8_cts.odb: $(OUT)/8_cts.inputs
	$(call layout,8_cts,STAGE_IN=$(OUT)/7_place.odb STAGE_OUT=$@ $(TREE_ENV) $(CLOCK_ENV),$(CLOCK_SCRIPT))

# global routing, judged for overflow and timing, with a repair on its wires
$(OUT)/9_global_route.inputs: $(OUT)/8_cts.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TREE_INPUTS) flow/global_route.tcl -- $(TREE_SETTINGS) $(ROUTE_SETTINGS)
$(OUT)/9_global_route.odb: $(OUT)/9_global_route.inputs
	$(call layout,9_global_route,STAGE_IN=$(OUT)/8_cts.odb STAGE_OUT=$@ $(TREE_ENV) $(ROUTE_ENV),flow/global_route.tcl)

# detailed routing and extraction
$(OUT)/10_route.inputs: $(OUT)/9_global_route.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TREE_INPUTS) flow/detailed_route.tcl -- $(TREE_SETTINGS)
$(OUT)/10_route.odb: $(OUT)/10_route.inputs
	$(call layout,10_route,STAGE_IN=$(OUT)/9_global_route.odb STAGE_OUT=$@ $(TREE_ENV),flow/detailed_route.tcl)

# the last timing, limit and router faults, mended on the routed database
$(OUT)/11_eco.inputs: $(OUT)/10_route.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TREE_INPUTS) flow/eco.tcl -- $(TREE_SETTINGS) $(ECO_SETTINGS)
$(OUT)/11_eco.odb: $(OUT)/11_eco.inputs
	$(call layout,11_eco,STAGE_IN=$(OUT)/10_route.odb STAGE_OUT=$@ $(TREE_ENV) $(ECO_ENV),flow/eco.tcl)

# filler, supplies, the final database, DEF, netlist and parasitics, then the GDS with the cells'
# and the blocks' layouts; a stage that starts from a released final database, such as the bank's
# spare stage, has its own
FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
ifeq ($(ECO_START),)
$(OUT)/final.inputs: $(OUT)/11_eco.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TREE_INPUTS) flow/final.tcl -- $(TREE_SETTINGS) $(FILL_CELLS)
$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v &: $(OUT)/final.inputs
	$(call layout,final,STAGE_IN=$(OUT)/11_eco.odb STAGE_OUT=$(OUT)/final.odb $(TREE_ENV) FILL_CELLS="$(FILL_CELLS)",flow/final.tcl)
endif

# the GDS merge runs in KLayout; cells without a layout (GDS_ALLOW_EMPTY) stay empty there
KLAYOUT ?= klayout
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(OUT)/gds.inputs: $(OUT)/final.def $(BLOCK_GDS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/gds.py $(GDS_CELLS) $(MACRO_LEFS) -- '$(GDS_ALLOW_EMPTY)'
$(OUT)/final.gds: $(OUT)/gds.inputs
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN) -rd def=$(OUT)/final.def \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd layouts="$(GDS_CELLS) $(BLOCK_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ \
	  > $(OUT)/logs/gds.log 2>&1 || (tail -20 $(OUT)/logs/gds.log; false)

# the level as a block: LEF and one timing view a corner, each corner in a session of its own;
# the views come from the final database, or from the placed one where a top is only synthesized
# and checked early against the block, and a change of source rebuilds them
ABSTRACT_SOURCE ?= final
ABSTRACT = $(OUT)/abstract
ifeq ($(ABSTRACT_SOURCE),final)
ABSTRACT_ENV = PARASITICS=$(OUT)/final.spef CLOCK_TREE_BUILT=1
ABSTRACT_INPUTS = $(OUT)/final.spef
endif
abstract: $(ABSTRACT)/$(DESIGN).lef $(foreach corner,SS TT FF,$(ABSTRACT)/$(DESIGN)_$(corner).lib)
$(ABSTRACT)/inputs: $(OUT)/$(ABSTRACT_SOURCE).odb FORCE
	mkdir -p $(ABSTRACT)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ABSTRACT_INPUTS) $(LAYOUT_INPUTS) $(SDC_ABSTRACT) flow/abstract.tcl -- $(TOOL_SETTINGS)
$(ABSTRACT)/$(DESIGN).lef: $(ABSTRACT)/inputs
	$(call layout,abstract_lef,STAGE_IN=$(OUT)/$(ABSTRACT_SOURCE).odb ABSTRACT_DIR=$(ABSTRACT) VIEW=lef SDC_LAYOUT=$(SDC_ABSTRACT) $(ABSTRACT_ENV),flow/abstract.tcl)
$(ABSTRACT)/$(DESIGN)_%.lib: LIB_FILES = $(call corner_libs,$*)
$(ABSTRACT)/$(DESIGN)_%.lib: MACRO_LIBS = $(call corner_macro_libs,$*)
$(ABSTRACT)/$(DESIGN)_%.lib: $(ABSTRACT)/inputs
	$(call layout,abstract_$*,STAGE_IN=$(OUT)/$(ABSTRACT_SOURCE).odb ABSTRACT_DIR=$(ABSTRACT) VIEW=$* SDC_LAYOUT=$(SDC_ABSTRACT) $(ABSTRACT_ENV),flow/abstract.tcl)

# the scan-chain definition of the level, as built and as kept in the repository for hand-off;
# sign-off compares the two, and scan_def renews the kept one
.PHONY: scan_def views
ifeq ($(ECO_START),)
$(OUT)/$(DESIGN).scandef: $(OUT)/6_chains.odb flow/scan_def.py
	$(PYTHON) flow/scan_def.py --chains $(OUT)/scan_chains.json --out $@
endif
scan_def: $(SCANDEF)
	mkdir -p handoff
	cp $< handoff/$(LEVEL).scandef

# hand-off views of the level: database, GDS, netlist, parasitics, the constraints of every mode
# as the layout tool resolves them, LEF, Liberty at the slow and the fast corner, scan chains
# the views take the design's name unless HANDOFF_NAME gives another
HANDOFF = build/handoff
HANDOFF_NAME ?= $(DESIGN)
MODE_SDCS = $(foreach mode,$(MODES),$(HANDOFF)/$(HANDOFF_NAME).$(mode).sdc)
views: final abstract $(MODE_SDCS)
	mkdir -p $(HANDOFF)
	cp $(OUT)/final.odb $(HANDOFF)/$(HANDOFF_NAME).odb
	cp $(OUT)/final.gds $(HANDOFF)/$(HANDOFF_NAME).gds
	cp $(OUT)/final.v $(HANDOFF)/$(HANDOFF_NAME).v
	cp $(SCANDEF) $(HANDOFF)/$(HANDOFF_NAME).scandef
	cp $(ABSTRACT)/$(DESIGN).lef $(HANDOFF)/$(HANDOFF_NAME).lef
	cp $(ABSTRACT)/$(DESIGN)_SS.lib $(HANDOFF)/$(HANDOFF_NAME)_SS.lib
	cp $(ABSTRACT)/$(DESIGN)_FF.lib $(HANDOFF)/$(HANDOFF_NAME)_FF.lib
# one SPEF for every corner, because the kit's extraction rules hold a single set of RC values
	cp $(OUT)/final.spef $(HANDOFF)/$(HANDOFF_NAME).spef
$(HANDOFF)/$(HANDOFF_NAME).%.sdc: $(OUT)/final.odb constraints/$(DESIGN).%.sdc $(SDC_BODY) flow/mode_sdc.tcl
	mkdir -p $(HANDOFF)
	$(call layout,sdc_$*,STAGE_IN=$(OUT)/final.odb SDC_LAYOUT=constraints/$(DESIGN).$*.sdc SDC_OUT=$@ $(TREE_ENV),flow/mode_sdc.tcl)

# pictures of the placed and the routed level; the placed one shades placement density in square
# bins, marks the spare cells, and may be written under another name to keep a release's placement
PLACED_IMAGE ?= doc/images/$(LEVEL)_placed.png
PLACED_STAGE ?= 7_place
DENSITY_BIN ?= 5
image: $(PLACED_IMAGE) doc/images/$(LEVEL)_routed.png
$(OUT)/image.inputs: $(OUT)/$(PLACED_STAGE).odb FORCE
	@$(STAMP) $@ $(OUT)/$(PLACED_STAGE).def flow/image.tcl $(MACRO_LEFS) -- $(IMAGE_RESOLUTION) $(DENSITY_BIN)
$(PLACED_IMAGE): $(OUT)/image.inputs
	mkdir -p $(@D)
	STAGE_IN=$(OUT)/$(PLACED_STAGE).def IMAGE=$@ RESOLUTION=$(IMAGE_RESOLUTION) DENSITY_BIN=$(DENSITY_BIN) \
	  $(VIEWER_RUN) $(OUT)/logs/image.log flow/image.tcl
# the top is drawn coarser, to keep its pictures small
IMAGE_RESOLUTION = $(if $(filter genista_rpc,$(LEVEL)),0.45,0.25)
$(OUT)/image_routed.inputs: $(OUT)/final.def FORCE
	@$(STAMP) $@ $(OUT)/final.def flow/image.tcl $(MACRO_LEFS) -- $(IMAGE_RESOLUTION)
doc/images/$(LEVEL)_routed.png: $(OUT)/image_routed.inputs
	mkdir -p doc/images
	STAGE_IN=$(OUT)/final.def IMAGE=$@ RESOLUTION=$(IMAGE_RESOLUTION) $(IMAGE_RUN) $(OUT)/logs/image_routed.log flow/image.tcl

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
