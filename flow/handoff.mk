HANDOFF_FLOW_DIR ?= $(FLOW_DIR)
HANDOFF_DIR := build/handoff/$(REVISION)
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON = openroad -python -no_init -no_splash -exit

.PHONY: handoff handoff-scan pin-tables compare-pins $(addprefix compare-pins-,$(FLOW_LEVELS))

# per level: routed database, layout, abstract, Liberty at each corner, netlist, parasitics, constraints of each
# mode and the scan chain definition
HANDOFF_SUFFIXES := .odb .gds .lef .v .spef _scan.txt $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)
HANDOFF_FILES := $(foreach level,$(FLOW_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level),$(HANDOFF_SUFFIXES)))

handoff: $(HANDOFF_DIR)/manifest.txt handoff-scan

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha1sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > manifest.txt

# layout and database as routed
$(HANDOFF_DIR)/%.odb: $(HANDOFF_FLOW_DIR)/$$(*D)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.gds: $(HANDOFF_FLOW_DIR)/$$(*D)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# views: the partitions' are the flow's own. the flow ends the top at its GDS, so the top's are written here by
# the flow's view script, on a link to its routed database.
HANDOFF_VIEWS_spf_bank = $(HANDOFF_FLOW_DIR)/spf_bank/views
HANDOFF_VIEWS_spf_replay = $(HANDOFF_FLOW_DIR)/spf_replay/views
HANDOFF_VIEWS_spf_top = $(HANDOFF_DIR)/spf_top/work/views

$(HANDOFF_DIR)/%.lef: $$(HANDOFF_VIEWS_$$(*D))/$$(*F).lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.v: $$(HANDOFF_VIEWS_$$(*D))/$$(*F).v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.spef: $$(HANDOFF_VIEWS_$$(*D))/$$(*F).spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.lib: $$(HANDOFF_VIEWS_$$(*D))/$$(*F).lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spf_top/work/6_final.odb: $(HANDOFF_FLOW_DIR)/spf_top/6_final.odb
	mkdir -p $(@D)
	ln -sf $(realpath $<) $@

HANDOFF_TOP_VIEWS = LEVEL=spf_top FLOW_DIR=$(HANDOFF_FLOW_DIR) FLOW_OUT=$(HANDOFF_DIR)/spf_top/work THREADS=$(HANDOFF_THREADS)
HANDOFF_TOP_INPUTS = $(HANDOFF_DIR)/spf_top/work/6_final.odb $(FLOW_BLOCKS_spf_top) $(call sum,flow/views.tcl flow/view_arcs.tcl flow/open_corners.tcl constraints/spf_top.sdc)

$(addprefix $(HANDOFF_VIEWS_spf_top)/spf_top,_ss.lib .lef .v .spef) &: $(HANDOFF_TOP_INPUTS)
	$(HANDOFF_TOP_VIEWS) CORNER=SS $(HANDOFF_OPENROAD) flow/views.tcl -log $(HANDOFF_DIR)/spf_top/work/views_ss.log

$(HANDOFF_VIEWS_spf_top)/spf_top_tt.lib: $(HANDOFF_TOP_INPUTS)
	$(HANDOFF_TOP_VIEWS) CORNER=TT $(HANDOFF_OPENROAD) flow/views.tcl -log $(HANDOFF_DIR)/spf_top/work/views_tt.log

$(HANDOFF_VIEWS_spf_top)/spf_top_ff.lib: $(HANDOFF_TOP_INPUTS)
	$(HANDOFF_TOP_VIEWS) CORNER=FF $(HANDOFF_OPENROAD) flow/views.tcl -log $(HANDOFF_DIR)/spf_top/work/views_ff.log

# constraints of one mode as plain SDC. the port budgets refer to the register nearest the mean clock arrival,
# which sdc.tcl of the sign-off command finds on the routed design, so the session reads the level's parasitics
# and writes that register's clock pin out by name.
define HANDOFF_SDC
set corners [dict create ss SS]
set checkpoint 6_final
source flow/open_corners.tcl
read_spef $$::env(SPEF)
set ::clock_tree_built 1
read_constraints $$::env(MODE)
write_sdc -no_timestamp $$::env(SDC)
endef
export HANDOFF_SDC

$(HANDOFF_DIR)/%.sdc: $(HANDOFF_FLOW_DIR)/$$(*D)/6_final.odb $(HANDOFF_DIR)/$$(*D)/$$(*D).spef $$(call sum,constraints/$$(*D).sdc flow/open_corners.tcl)
	printf '%s\n' "$$HANDOFF_SDC" | LEVEL=$(*D) FLOW_DIR=$(HANDOFF_FLOW_DIR) FLOW_OUT=$(HANDOFF_FLOW_DIR)/$(*D) THREADS=$(HANDOFF_THREADS) \
	  MODE=$(lastword $(subst _, ,$(*F))) SPEF=$(word 2,$^) SDC=$@ $(HANDOFF_OPENROAD) -log $(basename $@).log /dev/stdin

# scan chains traced in the routed database, the top's through the partitions' definitions
HANDOFF_SCAN_spf_top = $(HANDOFF_DIR)/spf_bank/spf_bank_scan.txt $(HANDOFF_DIR)/spf_replay/spf_replay_scan.txt

$(HANDOFF_DIR)/%_scan.txt: $(HANDOFF_FLOW_DIR)/$$(*D)/6_final.odb $$(HANDOFF_SCAN_$$(*D)) $(call sum,scripts/scan_definition.py scripts/scan_chains.py)
	mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/scan_definition.py $(*D) $< $@ \
	  $(foreach definition,$(HANDOFF_SCAN_$(*D)),--partition $(patsubst %_scan.txt,%,$(notdir $(definition)))=$(definition)) \
	  > $(basename $@).log 2>&1 || { tail -n 3 $(basename $@).log; rm -f $@; exit 1; }

# the shift simulation of the routed netlists holds each handed-over chain definition to the flops' order. the netlists
# come from the revision's own flow folder: without it the final revision's definitions met the base netlists.
handoff-scan: $(foreach level,$(FLOW_LEVELS),$(HANDOFF_DIR)/scan/$(level).pass)

$(HANDOFF_DIR)/scan/%.pass: $(HANDOFF_DIR)/$$*/$$*_scan.txt $(call sum,scripts/scan_shift.sh scripts/scan_netlist.tcl scripts/scan_chains.py tests/scan/scan_shift_tb.sv)
	FLOW_DIR=$(HANDOFF_FLOW_DIR) SCAN_THREADS=$(HANDOFF_THREADS) scripts/scan_shift.sh --checkpoint 6_final --definition $< --out $(@D)/$* $*
	touch $@

# pin tables of the routed levels, committed under doc/pins
pin-tables: $(foreach level,$(FLOW_LEVELS),doc/pins/$(level).rst)

doc/pins/%.rst: $(FLOW_DIR)/%/6_final.odb $(call sum,scripts/pin_table.py)
	$(HANDOFF_PYTHON) scripts/pin_table.py $* $< $@

# pins and outline of every level against a reference, such as the base revision's routed databases for the final
# revision (PIN_REFERENCE=build/flow/%/6_final.odb). a reference left unset, or the database itself, fails.
PIN_REFERENCE ?=

compare-pins: $(addprefix compare-pins-,$(FLOW_LEVELS))

$(addprefix compare-pins-,$(FLOW_LEVELS)): compare-pins-%: $(FLOW_DIR)/%/6_final.odb $(call sum,scripts/compare_pins.py)
	$(HANDOFF_PYTHON) scripts/compare_pins.py compare "$(subst %,$*,$(PIN_REFERENCE))" $<

# the comparison must fail without a reference and against the database itself
.PHONY: check-compare-pins
check-compare-pins:
	mkdir -p $(SIGNOFF_DIR)
	! $(HANDOFF_PYTHON) scripts/compare_pins.py compare "" $(FLOW_DIR)/spf_bank/6_final.odb > $(SIGNOFF_DIR)/compare_pins_unset.log 2>&1
	grep "^PIN COMPARISON FAIL: no reference database given" $(SIGNOFF_DIR)/compare_pins_unset.log
	! $(HANDOFF_PYTHON) scripts/compare_pins.py compare $(FLOW_DIR)/spf_bank/6_final.odb ./$(FLOW_DIR)/spf_bank/6_final.odb \
	  > $(SIGNOFF_DIR)/compare_pins_itself.log 2>&1
	grep "^PIN COMPARISON FAIL: the reference .* is the database under comparison" $(SIGNOFF_DIR)/compare_pins_itself.log
