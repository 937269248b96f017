ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit_top
SOURCES := $(addprefix $(ROOT)/,$(shell cat files.f))

include $(ROOT)/tools/tools.mk

# the bench runs for under a second, so the build is left unoptimized
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: all verilator simulator clean

all: verilator simulator

$(OUT)/verilator/bench: $(SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D)/obj --top-module tb_rpc_port -o ../bench $^ > $(@D)/build.log 2>&1 \
		|| (tail -20 $(@D)/build.log; exit 1)

verilator: $(OUT)/verilator/bench
	$< > $(OUT)/verilator/run.log 2>&1; grep -v '^- ' $(OUT)/verilator/run.log
	grep -q '^TOP UNIT PASS' $(OUT)/verilator/run.log

simulator:
	mkdir -p $(OUT)/simulator
	cd $(ROOT) && $(call sim_run,tests/unit/top/files.f,tb_rpc_port,) > $(OUT)/simulator/run.log 2>&1; \
		grep -v '^- ' $(OUT)/simulator/run.log
	grep -q '^TOP UNIT PASS' $(OUT)/simulator/run.log

clean:
	rm -rf $(OUT)
