ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/unit
STDCELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the benches run for well under a second, so the build is left unoptimized
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

MODELS = $(addprefix $(ROOT)/models/,fakeram_256x128.sv fakeram7_64x256.sv fakeregfile_128x64.sv)
WRAPPERS = $(addprefix $(ROOT)/rtl/,rpc_sram_256x128.sv rpc_sram_64x256.sv rpc_regfile_128x64.sv)

MODELS_FILES = tb_models.sv $(MODELS)
CELLS_FILES = tb_cells.sv $(addprefix $(ROOT)/rtl/,rpc_reset_sync.sv rpc_clock_gate.sv rpc_sync.sv) $(STDCELLS)
MARCH_FILES = tb_march.sv $(ROOT)/rtl/rpc_march_engine.sv $(WRAPPERS) $(MODELS)
MBIST_FILES = tb_mbist.sv bank_stub.sv stuck_bit_ram.sv \
	$(addprefix $(ROOT)/rtl/,rpc_pkg.sv rpc_sync.sv rpc_tap.sv rpc_mbist_ctrl.sv rpc_march_engine.sv)

# the plusargs of each run joined by +, with stuck bits in bank, ray table and line buffer macros
MBIST_RUNS = \
	+test=tap \
	+test=pass \
	+test=fault+fault=0+stuck=0 \
	+test=fault+fault=9+stuck=1 \
	+test=fault+fault=18+stuck=0 \
	+test=fault+fault=21+stuck=1 \
	+test=trst \
	+test=core_reset \
	+test=request_in_reset \
	+test=restart

.PHONY: all models cells march mbist clean

all: models cells march mbist

define build
rm -rf $(@D)
mkdir -p $(@D)
$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D)/obj --top-module tb_$(1) -o ../bench $^ > $(@D)/build.log 2>&1 \
	|| (tail -20 $(@D)/build.log; exit 1)
endef

$(OUT)/models/bench: $(MODELS_FILES)
	$(call build,models)

$(OUT)/cells/bench: $(CELLS_FILES)
	$(call build,cells)

$(OUT)/march/bench: $(MARCH_FILES)
	$(call build,march)

$(OUT)/mbist/bench: $(MBIST_FILES)
	$(call build,mbist)

models cells march: %: $(OUT)/%/bench
	@$< > $(OUT)/$*/run.log 2>&1; grep -v '^- ' $(OUT)/$*/run.log
	@grep -q '^UNIT PASS' $(OUT)/$*/run.log

mbist: $(OUT)/mbist/bench
	@status=0; \
	for run in $(MBIST_RUNS); do \
		$< $$(echo $$run | sed 's/+/ +/g') > $(OUT)/mbist/run.log 2>&1 || status=1; \
		grep '^UNIT\|^error\|^mbist_' $(OUT)/mbist/run.log; \
		grep -q '^UNIT PASS' $(OUT)/mbist/run.log || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(OUT)
