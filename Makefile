LEVELS := spf_bank spf_replay spf_top
SIGNOFF_DIR := build/signoff

.PHONY: all ci cases check-cases fourstate fourstate-base fourstate-final compare-pins-base function early scan vt vt-ci signoff signoff-base signoff-final signoff-revision gatesim-figures check-gatesim-figures $(addprefix signoff-,$(LEVELS)) clean
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/handoff.mk
include flow/equivalence.mk

all: flow

# reference model cases
cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check

fourstate: fourstate-base fourstate-final

fourstate-base fourstate-final: fourstate-%:
	DESIGN=designs/spf_top$(if $(filter final,$*),_final).json scripts/fourstate.sh

# bench, coverage and mutants on every level of both revisions
function: $(addprefix function-,$(LEVELS) $(addsuffix _final,$(LEVELS)))

function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/$*.function

# constraints before routing: the bank on its stitched database, with taps, and the
# replay and the top on their synthesized netlists, which CI does not place
early: $(addprefix early-,$(LEVELS))

EARLY_INPUT_spf_bank = $(FLOW_DIR)/spf_bank/3_2_stitch.odb
EARLY_INPUT_spf_replay = $(FLOW_DIR)/spf_replay/1_synth.v
EARLY_INPUT_spf_top = $(FLOW_DIR)/spf_top/1_synth.v

early-%: $$(EARLY_INPUT_$$*)
	signoff run signoff/$*$(REVISION_SUFFIX).toml --early $< --out $(SIGNOFF_DIR)/$*$(REVISION_SUFFIX).early

# scan shift through every chain of the placed netlists
scan: $(addprefix scan-,$(LEVELS))

SCAN_INPUTS_spf_top = $(FLOW_DIR)/spf_bank/3_3_place.odb $(FLOW_DIR)/spf_replay/3_3_place.odb

scan-%: $(FLOW_DIR)/%/3_3_place.odb $$(SCAN_INPUTS_$$*) $(call sum,scripts/scan_shift.sh scripts/scan_netlist.tcl scripts/scan_chains.py scripts/scan_definition.py tests/scan/scan_shift_tb.sv)
	FLOW_DIR=$(FLOW_DIR) scripts/scan_shift.sh $*

# share of SLVT cells, at most 28% at each level
vt: $(addprefix vt-,$(LEVELS))

vt-%: $(FLOW_DIR)/%/3_3_place.odb $(call sum,scripts/check_vt.tcl)
	LEVEL=$* FLOW_OUT=$(FLOW_DIR)/$* CHECKPOINT=3_3_place openroad -no_init -no_splash -exit scripts/check_vt.tcl

vt-ci: $(FLOW_DIR)/spf_bank/3_2_stitch.odb $(call sum,scripts/check_vt.tcl)
	LEVEL=spf_bank CHECKPOINT=3_2_stitch openroad -no_init -no_splash -exit scripts/check_vt.tcl

# FIGURE lines of the sign-off gate-level runs on every level's final netlist, per revision, and the collector
# failing on a failed run
gatesim-figures:
	python3 scripts/gatesim_figures.py runs/gatesim_$(REVISION).csv \
	  $(foreach level,$(LEVELS),$(level):$(REVISION):$(SIGNOFF_DIR)/$(level)$(REVISION_SUFFIX))

check-gatesim-figures:
	mkdir -p $(SIGNOFF_DIR)
	! python3 scripts/gatesim_figures.py $(SIGNOFF_DIR)/failing_figures.csv spf_top:base:tests/cases/gatesim/failing \
	  > $(SIGNOFF_DIR)/failing_figures.log
	grep "^FAIL .* holds a failing run" $(SIGNOFF_DIR)/failing_figures.log

# full sign-off from a clean checkout: both revisions, each with every level to GDS and views, the partitions' runs
# first, since the top's levels check reads them, then the project's own checks. make -k signoff goes on to the
# final revision where the base one fails.
signoff: signoff-base signoff-final

signoff-base signoff-final: signoff-%:
	$(MAKE) REVISION=$* signoff-revision

signoff-revision: signoff-spf_top own-checks handoff-scan fourstate-$(REVISION) $(if $(REVISION_SUFFIX),compare-pins-base)

# the final revision's pins and outlines against the base revision's routed databases, which make signoff builds first
compare-pins-base:
	$(MAKE) REVISION=$(REVISION) compare-pins PIN_REFERENCE='build/flow/%/6_final.odb'

signoff-spf_top: signoff-spf_bank signoff-spf_replay

# SIGNOFF_ARGS=--record renews the recorded figures after a change of the design
$(addprefix signoff-,$(LEVELS)): signoff-%: backend-%
	signoff run signoff/$*$(REVISION_SUFFIX).toml $(SIGNOFF_ARGS)

ci: check-cases fourstate function flow-ci vt-ci early base-equivalence check-base-equivalence check-gatesim-figures check-compare-pins

clean:
	rm -rf build/*
