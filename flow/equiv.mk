# equivalence of a level's placed netlist with its RTL
#   make -f flow/equiv.mk LEVEL=rpc_bank OUT=build/rpc_bank_base equiv
#   make -f flow/equiv.mk LEVEL=rpc_bank OUT=build/rpc_bank_base EQUIV_STAGE=7_place equiv
#   make -f flow/equiv.mk LEVEL=rpc_bank OUT=build/rpc_bank_base equiv-fault
# The stage database is made by the flow's own rules where it is missing or out of date.

ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
.DEFAULT_GOAL := equiv
endif
include tools/equiv.mk

EQUIV_STAGE ?= 6_chains

# clocks and held inputs of each level
EQUIV_CLOCKS_rpc_bank = core_clk
EQUIV_CLOCKS_genista_rpc = core_clk tck
EQUIV_CLOCKS ?= $(EQUIV_CLOCKS_$(LEVEL))
EQUIV_HELD ?= $(if $(SCAN_CHAINS),scan_en=0)

# The chains are stitched after synthesis, so the scan outputs are compared in neither design.
EQUIV_LEFT_OUT ?= $(if $(SCAN_CHAINS),scan_out)

# The checker refuses a path through a symbolic link, and build/ may be one.
EQUIV_ROOT := $(shell realpath -m build)/equiv
EQUIV_DIR = $(EQUIV_ROOT)/$(LEVEL)
EQUIV_INPUT = $(EQUIV_DIR)/input
EQUIV_FAULT_DIR = $(EQUIV_DIR)/fault
EQUIV_LIBS = $(LIB_FILES) $(MACRO_LIBS)

.PHONY: equiv equiv-fault equiv-netlist equiv-reference

equiv-reference: $(EQUIV_INPUT)/ref.v
equiv-netlist: $(EQUIV_INPUT)/$(EQUIV_STAGE).v

# reference from the RTL
# Inputs are recorded by content, so that a change of RTL, stage or build folder is seen whatever the dates.
$(EQUIV_DIR)/reference.inputs: $(BLOCK_LIBS) FORCE
	@$(STAMP) $@ $(RTL_FILES) $(EQUIV_LIBS) flow/equiv.mk tools/equiv.mk -- $(TOOL_SETTINGS) $(DESIGN) $(EQUIV_LEFT_OUT)
$(EQUIV_INPUT)/ref.v: $(EQUIV_DIR)/reference.inputs
	mkdir -p $(EQUIV_INPUT)
	$(call equiv_reference,$(DESIGN),$(EQUIV_LIBS),$(EQUIV_LEFT_OUT),$@,$(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/reference.log; false)

# the stage's netlist, its copy for the check, and the synthesis stages that guide the search
$(EQUIV_DIR)/$(EQUIV_STAGE).inputs: $(OUT)/$(EQUIV_STAGE).odb $(OUT)/1_synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/equiv_netlist.tcl flow/equiv.mk -- $(TOOL_SETTINGS) $(EQUIV_LEFT_OUT)
$(EQUIV_DIR)/$(EQUIV_STAGE).v $(EQUIV_INPUT)/$(EQUIV_STAGE).v &: $(EQUIV_DIR)/$(EQUIV_STAGE).inputs
	mkdir -p $(EQUIV_INPUT)
	STAGE_IN=$(OUT)/$(EQUIV_STAGE).odb NETLIST=$(EQUIV_DIR)/$(EQUIV_STAGE).v CHECKED_NETLIST=$(EQUIV_INPUT)/$(EQUIV_STAGE).v \
	  LEFT_OUT_PORTS="$(EQUIV_LEFT_OUT)" $(PNR_RUN) $(EQUIV_DIR)/netlist.log flow/equiv_netlist.tcl
	rm -rf $(EQUIV_INPUT)/stages
	cp -rL $(OUT)/stages $(EQUIV_INPUT)/stages

# the check, which passes on a proof alone
equiv: $(EQUIV_INPUT)/ref.v $(EQUIV_INPUT)/$(EQUIV_STAGE).v
	@test -n "$(EQUIV_CLOCKS)" || (echo "equiv: no clocks are listed for $(LEVEL)"; false)
	rm -f $(EQUIV_DIR)/report.json $(EQUIV_DIR)/difference.vcd
	$(call equiv_job,$(DESIGN),$(EQUIV_STAGE).v,$(EQUIV_LIBS),$(EQUIV_CLOCKS),$(EQUIV_HELD),$(THREADS),$(EQUIV_DIR)/job.yaml)
	@echo "equiv: $(LEVEL) $(EQUIV_STAGE) against the RTL in $(EQUIV_DIR)"
	$(call equiv_run,$(EQUIV_DIR)) || (tail -20 $(EQUIV_DIR)/run.log; echo "equiv: $(LEVEL) $(EQUIV_STAGE) is not proven equal to the RTL"; false)
	@tail -1 $(EQUIV_DIR)/run.log

# the same check on a copy with one gate changed, which must end in a difference
equiv-fault: $(EQUIV_INPUT)/ref.v $(EQUIV_INPUT)/$(EQUIV_STAGE).v
	rm -rf $(EQUIV_FAULT_DIR)
	mkdir -p $(EQUIV_FAULT_DIR)/input
	cp -rL $(EQUIV_INPUT)/ref.v $(EQUIV_INPUT)/ref.v.boxes $(EQUIV_INPUT)/stages $(EQUIV_FAULT_DIR)/input
	$(PYTHON) tests/faults/swap_gate.py $(EQUIV_INPUT)/$(EQUIV_STAGE).v $(EQUIV_FAULT_DIR)/input/$(EQUIV_STAGE).v
	$(call equiv_job,$(DESIGN),$(EQUIV_STAGE).v,$(EQUIV_LIBS),$(EQUIV_CLOCKS),$(EQUIV_HELD),$(THREADS),$(EQUIV_FAULT_DIR)/job.yaml)
	$(call equiv_run,$(EQUIV_FAULT_DIR)); status=$$?; tail -1 $(EQUIV_FAULT_DIR)/run.log; \
	  if [ $$status -ne $(EQUIV_DIFFERENT) ]; then echo "equiv-fault: the changed gate was not found (exit $$status)"; exit 1; fi
