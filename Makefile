# Genista-RPC: models, tests, layout and sign-off of both levels

LEVELS = rpc_bank genista_rpc
THREADS ?= 8
FLOW = $(MAKE) -f flow/flow.mk THREADS=$(THREADS)

.PHONY: all model test unit bench early ci synth place image check equiv signoff clean

all: test

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi check

# reference model and unit tests
test:
	python3 -m pytest -q tests

unit:
	$(MAKE) -C tests/unit
	$(MAKE) -C tests/unit/bank
	$(MAKE) -C tests/unit/control
	$(MAKE) -C tests/unit/top

# sign-off of the sources alone
bench:
	signoff run signoff/rpc_bank.toml --only lock,design,bench --out build/signoff/rpc_bank.bench
	signoff run signoff/genista_rpc.toml --only lock,design,bench --out build/signoff/genista_rpc.bench

# layout stages of one level: make place LEVEL=rpc_bank
LEVEL ?= rpc_bank
synth place image check:
	$(FLOW) LEVEL=$(LEVEL) $@

equiv:
	$(MAKE) -f flow/equiv.mk LEVEL=rpc_bank equiv

# constraints and taps of every level before routing
early:
	$(FLOW) LEVEL=rpc_bank chains
	signoff run signoff/rpc_bank.toml --early build/rpc_bank/6_chains.def --out build/signoff/rpc_bank.early
	$(FLOW) LEVEL=genista_rpc synth
	signoff run signoff/genista_rpc.toml --early build/genista_rpc/1_synth.v --out build/signoff/genista_rpc.early

# the checks that every landing runs
ci:
	bash flow/ci.sh

clean:
	rm -rf build/*

# the project's own checks beside the sign-off command
include checks/checks.mk
