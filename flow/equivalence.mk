EQUIVALENCE_DIR := build/equivalence
# the base revision's RTL with its last repairs: a log request that waits behind first reads, the own position of an
# exact-lap trigger, one held count for the stale counts, and pf_ready off the issue queue's slot gates
BASE_COMMIT := a8c52baef8426b065daf2ee68f8b59b1cc421c6f
EQUIVALENCE_RUN = BASE_COMMIT=$(BASE_COMMIT) scripts/base_equivalence.sh
EQUIVALENCE_BAD := $(EQUIVALENCE_DIR)/bad

.PHONY: base-equivalence check-base-equivalence $(addprefix base-equivalence-,$(FLOW_LEVELS))

# every level, built as the base revision, against the base revision's reference RTL
base-equivalence: $(addprefix base-equivalence-,$(FLOW_LEVELS))

$(addprefix base-equivalence-,$(FLOW_LEVELS)): base-equivalence-%:
	$(EQUIVALENCE_RUN) $*

# the check must fail on an issue queue that reports no room one entry early, on an expander register moved to
# another clock gate, and without the reference commit
check-base-equivalence:
	rm -rf $(EQUIVALENCE_BAD)
	mkdir -p $(EQUIVALENCE_BAD)/queue_room $(EQUIVALENCE_BAD)/expander_clock
	cp -r rtl designs $(EQUIVALENCE_BAD)/queue_room/
	sed -f tests/cases/equivalence/queue_room.sed rtl/spf_replay_issue_queue.sv > $(EQUIVALENCE_BAD)/queue_room/rtl/spf_replay_issue_queue.sv
	! cmp -s rtl/spf_replay_issue_queue.sv $(EQUIVALENCE_BAD)/queue_room/rtl/spf_replay_issue_queue.sv
	! CURRENT_DIR=$(EQUIVALENCE_BAD)/queue_room EQUIVALENCE_DIR=$(EQUIVALENCE_BAD)/queue_room $(EQUIVALENCE_RUN) spf_replay \
	  > $(EQUIVALENCE_BAD)/queue_room.log 2>&1
	grep -A 2 "^FAIL spf_replay: .* not proven equivalent" $(EQUIVALENCE_BAD)/queue_room.log
	cp -r rtl designs $(EQUIVALENCE_BAD)/expander_clock/
	sed -f tests/cases/equivalence/expander_clock.sed rtl/spf_replay_expander.sv > $(EQUIVALENCE_BAD)/expander_clock/rtl/spf_replay_expander.sv
	! cmp -s rtl/spf_replay_expander.sv $(EQUIVALENCE_BAD)/expander_clock/rtl/spf_replay_expander.sv
	! CURRENT_DIR=$(EQUIVALENCE_BAD)/expander_clock EQUIVALENCE_DIR=$(EQUIVALENCE_BAD)/expander_clock $(EQUIVALENCE_RUN) spf_replay \
	  > $(EQUIVALENCE_BAD)/expander_clock.log 2>&1
	grep -A 2 "^FAIL spf_replay: flop clocks differ" $(EQUIVALENCE_BAD)/expander_clock.log
	! BASE_COMMIT=0000000000000000000000000000000000000000 EQUIVALENCE_DIR=$(EQUIVALENCE_BAD)/commit scripts/base_equivalence.sh spf_replay \
	  > $(EQUIVALENCE_BAD)/commit.log 2>&1
	grep "^FAIL spf_replay: commit .* is not in this clone" $(EQUIVALENCE_BAD)/commit.log
