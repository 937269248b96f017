ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit_bank
SOURCES := $(addprefix $(ROOT)/,$(shell cat files.f))

include $(ROOT)/tools/tools.mk

# the bench runs for under a second, so the build is left unoptimized
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# random seeds
SEEDS ?= 1 2

.PHONY: all verilator simulator clean

all: verilator simulator

$(OUT)/verilator/bench: $(SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D)/obj --top-module tb_rpc_bank -o ../bench $^ > $(@D)/build.log 2>&1 \
		|| (tail -20 $(@D)/build.log; exit 1)

verilator: $(OUT)/verilator/bench
	@status=0; \
	for seed in $(SEEDS); do \
		$< +verilator+seed+$$seed > $(OUT)/verilator/run_$$seed.log 2>&1 || status=1; \
		grep -v '^- \(S i m\|Verilator\|tests/\)' $(OUT)/verilator/run_$$seed.log; \
		grep -q '^BANK UNIT PASS' $(OUT)/verilator/run_$$seed.log || status=1; \
	done; \
	exit $$status

simulator:
	@mkdir -p $(OUT)/simulator
	@status=0; \
	for seed in $(SEEDS); do \
		(cd $(ROOT) && $(call sim_run_seed,tests/unit/bank/files.f,tb_rpc_bank,$$seed,)) \
			> $(OUT)/simulator/run_$$seed.log 2>&1 || status=1; \
		grep -v 'no time unit' $(OUT)/simulator/run_$$seed.log; \
		grep -q '^BANK UNIT PASS' $(OUT)/simulator/run_$$seed.log || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(OUT)
