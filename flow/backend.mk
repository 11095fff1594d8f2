.PHONY: backend backend-spf_top $(addprefix backend-,$(FLOW_PARTITIONS))

backend: $(addprefix backend-,$(FLOW_PARTITIONS))

# a partition is done when its layout and every hand-off view are written
$(addprefix backend-,$(FLOW_PARTITIONS)): backend-%: $(FLOW_DIR)/%/6_final.gds $$(foreach corner,ss tt ff,$(FLOW_DIR)/$$*/views/$$*_$$(corner).lib) \
  $$(foreach corner,ss ff,$(FLOW_DIR)/$$*/views/$$*_port_clock_$$(corner).txt $(FLOW_DIR)/$$*/views/$$*_reset_clock_$$(corner).txt)

# the top is done with its layout, into which the partitions' layouts are merged
backend-spf_top: $(FLOW_DIR)/spf_top/6_final.gds
# named in a rule of its own: make uses no pattern rule twice in one chain, so the partitions' layouts, made by the
# same pattern as the top's, would otherwise count as impossible while they do not exist yet
$(FLOW_DIR)/spf_top/6_final.gds: $(foreach partition,$(FLOW_PARTITIONS),$(FLOW_DIR)/$(partition)/6_final.gds)

# clock tree and routing, repaired at the slow and fast corners
FLOW_CTS_spf_top = flow/cts_top.tcl
# the top's tree is balanced against the partitions' port registers
FLOW_CTS_INPUTS_spf_top = $(foreach partition,$(FLOW_PARTITIONS),$(foreach corner,ss ff,$(FLOW_DIR)/$(partition)/views/$(partition)_port_clock_$(corner).txt))
$(FLOW_DIR)/%/4_cts.odb: $(FLOW_DIR)/%/3_3_place.odb $(call sum,flow/cts.tcl flow/open_corners.tcl) $$(call sum,$$(FLOW_CTS_$$*)) $(FLOW_COMMON) $$(FLOW_CTS_INPUTS_$$*)
	$(FLOW_ENV) $(OPENROAD_RUN) flow/cts.tcl -log $(@D)/4_cts.log

# the top's global route leaves the paths into the partitions' resets to the routed repair (flow/global_route_top.tcl)
FLOW_GR_spf_top = flow/global_route_top.tcl
$(FLOW_DIR)/%/5_1_global_route.odb: $(FLOW_DIR)/%/4_cts.odb $(call sum,flow/global_route.tcl flow/open_corners.tcl) $$(call sum,$$(FLOW_GR_$$*)) $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD_RUN) $(or $(FLOW_GR_$*),flow/global_route.tcl) -log $(@D)/5_1_global_route.log

$(FLOW_DIR)/%/5_2_detail_route.odb: $(FLOW_DIR)/%/5_1_global_route.odb $(call sum,flow/detail_route.tcl) $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD_RUN) flow/detail_route.tcl -log $(@D)/5_2_detail_route.log

# repair on the extracted routed wires in every mode: threshold swaps, sizing and hold buffers, placed legally, with
# only the changed nets routed again. the bank keeps the repair by threshold swaps alone, which leaves every wire as
# routed: with its 125 hold buffers the router stopped on a pin without an access point (DRT-1231) and did not take
# the stage's second attempt.
# the top's stage is the same with buffers at slow partition outputs (flow/eco_top.tcl, which sources it).
FLOW_ECO = flow/eco_cells.tcl
FLOW_ECO_spf_bank = flow/eco.tcl
# the replay too, in both revisions. the final replay's one hold buffer left a scan enable pin without an access
# point, and with that net's wires (34 pins) taken off and routed again the router ended on 586 spacing violations
# (run closing-7). in run closing-9 the base replay's three hold buffers left the router on 596 spacing violations at
# the clock nets of the issue queue's slots, which the repair had not touched.
FLOW_ECO_spf_replay = flow/eco.tcl
FLOW_ECO_spf_top = flow/eco_top.tcl
FLOW_ECO_SOURCES_spf_top = flow/eco_cells.tcl flow/balance_top.tcl
# the balance across the hierarchy reads the partitions' port-register and reset-register summaries
FLOW_ECO_INPUTS_spf_top = $(foreach partition,$(FLOW_PARTITIONS),$(foreach kind,port reset,$(FLOW_DIR)/$(partition)/views/$(partition)_$(kind)_clock_ss.txt))
$(FLOW_DIR)/%/5_3_eco.odb: $(FLOW_DIR)/%/5_2_detail_route.odb $$(call sum,$$(or $$(FLOW_ECO_$$*),$(FLOW_ECO)) $$(FLOW_ECO_SOURCES_$$*)) $(call sum,flow/open_corners.tcl flow/clock_gates.tcl) $(FLOW_COMMON) $$(FLOW_ECO_INPUTS_$$*)
	$(FLOW_ENV) $(OPENROAD_RUN) $(or $(FLOW_ECO_$*),$(FLOW_ECO)) -log $(@D)/5_3_eco.log

# filler, final database and DEF, then the GDS streamed by KLayout
$(FLOW_DIR)/%/6_final.odb $(FLOW_DIR)/%/6_final.def &: $(FLOW_DIR)/%/5_3_eco.odb $(call sum,flow/finish.tcl) $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD_RUN) flow/finish.tcl -log $(@D)/6_final.log

$(FLOW_DIR)/%/6_final.gds: $(FLOW_DIR)/%/6_final.def $(call sum,flow/gds.py flow/levels/%.tcl)
	$(FLOW_ENV) klayout -b -r flow/gds.py > $(@D)/6_final_gds.log 2>&1

# hand-off views, one corner a session; the slow session also writes the abstract, netlist, parasitics and constraints
define flow_views
$(FLOW_DIR)/$(1)/views/$(1)_ss.lib $(FLOW_DIR)/$(1)/views/$(1).lef $(FLOW_DIR)/$(1)/views/$(1).v $(FLOW_DIR)/$(1)/views/$(1).spef $(FLOW_DIR)/$(1)/views/$(1).sdc &: $(FLOW_DIR)/$(1)/6_final.odb $(call sum,flow/views.tcl flow/view_arcs.tcl flow/open_corners.tcl constraints/$(1).sdc)
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(FLOW_DIR)/$(1) THREADS=$(FLOW_THREADS) CORNER=SS $(OPENROAD_RUN) flow/views.tcl -log $(FLOW_DIR)/$(1)/views_ss.log

$(FLOW_DIR)/$(1)/views/$(1)_tt.lib: $(FLOW_DIR)/$(1)/6_final.odb $(call sum,flow/views.tcl flow/view_arcs.tcl flow/open_corners.tcl constraints/$(1).sdc)
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(FLOW_DIR)/$(1) THREADS=$(FLOW_THREADS) CORNER=TT $(OPENROAD_RUN) flow/views.tcl -log $(FLOW_DIR)/$(1)/views_tt.log

$(FLOW_DIR)/$(1)/views/$(1)_ff.lib: $(FLOW_DIR)/$(1)/6_final.odb $(call sum,flow/views.tcl flow/view_arcs.tcl flow/open_corners.tcl constraints/$(1).sdc)
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(FLOW_DIR)/$(1) THREADS=$(FLOW_THREADS) CORNER=FF $(OPENROAD_RUN) flow/views.tcl -log $(FLOW_DIR)/$(1)/views_ff.log

# clock arrival at the port registers after the clock pin, one corner a session, carried with the views
$(FLOW_DIR)/$(1)/views/$(1)_port_clock_ss.txt: $(FLOW_DIR)/$(1)/views/$(1).spef $(call sum,flow/port_clock.tcl flow/open_corners.tcl)
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(FLOW_DIR)/$(1) THREADS=$(FLOW_THREADS) CORNER=SS $(OPENROAD_RUN) flow/port_clock.tcl -log $(FLOW_DIR)/$(1)/port_clock_ss.log

$(FLOW_DIR)/$(1)/views/$(1)_port_clock_ff.txt: $(FLOW_DIR)/$(1)/views/$(1).spef $(call sum,flow/port_clock.tcl flow/open_corners.tcl)
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(FLOW_DIR)/$(1) THREADS=$(FLOW_THREADS) CORNER=FF $(OPENROAD_RUN) flow/port_clock.tcl -log $(FLOW_DIR)/$(1)/port_clock_ff.log

# clock arrival at the registers behind rst_n, which the top's reset synchronizer faces, in a file of its own so that
# the top's tree stage, which reads the port-register summary by its date, is not redone for it. for the same reason
# flow/reset_clock.tcl repeats the head of flow/port_clock.tcl instead of sharing it.
$(FLOW_DIR)/$(1)/views/$(1)_reset_clock_ss.txt: $(FLOW_DIR)/$(1)/views/$(1).spef $(call sum,flow/reset_clock.tcl flow/open_corners.tcl)
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(FLOW_DIR)/$(1) THREADS=$(FLOW_THREADS) CORNER=SS $(OPENROAD_RUN) flow/reset_clock.tcl -log $(FLOW_DIR)/$(1)/reset_clock_ss.log

$(FLOW_DIR)/$(1)/views/$(1)_reset_clock_ff.txt: $(FLOW_DIR)/$(1)/views/$(1).spef $(call sum,flow/reset_clock.tcl flow/open_corners.tcl)
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(FLOW_DIR)/$(1) THREADS=$(FLOW_THREADS) CORNER=FF $(OPENROAD_RUN) flow/reset_clock.tcl -log $(FLOW_DIR)/$(1)/reset_clock_ff.log
endef
$(foreach partition,$(FLOW_PARTITIONS),$(eval $(call flow_views,$(partition))))

.PRECIOUS: $(addprefix $(FLOW_DIR)/%/,4_cts.odb 5_1_global_route.odb 5_2_detail_route.odb 5_3_eco.odb 6_final.odb 6_final.def)
