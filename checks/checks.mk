# the project's own checks of the targets that the sign-off command does not measure

include tools/tools.mk

STAGE ?= 7_place
CHECK_PYTHON ?= python3 -B
BANK_LEVEL = rpc_bank
BANK_INSTANCES = u_bank0 u_bank1 u_bank2 u_bank3

# the top level, which keeps the top's module and reads the sources of the repository
TOP_LEVEL ?= genista_rpc
TOP_MODULE = genista_rpc
MODULE_$(BANK_LEVEL) = $(BANK_LEVEL)
MODULE_$(TOP_LEVEL) = $(TOP_MODULE)
TOP_SOURCE =
CHECKS = build/checks

# each level's views at the stage, any of which can be given apart
NETLIST_$(BANK_LEVEL) ?= build/$(BANK_LEVEL)/$(STAGE).v
NETLIST_$(TOP_LEVEL) ?= build/$(TOP_LEVEL)/$(STAGE).v
DEF_$(BANK_LEVEL) ?= build/$(BANK_LEVEL)/$(STAGE).def
DEF_$(TOP_LEVEL) ?= build/$(TOP_LEVEL)/$(STAGE).def
CHAINS_$(BANK_LEVEL) ?= build/$(BANK_LEVEL)/scan_chains.json
CHAINS_$(TOP_LEVEL) ?= build/$(TOP_LEVEL)/scan_chains.json

KIT = $(FLOW_HOME)/platforms/asap7
NLDM = $(KIT)/lib/NLDM
rtl_files = $(1)rtl/rpc_pkg.sv $(filter-out $(1)rtl/rpc_pkg.sv,$(sort $(wildcard $(1)rtl/*.sv)))
BANK_RTL = $(call rtl_files,)
TOP_RTL = $(call rtl_files,$(TOP_SOURCE))
TOP_PACKAGE = $(TOP_SOURCE)rtl/rpc_pkg.sv
MACRO_MODELS = models/fakeram_256x128.sv models/fakeram7_64x256.sv models/fakeregfile_128x64.sv
STUCK_MODEL = tests/faults/fakeram_256x128_stuck.sv

# a bad input must fail, and for the reason that the pattern names
expect_failure = if ( $(2) ) > $(4) 2>&1; then cat $(4); echo "FAIL  $(1): the bad input passed"; exit 1; fi; \
	cat $(4); \
	if grep -Eq '$(3)' $(4); then echo "PASS  $(1): the bad input failed, as it must"; \
	else echo "FAIL  $(1): the bad input failed for another reason"; exit 1; fi

.PHONY: checks checks-faults scan-sim scan-sim-fault reset-sim reset-sim-fault mbist-sim mbist-sim-fault \
	slvt-share slvt-share-fault clock-tree clock-tree-fault flat-timing flat-timing-fault utilization utilization-fault \
	parasitics-fault spares spares-fault

checks: scan-sim reset-sim mbist-sim slvt-share clock-tree flat-timing utilization spares
checks-faults: scan-sim-fault reset-sim-fault mbist-sim-fault slvt-share-fault clock-tree-fault flat-timing-fault \
	parasitics-fault utilization-fault spares-fault

# cell models
# the kit models each cell in RVT alone, and the LVT and SLVT cells behave the same, so a run-time
# copy names each model once for every Vt
KIT_CELLS = $(addprefix $(KIT)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_CELLS = $(CHECKS)/cells/asap7.v
$(SIM_CELLS): $(KIT_CELLS)
	mkdir -p $(@D)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

# scan shift and capture
# the top runs with the banks as their netlists, so every chain of the design is shifted
SCAN_BLOCKS = $(foreach instance,$(BANK_INSTANCES),--block $(instance)=$(CHAINS_$(BANK_LEVEL))) --extra-netlist $(NETLIST_$(BANK_LEVEL))
scan_sim = $(CHECK_PYTHON) checks/scan_sim.py bench --top $(MODULE_$(1)) --netlist $(2) --chains $(CHAINS_$(1)) $(3) \
	--files $(SIM_CELLS) $(MACRO_MODELS) --out $(4) \
	&& { $(call sim_run,$(4)/files.f,tb_scan,) > $(4)/sim.log 2>&1; \
	$(CHECK_PYTHON) checks/scan_sim.py verdict --level $(1) --log $(4)/sim.log --map $(4)/chains.tsv --status $$?; }

scan-sim: $(SIM_CELLS)
	$(call scan_sim,$(BANK_LEVEL),$(NETLIST_$(BANK_LEVEL)),,$(CHECKS)/$(BANK_LEVEL)/scan)
	$(call scan_sim,$(TOP_LEVEL),$(NETLIST_$(TOP_LEVEL)),$(SCAN_BLOCKS),$(CHECKS)/$(TOP_LEVEL)/scan)

scan-sim-fault: $(SIM_CELLS)
	mkdir -p $(CHECKS)/faults
	$(CHECK_PYTHON) tests/faults/netlist_fault.py $(NETLIST_$(BANK_LEVEL)) $(CHECKS)/faults/$(BANK_LEVEL)_broken_chain.v --break-chain 1000
	@$(call expect_failure,scan-sim-fault,$(call scan_sim,$(BANK_LEVEL),$(CHECKS)/faults/$(BANK_LEVEL)_broken_chain.v,,$(CHECKS)/faults/scan),\
	scan-sim $(BANK_LEVEL): .* load [1-9],$(CHECKS)/faults/scan.log)

# four-state reset, on the netlists and on the RTL
# a file list, one file a line, and a run of one bench with its verdict
sim_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)
sim_check = $(call sim_run,$(2),$(3),$(5)) > $(4) 2>&1; \
	$(CHECK_PYTHON) checks/sim_verdict.py --name "$(1)" --tag $(6) --log $(4) --status $$?

RESET_OUT = $(CHECKS)/reset
reset_top_netlist = $(TOP_PACKAGE) $(SIM_CELLS) $(MACRO_MODELS) $(NETLIST_$(BANK_LEVEL)) $(NETLIST_$(TOP_LEVEL)) checks/sim/tb_reset_top.sv
reset_bank_netlist = $(SIM_CELLS) models/fakeram_256x128.sv $(1) checks/sim/tb_reset_bank.sv

reset-sim: $(SIM_CELLS)
	$(call sim_list,$(RESET_OUT)/top_netlist.f,$(reset_top_netlist))
	$(call sim_check,reset-sim $(TOP_LEVEL) netlist,$(RESET_OUT)/top_netlist.f,tb_reset_top,$(RESET_OUT)/top_netlist.log,,RESET)
	$(call sim_list,$(RESET_OUT)/bank_netlist.f,$(call reset_bank_netlist,$(NETLIST_$(BANK_LEVEL))))
	$(call sim_check,reset-sim $(BANK_LEVEL) netlist,$(RESET_OUT)/bank_netlist.f,tb_reset_bank,$(RESET_OUT)/bank_netlist.log,,RESET)
	$(call sim_list,$(RESET_OUT)/top_rtl.f,$(TOP_RTL) $(MACRO_MODELS) checks/sim/tb_reset_top.sv)
	$(call sim_check,reset-sim $(TOP_LEVEL) RTL,$(RESET_OUT)/top_rtl.f,tb_reset_top,$(RESET_OUT)/top_rtl.log,,RESET)
	$(call sim_list,$(RESET_OUT)/bank_rtl.f,$(BANK_RTL) models/fakeram_256x128.sv checks/sim/tb_reset_bank.sv)
	$(call sim_check,reset-sim $(BANK_LEVEL) RTL,$(RESET_OUT)/bank_rtl.f,tb_reset_bank,$(RESET_OUT)/bank_rtl.log,,RESET)

reset-sim-fault: $(SIM_CELLS)
	mkdir -p $(CHECKS)/faults
	$(CHECK_PYTHON) tests/faults/netlist_fault.py $(NETLIST_$(BANK_LEVEL)) $(CHECKS)/faults/$(BANK_LEVEL)_unreset.v --unreset trv_rsp_valid
	$(call sim_list,$(CHECKS)/faults/reset.f,$(call reset_bank_netlist,$(CHECKS)/faults/$(BANK_LEVEL)_unreset.v))
	@$(call expect_failure,reset-sim-fault,\
	$(call sim_check,reset-sim $(BANK_LEVEL) netlist,$(CHECKS)/faults/reset.f,tb_reset_bank,$(CHECKS)/faults/reset_sim.log,,RESET),\
	unknown trv_rsp_valid,$(CHECKS)/faults/reset.log)

# MBIST through the TAP on the netlists, clean and with one stuck cell in bank 2's word 1 macro (flag 9)
MBIST_OUT = $(CHECKS)/mbist
STUCK_MACRO = u_bank2.u_word1.u_macro
STUCK_FLAGS = 000200
mbist_netlist = $(TOP_PACKAGE) $(SIM_CELLS) $(1) models/fakeram7_64x256.sv models/fakeregfile_128x64.sv \
	$(NETLIST_$(BANK_LEVEL)) $(NETLIST_$(TOP_LEVEL)) checks/sim/tb_mbist_chip.sv

mbist-sim: $(SIM_CELLS)
	$(call sim_list,$(MBIST_OUT)/clean.f,$(call mbist_netlist,models/fakeram_256x128.sv))
	$(call sim_check,mbist-sim $(TOP_LEVEL) netlist,$(MBIST_OUT)/clean.f,tb_mbist_chip,$(MBIST_OUT)/clean.log,,MBIST)
	$(call sim_list,$(MBIST_OUT)/stuck.f,$(call mbist_netlist,$(STUCK_MODEL)))
	$(call sim_check,mbist-sim $(TOP_LEVEL) netlist with $(STUCK_MACRO) stuck,$(MBIST_OUT)/stuck.f,tb_mbist_chip,$(MBIST_OUT)/stuck.log,\
	+stuck_macro=$(STUCK_MACRO) +expect_fail=$(STUCK_FLAGS),MBIST)

mbist-sim-fault: $(SIM_CELLS)
	$(call sim_list,$(CHECKS)/faults/mbist.f,$(call mbist_netlist,$(STUCK_MODEL)))
	@$(call expect_failure,mbist-sim-fault,\
	$(call sim_check,mbist-sim $(TOP_LEVEL) netlist,$(CHECKS)/faults/mbist.f,tb_mbist_chip,$(CHECKS)/faults/mbist_sim.log,\
	+stuck_macro=$(STUCK_MACRO),MBIST),\
	fail flags $(STUCK_FLAGS) \(expected 000000\),$(CHECKS)/faults/mbist.log)

# SLVT share
slvt-share:
	$(CHECK_PYTHON) checks/slvt_share.py --level $(TOP_LEVEL) $(NETLIST_$(BANK_LEVEL)) $(NETLIST_$(TOP_LEVEL))

slvt-share-fault:
	mkdir -p $(CHECKS)/faults
	@$(call expect_failure,slvt-share-fault,$(CHECK_PYTHON) checks/slvt_share.py tests/cases/slvt_share/over_limit.v,\
	slvt-share over_limit: .* 40.0%,$(CHECKS)/faults/slvt_share.log)

# flat timing, with the parasitics of every level and a block's under its instance
# the sign-off's own extraction is taken where a sign-off run left one of the DEF judged, else the
# flow's, which the routing stages and the final stage write for every corner; each is held against
# the level's DEF, so that an extraction of another layout is never read
SIGNOFF_OUT ?= build/signoff
PARASITICS = --stage $(STAGE) $(foreach level,$(BANK_LEVEL) $(TOP_LEVEL),--layout $(level)=$(DEF_$(level))) \
	--source '$(SIGNOFF_OUT)/{level}/parasitics/{corner}.spef=$(SIGNOFF_OUT)/{level}/layout/final.v=$(SIGNOFF_OUT)/{level}/layout/final.def' \
	--source 'build/{level}/{stage}.spef=build/{level}/{stage}.v=build/{level}/{stage}.def'
TIMING_LIBS = $(foreach vt,LVT RVT SLVT,\
	$(NLDM)/asap7sc7p5t_AO_$(vt)_{corner}_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_{corner}_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_OA_$(vt)_{corner}_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_{corner}_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_SEQ_$(vt)_{corner}_nldm_220123.lib) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(NLDM)/$(macro).lib)
TOP_BLOCKS = $(foreach instance,$(BANK_INSTANCES),--block $(instance)=$(BANK_LEVEL))
TIMING_JOBS ?= 2
TINY = tests/cases/flat
TINY_INPUTS = --top tiny_top --block u_block0=tiny_block --sdc '$(TINY)/{top}.{mode}.sdc' \
	--source '$(TINY)/{level}.spef=$(TINY)/{level}.v' --layout tiny_top=$(TINY)/tiny_top.v --layout tiny_block=$(TINY)/tiny_block.v \
	--libs '$(NLDM)/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz' '$(NLDM)/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib'

flat-timing clock-tree flat-timing-fault clock-tree-fault parasitics-fault: THREADS = 2

flat-timing:
	$(CHECK_PYTHON) checks/flat_timing.py --top $(TOP_MODULE) --level $(TOP_LEVEL) $(TOP_BLOCKS) --modes func mbist tap shift capture \
	  $(PARASITICS) --libs $(TIMING_LIBS) --run "$(PNR_RUN)" --jobs $(TIMING_JOBS) --out $(CHECKS)/flat_timing

flat-timing-fault:
	mkdir -p $(CHECKS)/faults
	@$(call expect_failure,flat-timing-fault,\
	$(CHECK_PYTHON) checks/flat_timing.py $(TINY_INPUTS) --modes func tight --run "$(PNR_RUN)" --out $(CHECKS)/faults/flat_timing,\
	setup -[0-9.]+ ps in tight at SS,$(CHECKS)/faults/flat_timing.log)

# core_clk insertion and skew, flat at SS
clock-tree:
	$(CHECK_PYTHON) checks/clock_tree.py --top $(TOP_MODULE) --level $(TOP_LEVEL) $(TOP_BLOCKS) \
	  --netlist $(BANK_LEVEL)=$(NETLIST_$(BANK_LEVEL)) --netlist $(TOP_LEVEL)=$(NETLIST_$(TOP_LEVEL)) \
	  $(PARASITICS) --libs $(TIMING_LIBS) --run "$(PNR_RUN)" --out $(CHECKS)/clock_tree

clock-tree-fault:
	mkdir -p $(CHECKS)/faults
	@$(call expect_failure,clock-tree-fault,\
	$(CHECK_PYTHON) checks/clock_tree.py $(TINY_INPUTS) --netlist tiny_top=$(TINY)/tiny_top.v \
	  --netlist tiny_block=$(TINY)/tiny_block.v --run "$(PNR_RUN)" --out $(CHECKS)/faults/clock_tree,\
	no tree: 1 of 2 clocked cells of tiny_top,$(CHECKS)/faults/clock_tree.log)

# stale parasitics: the top's routed layout before its repair, read first as the sign-off's extraction
# and then as the flow's own extraction of the layout judged
STALE_LAYOUT ?= build/$(TOP_MODULE)/10_route
stale_check = $(CHECK_PYTHON) checks/clock_tree.py --top $(TOP_MODULE) --level $(TOP_LEVEL) $(TOP_BLOCKS) \
	--netlist $(TOP_LEVEL)=$(NETLIST_$(TOP_LEVEL)) --stage $(STAGE) \
	$(foreach level,$(BANK_LEVEL) $(TOP_LEVEL),--layout $(level)=$(DEF_$(level))) \
	--source '$(1)' --source 'build/$(BANK_LEVEL)/{stage}.spef=build/$(BANK_LEVEL)/{stage}.v=build/$(BANK_LEVEL)/{stage}.def' \
	--libs $(TIMING_LIBS) --run "$(PNR_RUN)" --out $(CHECKS)/faults/stale

parasitics-fault:
	mkdir -p $(CHECKS)/faults
	@$(call expect_failure,parasitics-fault on a stale record,\
	$(call stale_check,$(STALE_LAYOUT).spef=$(NETLIST_$(TOP_LEVEL))=$(STALE_LAYOUT).def),\
	stale parasitics of $(TOP_LEVEL) at .*extracted from $(STALE_LAYOUT).def,$(CHECKS)/faults/stale_record.log)
	@$(call expect_failure,parasitics-fault on stale cells,\
	$(call stale_check,$(STALE_LAYOUT).spef=$(NETLIST_$(TOP_LEVEL))=$(DEF_$(TOP_LEVEL))),\
	stale parasitics of $(TOP_LEVEL) at .*$(STALE_LAYOUT).spef .[1-9][0-9]* of the layout.s [0-9]+ cells missing,$(CHECKS)/faults/stale_cells.log)

# utilization, from the floorplan check's own command line
floorplan_check = flow/check_floorplan.py --level $(MODULE_$(1)) --def $(2) --chains $(CHAINS_$(1)) --settings flow/$(MODULE_$(1)).mk
TOP_VIEWS = --lef build/$(BANK_LEVEL)/abstract/$(BANK_LEVEL).lef --other-chains $(CHAINS_$(BANK_LEVEL))

utilization:
	$(CHECK_PYTHON) checks/utilization.py --level $(BANK_LEVEL) -- $(call floorplan_check,$(BANK_LEVEL),$(DEF_$(BANK_LEVEL)))
	$(CHECK_PYTHON) checks/utilization.py --level $(TOP_LEVEL) -- $(call floorplan_check,$(TOP_LEVEL),$(DEF_$(TOP_LEVEL))) $(TOP_VIEWS)

utilization-fault:
	mkdir -p $(CHECKS)/faults
	$(CHECK_PYTHON) tests/faults/thin_placement.py $(DEF_$(BANK_LEVEL)) $(CHECKS)/faults/$(BANK_LEVEL)_thin.def
	@$(call expect_failure,utilization-fault,\
	$(CHECK_PYTHON) checks/utilization.py --level $(BANK_LEVEL) -- $(call floorplan_check,$(BANK_LEVEL),$(CHECKS)/faults/$(BANK_LEVEL)_thin.def),\
	utilization $(BANK_LEVEL): [0-9.]+% against,$(CHECKS)/faults/utilization.log)

# spare groups against the plan's figures for each level
# the bank's spares go into its released routed layout, which also bounds the area they add
BANK_BASE ?= build/$(BANK_LEVEL)_base/final.def
SPARES_$(BANK_LEVEL) = --groups 20 20 --reach 30 --base $(BANK_BASE) --added-area 60
SPARES_$(TOP_LEVEL) = --groups 45 60 --reach 25 --lef build/$(BANK_LEVEL)/abstract/$(BANK_LEVEL).lef
spares_check = $(CHECK_PYTHON) checks/spares.py --level $(MODULE_$(1)) --def $(2) --chains $(CHAINS_$(1)) $(SPARES_$(1))

spares:
	$(call spares_check,$(BANK_LEVEL),$(DEF_$(BANK_LEVEL)))
	$(call spares_check,$(TOP_LEVEL),$(DEF_$(TOP_LEVEL)))

spares-fault:
	mkdir -p $(CHECKS)/faults
	$(CHECK_PYTHON) tests/faults/spare_missing.py $(DEF_$(BANK_LEVEL)) $(CHECKS)/faults/$(BANK_LEVEL)_spare_missing.def --kind xor2
	@$(call expect_failure,spares-fault,$(call spares_check,$(BANK_LEVEL),$(CHECKS)/faults/$(BANK_LEVEL)_spare_missing.def),\
	spares $(BANK_LEVEL): 1 miss \(groups whole: spare_g[0-9]+ has no xor2\),$(CHECKS)/faults/spares.log)
