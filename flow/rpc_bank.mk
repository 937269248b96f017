# rpc_bank, the bank partition

DESIGN = rpc_bank
KIT_MACROS = fakeram_256x128

# constraints
SDC_BODY = constraints/rpc_bank.sdc
SDC_LAYOUT = constraints/rpc_bank.layout.sdc
SDC_ABSTRACT = constraints/rpc_bank.abstract.sdc
MODES = func mbist shift capture

# signal layers M1 to M6; supplies end on M6 too
ROUTING_LAYER_TOP = M6

# floorplan
CORE_WIDTH = 150.174
CORE_HEIGHT = 118.8
CORE_MARGIN = 0.54
MACRO_HALO = 2.16
PIN_LAYERS = M3 M5
FLOORPLAN_SCRIPTS = flow/rpc_bank_floorplan.tcl
FLOORPLAN_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(PIN_LAYERS)
FLOORPLAN_ENV = CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) \
  MACRO_HALO=$(MACRO_HALO) PIN_LAYERS="$(PIN_LAYERS)"

# power grid
PDN_SCRIPT = flow/rpc_bank_pdn.tcl

# scan
# the chain count is the package's, set from the flop counts so that every chain has one length
SCAN_CHAINS := $(shell sed -nE 's/^ *localparam int BANK_SCAN_CHAINS = ([0-9]+);.*/\1/p' rtl/rpc_pkg.sv)
SCAN_EXCLUDE =
SCAN_SETTINGS = $(SCAN_CHAINS) $(SCAN_EXCLUDE)
SCAN_ENV = SCAN_CHAINS=$(SCAN_CHAINS) SCAN_EXCLUDE="$(SCAN_EXCLUDE)"

# placement
PLACE_DENSITY = 0.62
EDGE_BUFFER_SIDES = 
PLACE_SETTINGS = $(PLACE_DENSITY) sides=$(EDGE_BUFFER_SIDES)
PLACE_ENV = PLACE_DENSITY=$(PLACE_DENSITY) EDGE_BUFFER_SIDES="$(EDGE_BUFFER_SIDES)"

# clock tree, with its skew bounded in ps
CLOCK_SCRIPT = flow/rpc_bank_clock.tcl
CLOCK_SKEW = 30
CLOCK_SETTINGS = $(CLOCK_SKEW)
CLOCK_ENV = CLOCK_SKEW=$(CLOCK_SKEW)

# timing repair behind the tree, margins in ps
SETUP_MARGIN = 10
HOLD_MARGIN = 10

# the word macros have no layout of their own
GDS_ALLOW_EMPTY = fakeram_.*

# routing: share of each layer that global routing leaves to the detailed router
ROUTE_ADJUSTMENTS =
ROUTE_SETTINGS = $(ROUTE_ADJUSTMENTS)
ROUTE_ENV = ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)"
