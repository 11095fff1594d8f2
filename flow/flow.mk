# the revision that the flow builds: the base, or the final one with accuracy throttling in the same outlines.
# each revision has its own design description, sign-off configurations and flow folder.
REVISION ?= base
ifeq ($(REVISION),base)
REVISION_SUFFIX :=
else ifeq ($(REVISION),final)
REVISION_SUFFIX := _final
else
$(error REVISION is base or final, not $(REVISION))
endif
FLOW_DIR := build/flow$(REVISION_SUFFIX)
# pinned: a run repeats exactly only at the same thread count. the top runs alone once the partitions are built,
# and its detailed route took an hour at 6 threads (run top-2)
FLOW_THREADS ?= 6
FLOW_THREADS_spf_top ?= 12
FLOW_LEVEL_THREADS = $(or $(FLOW_THREADS_$*),$(FLOW_THREADS))
FLOW_LEVELS := spf_bank spf_replay spf_top
FLOW_PARTITIONS := spf_bank spf_replay
SUM_DIR := build/sums
sum = $(patsubst %,$(SUM_DIR)/%.sum,$(1))
FLOW_COMMON := $(call sum,flow/platform.tcl flow/open.tcl flow/levels/%.tcl constraints/%.sdc)
FLOW_ENV = LEVEL=$* FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(@D) THREADS=$(FLOW_LEVEL_THREADS) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(FLOW_LEVEL_THREADS)

.PHONY: flow flow-ci flow-check $(addprefix flow-,$(FLOW_LEVELS))
.SECONDEXPANSION:

flow: $(addprefix flow-,$(FLOW_LEVELS))

# sources stand in the rules by their checksums, so a stage is redone when a source's content
# changes and not when only its date does. the checksums are brought up to date as the makefiles are read.
SUM_STATUS := $(shell scripts/update_sums.sh $(SUM_DIR) 2>&1)
ifneq ($(SUM_STATUS),ok)
$(error checksums of the sources could not be written: $(SUM_STATUS))
endif

$(addprefix flow-,$(FLOW_LEVELS)): flow-%: $(FLOW_DIR)/%/3_3_place.odb

# continuous integration: the bank through global placement and stitching, then the floorplan check
flow-ci: $(FLOW_DIR)/spf_bank/3_2_stitch.odb
	LEVEL=spf_bank FLOW_OUT=$(FLOW_DIR)/spf_bank REVISION_SUFFIX=$(REVISION_SUFFIX) CHECKPOINT=3_2_stitch $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	  -log $(FLOW_DIR)/spf_bank/check_floorplan.log

flow-check: $(addprefix $(FLOW_DIR)/,$(addsuffix /3_3_place.odb,$(FLOW_LEVELS)))
	for level in $(FLOW_LEVELS); do \
	  LEVEL=$$level FLOW_OUT=$(FLOW_DIR)/$$level REVISION_SUFFIX=$(REVISION_SUFFIX) CHECKPOINT=3_3_place $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    -log $(FLOW_DIR)/$$level/check_floorplan.log || exit 1; \
	done

# synthesis
FLOW_RTL = $(shell sed -n '1,/\]/s/^ *"\(rtl\/[^"]*\)".*/\1/p' designs/$*$(REVISION_SUFFIX).json)
$(FLOW_DIR)/%/1_synth.v: $(SUM_DIR)/designs/%$(REVISION_SUFFIX).json.synth.sum $$(call sum,$$(FLOW_RTL)) $(call sum,flow/synth.tcl flow/platform.tcl)
	mkdir -p $(@D)
	$(FLOW_ENV) DESIGN_JSON=designs/$*$(REVISION_SUFFIX).json yosys -q -l $(@D)/1_synth.log -c flow/synth.tcl

# the top reads the partitions' routed views
FLOW_BLOCKS_spf_top = $(foreach partition,$(FLOW_PARTITIONS),$(addprefix $(FLOW_DIR)/$(partition)/views/$(partition),.lef _ss.lib _tt.lib _ff.lib))

$(FLOW_DIR)/%/2_1_scan.odb: $(FLOW_DIR)/%/1_synth.v $(call sum,flow/scan.tcl) $(FLOW_COMMON) $$(FLOW_BLOCKS_$$*)
	$(FLOW_ENV) $(OPENROAD_RUN) flow/scan.tcl -log $(@D)/2_1_scan.log

# both revisions take their pins at every level from tables frozen from the base floorplans (flow/pins, written by
# scripts/compare_pins.py export), so that they have the same pins and layers whatever the pin placer would make of
# a changed netlist
FLOW_PIN_TABLE_spf_bank = flow/pins/spf_bank.txt
FLOW_PIN_TABLE_spf_replay = flow/pins/spf_replay.txt
FLOW_PIN_TABLE_spf_top = flow/pins/spf_top.txt
FLOW_PIN_INPUTS = $(if $(FLOW_PIN_TABLE_$*),$(call sum,$(FLOW_PIN_TABLE_$*) scripts/compare_pins.py))

$(FLOW_DIR)/%/2_2_floorplan.odb: $(FLOW_DIR)/%/2_1_scan.odb $(call sum,flow/floorplan_%.tcl flow/outline.tcl) $(FLOW_COMMON) $$(FLOW_PIN_INPUTS)
	$(FLOW_ENV) $(OPENROAD_RUN) flow/floorplan_$*.tcl -log $(@D)/2_2_floorplan.log
	$(if $(FLOW_PIN_TABLE_$*),openroad -python -no_init -no_splash -exit scripts/compare_pins.py apply $@ $(FLOW_PIN_TABLE_$*) $@)

FLOW_PDN_spf_bank = flow/pdn_partition.tcl
FLOW_PDN_spf_replay = flow/pdn_partition.tcl
FLOW_PDN_spf_top = flow/pdn_top.tcl
$(FLOW_DIR)/%/2_3_pdn.odb: $(FLOW_DIR)/%/2_2_floorplan.odb $$(call sum,$$(FLOW_PDN_$$*)) $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD_RUN) $(FLOW_PDN_$*) -log $(@D)/2_3_pdn.log

# placement
$(FLOW_DIR)/%/3_1_global.odb: $(FLOW_DIR)/%/2_3_pdn.odb $(call sum,flow/global_place.tcl) $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD_RUN) flow/global_place.tcl -log $(@D)/3_1_global.log

$(FLOW_DIR)/%/3_2_stitch.odb: $(FLOW_DIR)/%/3_1_global.odb $(call sum,flow/stitch.tcl) $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD_RUN) flow/stitch.tcl -log $(@D)/3_2_stitch.log

$(FLOW_DIR)/%/3_3_place.odb: $(FLOW_DIR)/%/3_2_stitch.odb $(call sum,flow/place.tcl) $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD_RUN) flow/place.tcl -log $(@D)/3_3_place.log

# abstracts of a placed partition, one corner per session
$(FLOW_DIR)/%.lef $(FLOW_DIR)/%.lib: $(FLOW_DIR)/$$(*D)/3_3_place.odb $(call sum,flow/abstract.tcl)
	LEVEL=$(*D) FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(@D) THREADS=$(FLOW_THREADS) $(OPENROAD_RUN) flow/abstract.tcl -log $(@D)/abstract.log

.PRECIOUS: $(FLOW_DIR)/%/1_synth.v $(addprefix $(FLOW_DIR)/%/,2_1_scan.odb 2_2_floorplan.odb 2_3_pdn.odb 3_1_global.odb 3_2_stitch.odb)
