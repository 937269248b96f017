# genista_rpc_eco1, release 1.2: the top with the patches of ECO 1, made on release 1.1's routed top

include flow/genista_rpc.mk

# the released sources with the ECO's patches, copied into the build folder
ECO_PATCHES = eco/eco1
ECO_SRC = $(OUT)/src
# only this level's synthesis reads them: the released levels that make builds on the way, and
# the bank behind this synthesis, keep the released sources
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
$(ECO_SRC)/.inputs: FORCE
	$(PYTHON) flow/eco_sources.py $(ECO_PATCHES) $(ECO_SRC)
$(OUT)/1_synth.inputs: $(ECO_SRC)/.inputs
$(OUT)/1_synth.inputs $(OUT)/1_synth.v $(OUT)/units/synth_units.txt: private RTL_FILES = $(ECO_RTL_FILES)

# the released top, as make rebuilds it, is the start
ECO_START = build/genista_rpc
ECO_LEVEL = genista_rpc
$(ECO_START)/final.odb $(ECO_START)/scan_chains.json: FORCE
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=$(ECO_LEVEL) final

# the start database's cells and connections
$(OUT)/eco_dump.inputs: $(ECO_START)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/eco_dump.tcl -- $(TOOL_SETTINGS)
$(OUT)/eco_dump.txt: $(OUT)/eco_dump.inputs
	mkdir -p $(OUT)/logs
	STAGE_IN=$(ECO_START)/final.odb DUMP_OUT=$@ $(PNR_RUN) $(OUT)/logs/eco_dump.log flow/eco_dump.tcl

# the patch: database edits, new flops in the chains, and a report
$(OUT)/eco_patch.inputs: $(OUT)/eco_dump.txt $(OUT)/1_synth.v $(ECO_START)/scan_chains.json FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/eco_patch.py $(LIB_FILES)
$(OUT)/eco_edits.tcl $(OUT)/scan_chains.json $(OUT)/reports/eco_patch.txt &: $(OUT)/eco_patch.inputs
	mkdir -p $(OUT)/reports
	$(PYTHON) flow/eco_patch.py --dump $(OUT)/eco_dump.txt --synth $(OUT)/1_synth.v --lib $(LIB_FILES) \
	  --chains $(ECO_START)/scan_chains.json --tcl $(OUT)/eco_edits.tcl --report $(OUT)/reports/eco_patch.txt \
	  --chains-out $(OUT)/scan_chains.json

# the patch on the routed top: placed, clocked, stitched, repaired, routed and filled; setup and
# hold are repaired to margins in ps of their own, since a wider setup margin drew hundreds of
# buffers to released paths that already met timing
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 2
ECO_PORT_LATE = 15
$(OUT)/final.inputs: $(ECO_START)/final.odb $(OUT)/eco_edits.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TREE_INPUTS) flow/eco_functional.tcl -- $(TREE_SETTINGS) $(PLACE_DENSITY) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_PORT_LATE) $(FILL_CELLS)
$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v &: $(OUT)/final.inputs
	$(call layout,eco,STAGE_IN=$(ECO_START)/final.odb STAGE_OUT=$(OUT)/final.odb ECO_EDITS=$(OUT)/eco_edits.tcl \
	  $(TREE_ENV) PLACE_DENSITY=$(PLACE_DENSITY) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_LATE=$(ECO_PORT_LATE) FILL_CELLS="$(FILL_CELLS)",flow/eco_functional.tcl)

# the chains as the patch left them, and the hand-off's name
SCANDEF = $(OUT)/$(LEVEL).scandef
HANDOFF_NAME = $(LEVEL)
$(SCANDEF): $(OUT)/scan_chains.json flow/scan_def.py
	$(PYTHON) flow/scan_def.py --chains $< --out $@

# the cells that the ECO added, removed, resized or moved, and the level with the added ones
# highlighted
.PHONY: eco_image
$(OUT)/reports/eco_cells.txt: $(ECO_START)/final.def $(OUT)/final.def flow/eco_cells.py
	$(PYTHON) flow/eco_cells.py --before $(ECO_START)/final.def --after $(OUT)/final.def --out $@
eco_image: doc/images/$(LEVEL)_cells.png
doc/images/$(LEVEL)_cells.png: $(OUT)/reports/eco_cells.txt $(OUT)/final.def flow/eco_image.tcl
	mkdir -p doc/images
	STAGE_IN=$(OUT)/final.def ECO_CELLS=$< IMAGE=$@ RESOLUTION=0.45 \
	  $(IMAGE_RUN) $(OUT)/logs/eco_image.log -gui flow/eco_image.tcl
