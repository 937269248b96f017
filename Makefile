# Genista-RPC: models, tests, layout and sign-off of both levels

THREADS ?= 8
FLOW = $(MAKE) -f flow/flow.mk THREADS=$(THREADS)

.PHONY: all model test unit bench figures early ci synth place image check equiv signoff clean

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

# bench figures at other queue depths, from a copy of the package
# the runs take seconds, so the build is left unoptimized
DEPTHS = 8 12
FIGURES = build/figures
FIGURE_RUNS = test=workload test=one_port test=random,seed=1 test=random,seed=2
BENCH_FILES = tb/tb_rpc_pkg.sv tb/tb_rpc_traffic_pkg.sv tb/tb_genista_rpc.sv

figures:
	@status=0; \
	for depth in $(DEPTHS); do \
	  out=$(FIGURES)/depth$$depth; rm -rf $$out; mkdir -p $$out; \
	  sed 's/QUEUE_DEPTH = [0-9]*;/QUEUE_DEPTH = '$$depth';/' rtl/rpc_pkg.sv > $$out/rpc_pkg.sv; \
	  grep -q "QUEUE_DEPTH = $$depth;" $$out/rpc_pkg.sv || exit 1; \
	  { echo $$out/rpc_pkg.sv; ls rtl/*.sv models/*.sv | grep -v rtl/rpc_pkg.sv; printf '%s\n' $(BENCH_FILES); } > $$out/files.f; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top tb_genista_rpc -Mdir $$out/obj -o ../sim \
	    -f $$out/files.f -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > $$out/build.log 2>&1 \
	    || { tail -20 $$out/build.log; exit 1; }; \
	  for run in $(FIGURE_RUNS); do \
	    $$out/sim $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=0.909 > $$out/$$run.log 2>&1; \
	    grep -q '^BENCH PASS' $$out/$$run.log || status=1; \
	    grep -h '^FIGURE\|^BENCH \(PASS\|FAIL\|ERROR\)' $$out/$$run.log | sed "s/^/depth $$depth $$run: /"; \
	  done; \
	done; \
	exit $$status

# layout stages of one level: make place LEVEL=rpc_bank
# the bank's stages up to its released routed layout run in the folder that its spare stage starts from
LEVEL ?= rpc_bank
BANK_START = build/rpc_bank_base
synth place check:
	$(FLOW) LEVEL=$(LEVEL) $(if $(filter rpc_bank,$(LEVEL)),OUT=$(BANK_START)) $@
image:
	$(FLOW) LEVEL=$(LEVEL) $@

equiv:
	$(MAKE) -f flow/equiv.mk LEVEL=rpc_bank OUT=$(BANK_START) equiv

# constraints and taps of every level before routing
early:
	$(FLOW) LEVEL=rpc_bank OUT=$(BANK_START) chains
	signoff run signoff/rpc_bank.toml --early $(BANK_START)/6_chains.def --out build/signoff/rpc_bank.early
	$(FLOW) LEVEL=genista_rpc BANK_SOURCE=7_place BANK_OUT=$(BANK_START) synth
	signoff run signoff/genista_rpc.toml --early build/genista_rpc/1_synth.v --out build/signoff/genista_rpc.early

# the checks that every landing runs
ci:
	bash flow/ci.sh

clean:
	rm -rf build/*

# both levels to their final database, GDS and views, the bank first
.PHONY: final
final:
	$(FLOW) LEVEL=rpc_bank final abstract
	$(FLOW) LEVEL=genista_rpc final

# the hand-off views of the bank and of the top in build/handoff: databases, GDS, netlists,
# parasitics, constraints of every mode, LEF, Liberty and the scan-chain definitions
.PHONY: handoff
handoff:
	$(FLOW) LEVEL=rpc_bank views
	$(FLOW) LEVEL=genista_rpc views

# sign-off of every level, the bank before the top that places it, then the project's own checks
# on the final netlists; every step runs, and the target fails if any of them did
# a release passes SIGNOFF_FLAGS=--release, on a record that runs of their own have written;
# the top keeps to eight cores, since on all of them a top-sized run once ran out of memory
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	signoff run signoff/rpc_bank.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/genista_rpc.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks STAGE=final || status=1; \
	exit $$status

# the project's own checks beside the sign-off command
include checks/checks.mk
