CHECKS_DIR := build/checks$(REVISION_SUFFIX)
# pinned: the checks share the machine with the flow
CHECKS_THREADS := 2
CHECKS_ENV = FLOW_DIR=$(FLOW_DIR) CHECKS_DIR=$(CHECKS_DIR) REVISION_SUFFIX=$(REVISION_SUFFIX)
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_STA = sta -no_init -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_VIEWS = $(foreach partition,$(FLOW_PARTITIONS),$(addprefix $(FLOW_DIR)/$(partition)/views/$(partition),.v .spef))
CHECKS_TOP = $(CHECKS_DIR)/flat/spf_top.v $(CHECKS_DIR)/flat/spf_top.spef

.PHONY: own-checks flat-timing utilization port-clocks final-floorplan final-vt check-own-checks

own-checks: flat-timing utilization port-clocks final-floorplan final-vt

# the top's netlist and parasitics from its routed database
$(CHECKS_TOP) &: $(FLOW_DIR)/spf_top/6_final.odb $(call sum,scripts/flat_timing.tcl)
	mkdir -p $(CHECKS_DIR)/flat
	$(CHECKS_ENV) $(CHECKS_OPENROAD) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/spf_top.log 2>&1

# flat timing of the whole hierarchy, one session for each mode and corner
flat-timing: $(CHECKS_TOP) $(CHECKS_VIEWS) $(call sum,scripts/flat_timing.tcl constraints/spf_top.sdc)
	status=0; \
	for corner in SS FF; do \
	  for mode in func shift capture; do \
	    $(CHECKS_ENV) CORNER=$$corner MODE=$$mode $(CHECKS_STA) scripts/flat_timing.tcl \
	      > $(CHECKS_DIR)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	    cat $(CHECKS_DIR)/flat/$${mode}_$$corner.log; \
	  done; \
	done; \
	grep -h "setup WNS\|^reset path" $(CHECKS_DIR)/flat/*_SS.log $(CHECKS_DIR)/flat/*_FF.log; \
	exit $$status

# starting and routed utilization of the partitions
utilization: $(foreach partition,$(FLOW_PARTITIONS),$(FLOW_DIR)/$(partition)/2_3_pdn.odb $(FLOW_DIR)/$(partition)/6_final.odb) \
  $(call sum,scripts/check_utilization.tcl $(foreach partition,$(FLOW_PARTITIONS),designs/$(partition)$(REVISION_SUFFIX).json))
	$(CHECKS_ENV) $(CHECKS_OPENROAD) scripts/check_utilization.tcl

# clock arrival at the registers on both sides of every partition pin, in the flat hierarchy
port-clocks: $(CHECKS_TOP) $(CHECKS_VIEWS) $(call sum,scripts/check_port_clocks.tcl constraints/spf_top.sdc)
	status=0; \
	for corner in SS FF; do \
	  $(CHECKS_ENV) CORNER=$$corner $(CHECKS_STA) scripts/check_port_clocks.tcl \
	    > $(CHECKS_DIR)/port_clocks_$$corner.log 2>&1 || status=1; \
	  cat $(CHECKS_DIR)/port_clocks_$$corner.log; \
	done; \
	exit $$status

# floorplan and threshold mix of every level's routed database
final-floorplan: $(addprefix final-floorplan-,$(FLOW_LEVELS))
final-vt: $(addprefix final-vt-,$(FLOW_LEVELS))

final-floorplan-%: $(FLOW_DIR)/%/6_final.odb $(call sum,scripts/check_floorplan.tcl)
	mkdir -p $(CHECKS_DIR)
	LEVEL=$* FLOW_OUT=$(FLOW_DIR)/$* REVISION_SUFFIX=$(REVISION_SUFFIX) CHECKPOINT=6_final $(CHECKS_OPENROAD) scripts/check_floorplan.tcl -log $(CHECKS_DIR)/floorplan_$*.log

final-vt-%: $(FLOW_DIR)/%/6_final.odb $(call sum,scripts/check_vt.tcl)
	LEVEL=$* FLOW_OUT=$(FLOW_DIR)/$* CHECKPOINT=6_final $(CHECKS_OPENROAD) scripts/check_vt.tcl

# each check must fail on a bad input: the top's parasitics missing, a reset path limit of 1 ps, a tightened
# utilization ceiling and a tightened skew limit
check-own-checks: $(CHECKS_TOP) $(CHECKS_VIEWS) $(foreach partition,$(FLOW_PARTITIONS),$(FLOW_DIR)/$(partition)/2_3_pdn.odb $(FLOW_DIR)/$(partition)/6_final.odb)
	rm -rf $(CHECKS_DIR)/bad
	mkdir -p $(CHECKS_DIR)/bad/timing/flat $(CHECKS_DIR)/bad/clocks/flat
	cp $(CHECKS_DIR)/flat/spf_top.v $(CHECKS_DIR)/bad/timing/flat/
	! FLOW_DIR=$(FLOW_DIR) CHECKS_DIR=$(CHECKS_DIR)/bad/timing CORNER=SS MODE=func $(CHECKS_STA) scripts/flat_timing.tcl \
	  > $(CHECKS_DIR)/bad/flat_timing.log 2>&1
	grep "^FAIL .*/spf_top.spef is missing" $(CHECKS_DIR)/bad/flat_timing.log
	mkdir -p $(CHECKS_DIR)/bad/reset/flat
	cp $(CHECKS_TOP) $(CHECKS_DIR)/bad/reset/flat/
	! RESET_PATH_LIMIT=1 FLOW_DIR=$(FLOW_DIR) CHECKS_DIR=$(CHECKS_DIR)/bad/reset CORNER=SS MODE=func $(CHECKS_STA) scripts/flat_timing.tcl \
	  > $(CHECKS_DIR)/bad/reset_path.log 2>&1
	grep "^FAIL rst_n to acc_ready takes .* above 1.0 ps" $(CHECKS_DIR)/bad/reset_path.log
	! UTILIZATION_CEILING=45 $(CHECKS_ENV) $(CHECKS_OPENROAD) scripts/check_utilization.tcl > $(CHECKS_DIR)/bad/utilization.log 2>&1
	grep "^FAIL spf_bank starts at .* above 45.0%" $(CHECKS_DIR)/bad/utilization.log
	cp $(CHECKS_TOP) $(CHECKS_DIR)/bad/clocks/flat/
	! PORT_SKEW_LIMIT=1 FLOW_DIR=$(FLOW_DIR) CHECKS_DIR=$(CHECKS_DIR)/bad/clocks CORNER=SS $(CHECKS_STA) scripts/check_port_clocks.tcl \
	  > $(CHECKS_DIR)/bad/port_clocks.log 2>&1
	grep -m 3 "^FAIL .* ps apart" $(CHECKS_DIR)/bad/port_clocks.log
	mkdir -p $(CHECKS_DIR)/bad/handoff
	openroad -python -no_init -no_splash -exit scripts/compare_pins.py move $(FLOW_DIR)/spf_bank/6_final.odb acc_valid \
	  $(CHECKS_DIR)/bad/handoff/spf_bank_moved.odb > $(CHECKS_DIR)/bad/handoff/move_pin.log 2>&1
	! openroad -python -no_init -no_splash -exit scripts/compare_pins.py compare $(FLOW_DIR)/spf_bank/6_final.odb \
	  $(CHECKS_DIR)/bad/handoff/spf_bank_moved.odb > $(CHECKS_DIR)/bad/handoff/compare_pins.log 2>&1
	grep "^FAIL pin acc_valid: " $(CHECKS_DIR)/bad/handoff/compare_pins.log
	openroad -python -no_init -no_splash -exit scripts/scan_definition.py spf_bank $(FLOW_DIR)/spf_bank/6_final.odb \
	  $(CHECKS_DIR)/bad/handoff/spf_bank_scan.txt > $(CHECKS_DIR)/bad/handoff/scan_definition.log 2>&1
	python3 scripts/scan_chains.py swap $(CHECKS_DIR)/bad/handoff/spf_bank_scan.txt 2 500 $(CHECKS_DIR)/bad/handoff/spf_bank_swapped.txt
	! FLOW_DIR=$(FLOW_DIR) SCAN_THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh --checkpoint 6_final --definition $(CHECKS_DIR)/bad/handoff/spf_bank_swapped.txt \
	  --out $(CHECKS_DIR)/bad/handoff/scan_swapped spf_bank > $(CHECKS_DIR)/bad/handoff/scan_swapped.log 2>&1
	grep "listed at position 500: it sits at position 501" $(CHECKS_DIR)/bad/handoff/scan_swapped.log

.PHONY: compare-views check-compare-views
CHECKS_VIEW_LIBS = $(foreach partition,$(FLOW_PARTITIONS),$(addprefix $(FLOW_DIR)/$(partition)/views/$(partition),_ss.lib _ff.lib))

# interface timing on the partitions' views against the flat hierarchy, setup at SS and hold at FF. sta can't link
# a partition's view and its netlist in one session, so each corner takes three: the views, the flat hierarchy,
# and the views again for the flat paths that they have not timed.
compare-views: $(CHECKS_TOP) $(CHECKS_VIEWS) $(CHECKS_VIEW_LIBS) \
  $(call sum,scripts/compare_views.tcl scripts/open_flat.tcl constraints/spf_top.sdc)
	rm -rf $(CHECKS_DIR)/compare_views
	mkdir -p $(CHECKS_DIR)/compare_views
	status=0; \
	for corner in SS FF; do \
	  for step in views flat compare; do \
	    $(CHECKS_ENV) CORNER=$$corner STEP=$$step $(CHECKS_STA) scripts/compare_views.tcl \
	      > $(CHECKS_DIR)/compare_views/$${step}_$$corner.log 2>&1 || status=1; \
	    tail -n 1 $(CHECKS_DIR)/compare_views/$${step}_$$corner.log; \
	  done; \
	  grep -v "^FAIL" $(CHECKS_DIR)/compare_views/compare_$$corner.log; \
	done; \
	exit $$status

# the comparison must fail on a missing view
check-own-checks: check-compare-views

check-compare-views: $(CHECKS_TOP)
	rm -rf $(CHECKS_DIR)/bad_views
	mkdir -p $(CHECKS_DIR)/bad_views/flow/spf_bank/views
	ln -s $(abspath $(FLOW_DIR))/spf_replay $(CHECKS_DIR)/bad_views/flow/spf_replay
	ln -s $(abspath $(FLOW_DIR))/spf_bank/views/spf_bank_ff.lib $(CHECKS_DIR)/bad_views/flow/spf_bank/views/
	! FLOW_DIR=$(CHECKS_DIR)/bad_views/flow CHECKS_DIR=$(CHECKS_DIR) CORNER=SS STEP=views $(CHECKS_STA) \
	  scripts/compare_views.tcl > $(CHECKS_DIR)/bad_views/compare_views.log 2>&1
	grep "^FAIL .*/spf_bank_ss.lib is missing" $(CHECKS_DIR)/bad_views/compare_views.log
