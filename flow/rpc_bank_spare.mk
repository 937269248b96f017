# rpc_bank with its spare cells, made on the released routed bank
# The released bank is built in its own folder by the released flow, and this level's stage reads
# its final database and writes the level's outputs in build/rpc_bank, which the top and the
# sign-off read. These settings stay out of flow/rpc_bank.mk, whose content every stage of the
# released bank records, so that a change here never rebuilds the released layout.

SPARE_START = build/rpc_bank_base

ifneq ($(OUT),$(SPARE_START))
ECO_START = $(SPARE_START)

# the stages before routing run in the start folder alone, so that this folder never holds a chain
# file without the spares
.DEFAULT_GOAL := final
PLACED_GOALS = synth units floorplan pdn scan global_place chains place cts global_route route eco modes check \
  equiv equiv-fault equiv-netlist
ifneq ($(filter $(PLACED_GOALS),$(MAKECMDGOALS)),)
$(error $(filter $(PLACED_GOALS),$(MAKECMDGOALS)) of rpc_bank runs in $(SPARE_START): give OUT=$(SPARE_START))
endif
ifneq ($(filter-out final,$(ABSTRACT_SOURCE)),)
$(error the views of the placed bank come from $(SPARE_START): give OUT=$(SPARE_START))
endif

# the released bank, as make rebuilds it, is the start
$(SPARE_START)/final.odb $(SPARE_START)/final.spef $(SPARE_START)/scan_chains.json &: FORCE
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=rpc_bank OUT=$(SPARE_START) final

# exactly 20 groups, every logic cell within 30 um of a group's centroid; a leaf takes a group only
# where its flops' paths keep SPARE_CLOCK_ROOM ps of setup and hold, and its clock-pin slew stays
# SPARE_SLEW_ROOM ps under the sign-off's limit of 60 ps, which the slow corner bounds from above
SPARE_GROUPS = 20
SPARE_REACH = 30
SPARE_CLOCK_ROOM = 10
SPARE_CLOCK_SLEW = 60
SPARE_SLEW_ROOM = 5

# repair rounds after the router, and the margins in ps that end them; the sign-off's setup on the
# bank's port paths reads about 2.5 ps below the flow's own
SPARE_ROUNDS = 2
SPARE_SETUP_MARGIN = 4
SPARE_HOLD_MARGIN = 10

SPARE_SETTINGS = $(SPARE_GROUPS) $(SPARE_REACH) $(SPARE_CLOCK_ROOM) $(SPARE_CLOCK_SLEW) $(SPARE_SLEW_ROOM) \
  $(SPARE_ROUNDS) $(SPARE_SETUP_MARGIN) $(SPARE_HOLD_MARGIN)
SPARE_ENV = SPARE_GROUPS=$(SPARE_GROUPS) SPARE_REACH=$(SPARE_REACH) SPARE_CLOCK_ROOM=$(SPARE_CLOCK_ROOM) \
  SPARE_CLOCK_SLEW=$(SPARE_CLOCK_SLEW) SPARE_SLEW_ROOM=$(SPARE_SLEW_ROOM) SPARE_ROUNDS=$(SPARE_ROUNDS) \
  SPARE_SETUP_MARGIN=$(SPARE_SETUP_MARGIN) SPARE_HOLD_MARGIN=$(SPARE_HOLD_MARGIN)

# the groups placed, clocked, scan-enabled and stitched, then repair, routing and fill
$(OUT)/final.inputs: $(ECO_START)/final.odb $(ECO_START)/scan_chains.json FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO_START)/final.spef $(TREE_INPUTS) flow/rpc_bank_spare.mk flow/rpc_bank_spare.tcl \
	  flow/spare_cells.tcl flow/spare_plan.py flow/scan_branches.tcl -- $(TREE_SETTINGS) $(SPARE_SETTINGS) $(FILL_CELLS)
$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v $(OUT)/final.spef $(OUT)/scan_chains.json &: $(OUT)/final.inputs
	mkdir -p $(OUT)/logs
	$(call layout,spare,STAGE_IN=$(ECO_START)/final.odb STAGE_OUT=$(OUT)/final.odb START_CHAINS=$(ECO_START)/scan_chains.json \
	  PYTHON=$(PYTHON) $(TREE_ENV) $(SPARE_ENV) FILL_CELLS="$(FILL_CELLS)",flow/rpc_bank_spare.tcl)

# the placed picture is of the final layout, the only one with the spares, and its fill leaves no
# density to shade
PLACED_STAGE = final
DENSITY_BIN =

# the chains as the stage left them
SCANDEF = $(OUT)/$(DESIGN).scandef
$(SCANDEF): $(OUT)/scan_chains.json flow/scan_def.py
	$(PYTHON) flow/scan_def.py --chains $< --out $@
endif
