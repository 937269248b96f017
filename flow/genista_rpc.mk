# genista_rpc, the top, with the four banks as placed blocks

DESIGN = genista_rpc
KIT_MACROS = fakeregfile_128x64 fakeram7_64x256

# the bank, as the abstract and layout of its final database; a synthesis alone may read the
# views of the placed bank instead (BANK_SOURCE=7_place)
BANK_OUT ?= build/rpc_bank
BANK_SOURCE ?= final
BLOCK_VIEWS = $(BANK_OUT)/abstract/rpc_bank
BLOCK_LEFS = $(BLOCK_VIEWS).lef
BLOCK_LIBS = $(BLOCK_VIEWS)_SS.lib
BLOCK_FAST_LIBS = $(BLOCK_VIEWS)_FF.lib
BLOCK_GDS = $(BANK_OUT)/final.gds
$(BLOCK_LEFS) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) &: FORCE
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=rpc_bank OUT=$(BANK_OUT) ABSTRACT_SOURCE=$(BANK_SOURCE) abstract
$(BLOCK_GDS): FORCE
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=rpc_bank OUT=$(BANK_OUT) final

# the floorplan check reads the bank's view, and holds every chain of both levels to one length
CHECK_ARGS = --lef $(BLOCK_LEFS) --other-chains $(BANK_OUT)/scan_chains.json

# constraints
SDC_BODY = constraints/genista_rpc.sdc
SDC_LAYOUT = constraints/genista_rpc.layout.sdc
SDC_ABSTRACT = constraints/genista_rpc.abstract.sdc
MODES = func mbist tap shift capture

# signal layers M1 to M7; M8 and M9 carry the supplies
ROUTING_LAYER_TOP = M7

# floorplan
CORE_MARGIN = 4.05
CHANNEL = 12.0
SPINE_HEIGHT = 102.33
MACRO_HALO = 2.16
LINE_BUFFER_X = 247.2
LINE_BUFFER_COLUMN = 16.2
RAY_TABLE_X = 62.188
RAY_TABLE_COLUMN = 10.8
FLOORPLAN_SCRIPTS = flow/genista_rpc_floorplan.tcl
FLOORPLAN_SETTINGS = $(CORE_MARGIN) $(CHANNEL) $(SPINE_HEIGHT) $(MACRO_HALO) $(LINE_BUFFER_X) $(LINE_BUFFER_COLUMN) $(RAY_TABLE_X) $(RAY_TABLE_COLUMN)
FLOORPLAN_ENV = CORE_MARGIN=$(CORE_MARGIN) CHANNEL=$(CHANNEL) SPINE_HEIGHT=$(SPINE_HEIGHT) \
  LINE_BUFFER_X=$(LINE_BUFFER_X) LINE_BUFFER_COLUMN=$(LINE_BUFFER_COLUMN) RAY_TABLE_X=$(RAY_TABLE_X) \
  RAY_TABLE_COLUMN=$(RAY_TABLE_COLUMN)

# power grid
PDN_SCRIPT = flow/genista_rpc_pdn.tcl

# scan: the TAP and the synchronizers stay off the chains
# the chain count is the package's, set from the flop counts so that every chain has one length
SCAN_CHAINS := $(shell sed -nE 's/^ *localparam int TOP_SCAN_CHAINS = ([0-9]+);.*/\1/p' rtl/rpc_pkg.sv)
SCAN_EXCLUDE = u_tap.* *_sync.*
SCAN_SETTINGS = $(SCAN_CHAINS) $(SCAN_EXCLUDE)
SCAN_ENV = SCAN_CHAINS=$(SCAN_CHAINS) SCAN_EXCLUDE="$(SCAN_EXCLUDE)"

# placement
PLACE_DENSITY = 0.62
# the buffers of the south pins stand at the spine straight across from them, over u_bank2
EDGE_BUFFER_SIDES = south
PLACE_SETTINGS = $(PLACE_DENSITY) sides=$(EDGE_BUFFER_SIDES)
PLACE_ENV = PLACE_DENSITY=$(PLACE_DENSITY) EDGE_BUFFER_SIDES="$(EDGE_BUFFER_SIDES)"

# spare groups on the first placement: the radius in um within which every logic cell has a group
# there, more groups at the configuration decoder, at the shader port's response buffer and at the
# spill engine's AXI side (each a list of register names), and the plan's reach, which the stage
# holds every logic cell to
SPARE_SCRIPT = flow/top_spares.tcl
SPARE_RADIUS = 20
SPARE_REGIONS = u_config.* u_shd_port.u_response.* {u_control.u_engine.axi_a* u_control.u_engine.*_held*}
SPARE_REGION_GROUPS = 3
SPARE_REACH = 25
SPARE_SETTINGS = $(SPARE_RADIUS) $(SPARE_REGIONS) $(SPARE_REGION_GROUPS) $(SPARE_REACH)
SPARE_ENV = SPARE_RADIUS=$(SPARE_RADIUS) SPARE_REGIONS="$(SPARE_REGIONS)" \
  SPARE_REGION_GROUPS=$(SPARE_REGION_GROUPS) SPARE_REACH=$(SPARE_REACH)

# clock: the trunk and branch buffers, their spacing in um, the skew bound of the register tree
# and the tolerance to which its mean arrival meets the banks', both in ps
CLOCK_SCRIPT = flow/genista_rpc_clock.tcl
CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_R
CLOCK_TRUNK_STEP = 50
CLOCK_SKEW = 30
CLOCK_BALANCE = 8
CLOCK_SETTINGS = $(CLOCK_TRUNK_CELL) $(CLOCK_TRUNK_STEP) $(CLOCK_SKEW) $(CLOCK_BALANCE) $(PORT_LATE) $(SCAN_PORT_LATE)
CLOCK_ENV = CLOCK_TRUNK_CELL=$(CLOCK_TRUNK_CELL) CLOCK_TRUNK_STEP=$(CLOCK_TRUNK_STEP) \
  CLOCK_SKEW=$(CLOCK_SKEW) CLOCK_BALANCE=$(CLOCK_BALANCE) PORT_LATE=$(PORT_LATE) SCAN_PORT_LATE=$(SCAN_PORT_LATE)

# timing repair behind the tree, margins in ps
# the stages that repair behind the tree see the request and AXI inputs PORT_LATE ps late, as flat
# timing does, and the scan inputs SCAN_PORT_LATE ps late; the layout constraints add it there, and
# the routed and the final stage go without
SETUP_MARGIN = 10
HOLD_MARGIN = 10
PORT_LATE = 15
SCAN_PORT_LATE = 30
ECO_SETTINGS = $(PORT_LATE) $(SCAN_PORT_LATE)
ECO_ENV = PORT_LATE=$(PORT_LATE) SCAN_PORT_LATE=$(SCAN_PORT_LATE)

# routing: share of each layer that global routing leaves to the detailed router, and the
# repair on the routes and after them without its crosstalk buffering (0), which no limit asks for
ROUTE_ADJUSTMENTS =
CROSSTALK_REPAIR = 0
ROUTE_SETTINGS = $(ROUTE_ADJUSTMENTS) $(CROSSTALK_REPAIR) $(PORT_LATE) $(SCAN_PORT_LATE)
ROUTE_ENV = ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" CROSSTALK_REPAIR=$(CROSSTALK_REPAIR) PORT_LATE=$(PORT_LATE) \
  SCAN_PORT_LATE=$(SCAN_PORT_LATE)

# the ray table and line buffer macros have no layout of their own
GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*

# the buffers that the repair on the routes puts in with its own settings, or with a trial
# command before it (REPAIR_TRIAL), traced to their nets; and a stage's cells, area, power and
# slack, for comparing layouts (STAGE=11_eco, for example)
STAGE ?= 9_global_route
REPAIR_TRIAL ?=
.PHONY: buffer_causes figures
buffer_causes: $(OUT)/8_cts.odb
	$(TREE_ENV) ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" REPAIR_TRIAL="$(REPAIR_TRIAL)" STAGE_IN=$< \
	  STAGE_OUT=$(OUT)/buffer_causes.odb CAUSES_OUT=$(OUT)/reports/buffer_causes.tsv \
	  $(PNR_RUN) $(OUT)/logs/buffer_causes.log flow/buffer_causes.tcl
figures: $(OUT)/$(STAGE).odb
	$(TREE_ENV) STAGE_IN=$< STAGE_OUT=$(OUT)/figures.odb \
	  FIGURES_OUT=$(OUT)/reports/$(STAGE)_figures.txt $(PNR_RUN) $(OUT)/logs/$(STAGE)_figures.log flow/stage_figures.tcl
