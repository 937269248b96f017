SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# synthesis reads the design from the environment (DESIGN, RTL_FILES, SDC_FILE, LIB_FILES ..)
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_EFFORT ?= medium
# the same with every module kept, for cell counts by unit
UNITS_RUN = $(SYNTH) tools/synth_units.tcl

# a layout script runs to its end in a fresh session; the first word after it is the log
PNR_RUN = $(PNR) -no_splash -no_init -exit -threads $(THREADS) -log
PNR_HOOKS = tools/pnr_hooks.tcl

# OpenROAD itself, for what the place and route tool cannot draw
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit -threads $(THREADS) -log
# the same in its viewer, which alone draws highlights; -exit also ends it on an error
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -gui -exit -threads $(THREADS) -log

TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1; $(PNR) -version 2>&1)

# one simulation from a file list: $(call sim_run,FILE_LIST,TOP,PLUSARGS)
sim_run = $(SIM) sim -f $(1) --top $(2) $(3)
# the same with a seed for the simulator's random numbers: $(call sim_run_seed,FILE_LIST,TOP,SEED,PLUSARGS)
sim_run_seed = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)
