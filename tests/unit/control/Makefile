ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit_control
SOURCES := $(addprefix $(ROOT)/,$(shell cat files.f))

include $(ROOT)/tools/tools.mk

# the bench runs for about a second, so the build is left unoptimized
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# random steps and seeds
STEPS ?= 3000
SEEDS ?= 1 2

.PHONY: all verilator simulator clean

all: verilator simulator

$(OUT)/verilator/bench: $(SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D)/obj --top-module tb_rpc_control -o ../bench $^ > $(@D)/build.log 2>&1 \
		|| (tail -20 $(@D)/build.log; exit 1)

verilator: $(OUT)/verilator/bench
	@status=0; \
	for seed in $(SEEDS); do \
		$< +verilator+seed+$$seed +steps=$(STEPS) > $(OUT)/verilator/run_$$seed.log 2>&1 || status=1; \
		grep -v '^- \(S i m\|Verilator\|tests/\)' $(OUT)/verilator/run_$$seed.log; \
		grep -q '^CONTROL UNIT PASS' $(OUT)/verilator/run_$$seed.log || status=1; \
	done; \
	exit $$status

simulator:
	@mkdir -p $(OUT)/simulator
	@status=0; \
	for seed in $(SEEDS); do \
		(cd $(ROOT) && $(call sim_run_seed,tests/unit/control/files.f,tb_rpc_control,$$seed,+steps=$(STEPS))) \
			> $(OUT)/simulator/run_$$seed.log 2>&1 || status=1; \
		grep -v 'no time unit' $(OUT)/simulator/run_$$seed.log; \
		grep -q '^CONTROL UNIT PASS' $(OUT)/simulator/run_$$seed.log || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(OUT)
