RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
OUT ?= $(abspath ../../build/murphi)

# checks: model and the constants that differ from the model's own
checks := protocol_ports protocol_lines protocol_quiesce protocol_shared protocol_slots protocol_write_limit protocol_read_limit \
          activation_trv activation_shd activation_entries
protocol_ports_model := protocol.m
protocol_ports_set :=
protocol_lines_model := protocol.m
protocol_lines_set := LINES=2 RESERVE=1
protocol_quiesce_model := protocol.m
protocol_quiesce_set := QUIESCE=true CONFIG=true
protocol_shared_model := protocol.m
protocol_shared_set := AGENTS=3 RAYS=3 VERSIONS=1 WRITES=false SPILL_TRIES=1 PORT_DEPTH=4 NOTICE_DEPTH=2 PIN_DEPTH=4
protocol_slots_model := protocol.m
protocol_slots_set := SLOTS=2 RAYS=3 ENTRIES=2 VERSIONS=1 SPILL_TRIES=1 PIN_DEPTH=4
protocol_write_limit_model := protocol.m
protocol_write_limit_set := SLOTS=2 RAYS=3 LINES=3 RESERVE=1 VERSIONS=1 WRITES=false SPILL_TRIES=1 PIN_DEPTH=4 MAX_WRITES=2 LOWERED_WRITES=1
protocol_read_limit_model := protocol.m
protocol_read_limit_set := SLOTS=2 RAYS=3 ENTRIES=2 VERSIONS=1 WRITES=false SPILL_TRIES=1 PIN_DEPTH=4 MAX_READS=2 LOWERED_READS=1
activation_trv_model := activation.m
activation_trv_set :=
activation_shd_model := activation.m
activation_shd_set := LIVE_PORT=1
activation_entries_model := activation.m
activation_entries_set := ENTRIES=2 PROVE_ANSWERS=false

# faults: check that shows each, and the message that it must fail with
faults := pin_ignored early_refill unpin_bypass port_blocks quiesce_sweep shared_pin gone_waits no_full \
          own_pin_kept disable_race early_handover no_reserve handshake_count read_handshake_count \
          table_bypass merge_bypass claim_block pipeline_own_pin
pin_ignored_check := protocol_ports
pin_ignored_set := FAULT=1
pin_ignored_message := a live handle names a valid, idle slot
early_refill_check := protocol_ports
early_refill_set := FAULT=2
early_refill_message := refill read issued before the spill's write response
unpin_bypass_check := protocol_ports
unpin_bypass_set := FAULT=3
unpin_bypass_message := took effect before an earlier WRITE
port_blocks_check := protocol_shared
port_blocks_set := FAULT=4
port_blocks_message := deadlock
quiesce_sweep_check := protocol_quiesce
quiesce_sweep_set := FAULT=5
quiesce_sweep_message := nothing moves after quiesce_ack
shared_pin_check := protocol_ports
shared_pin_set := FAULT=6
shared_pin_message := pin count equals its holders
gone_waits_check := protocol_ports
gone_waits_set := FAULT=7
gone_waits_message := deadlock
no_full_check := protocol_shared
no_full_set := FAULT=8
no_full_message := out-of-range value into s.count
own_pin_kept_check := protocol_ports
own_pin_kept_set := FAULT=9
own_pin_kept_message := RELEASE of the only holder refused
disable_race_check := protocol_quiesce
disable_race_set := FAULT=10
disable_race_message := no ray is spilled while spilling is disabled
early_handover_check := protocol_ports
early_handover_set := FAULT=11
early_handover_message := waiter pin refused after its entry handed over the own pin
no_reserve_check := protocol_lines
no_reserve_set := FAULT=12
no_reserve_message := spill lines leave the reserve to refill data
handshake_count_check := protocol_write_limit
handshake_count_set := FAULT=13
handshake_count_message := L2 holds no more writes than the limit in force when each was raised
read_handshake_count_check := protocol_read_limit
read_handshake_count_set := FAULT=14
read_handshake_count_message := L2 holds no more reads than the limit in force when each was raised
table_bypass_check := activation_trv
table_bypass_set := FAULT=1
table_bypass_message := deadlock
merge_bypass_check := activation_entries
merge_bypass_set := FAULT=2
merge_bypass_message := no ray has two merge entries
claim_block_check := activation_trv
claim_block_set := FAULT=3
claim_block_message := pin count equals its holders
pipeline_own_pin_check := activation_trv
pipeline_own_pin_set := FAULT=4
pipeline_own_pin_message := RELEASE of the only holder refused

# sed expressions that set constants, one per NAME=VALUE, and a test that each was found
constant = $(word 1,$(subst =, ,$(1)))
number = $(word 2,$(subst =, ,$(1)))
settings = -e '' $(foreach pair,$(1),-e 's/^  $(call constant,$(pair)): .*;/  $(call constant,$(pair)): $(call number,$(pair));/')
found = $(foreach pair,$(1),grep -q '^  $(call constant,$(pair)): $(call number,$(pair));' $(2) &&) true

.PHONY: all check check-bad clean
.SECONDARY:
.DELETE_ON_ERROR:

all: check

check: $(addprefix $(OUT)/,$(addsuffix .pass,$(checks)))

check-bad: $(addprefix $(OUT)/,$(addsuffix .caught,$(faults)))

define check_rules
$(OUT)/$(1).m: $($(1)_model) Makefile
	mkdir -p $(OUT)
	sed $(call settings,$($(1)_set)) $$< > $$@
	$(call found,$($(1)_set),$$@)
endef

# one thread, so that the first violation found is always the same
define fault_rules
$(OUT)/$(1).m: $($($(1)_check)_model) Makefile
	mkdir -p $(OUT)
	sed $(call settings,$($($(1)_check)_set) $($(1)_set)) $$< > $$@
	$(call found,$($($(1)_check)_set) $($(1)_set),$$@)
$(OUT)/$(1).c: THREADS := 1
endef

$(foreach check,$(checks),$(eval $(call check_rules,$(check))))
$(foreach fault,$(faults),$(eval $(call fault_rules,$(fault))))

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(OUT)/%.checker: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run that hits the time limit fails as well as one that finds an error
$(OUT)/%.pass: $(OUT)/%.checker
	@status=0; timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1 || status=$$?; \
	grep -h -A1 "error trace for" $(OUT)/$*.log; \
	grep -h "states, " $(OUT)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 124 ]; then echo "$*: not finished in $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(OUT)/$*.log || grep -q "^[[:space:]]*0 states" $(OUT)/$*.log; then \
	  echo "$*: FAILED"; exit 1; \
	fi
	@touch $@

$(OUT)/%.caught: $(OUT)/%.checker
	@status=0; timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$($*_message)" $(OUT)/$*.log; then \
	  echo "$*: caught ($($*_message))"; \
	else \
	  echo "$*: NOT CAUGHT (exit $$status)"; exit 1; \
	fi
	@touch $@

clean:
	rm -rf $(OUT)
