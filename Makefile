LEVELS := spf_bank spf_replay spf_top
SIGNOFF_DIR := build/signoff

.PHONY: all ci cases check-cases fourstate function early signoff clean
.DEFAULT_GOAL := all

include flow/flow.mk

all: flow

# reference model cases
cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check

fourstate:
	scripts/fourstate.sh

# bench, coverage and mutants on every level
function: $(addprefix function-,$(LEVELS))

function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/$*.function

# constraints before routing: the bank on its stitched database, with taps, and the
# replay and the top on their synthesized netlists, which CI does not place
early: $(addprefix early-,$(LEVELS))

EARLY_INPUT_spf_bank = $(FLOW_DIR)/spf_bank/3_2_stitch.odb
EARLY_INPUT_spf_replay = $(FLOW_DIR)/spf_replay/1_synth.v
EARLY_INPUT_spf_top = $(FLOW_DIR)/spf_top/1_synth.v

early-%: $$(EARLY_INPUT_$$*)
	signoff run signoff/$*.toml --early $< --out $(SIGNOFF_DIR)/$*.early

ci: check-cases fourstate function flow-ci early

clean:
	rm -rf build/*
