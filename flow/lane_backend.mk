# ----------------------------------------------------------------------------
# lane_backend.mk  Lane clock tree, routing, GDS and hand-off views
# ----------------------------------------------------------------------------

LANE_BACKEND_FLOW := flow/lane_timing.tcl tools/tree_options.tcl $(LANE_FLOW)

# $(call backend_stage,STAGE,PREVIOUS[,SOURCED])
define backend_stage
$(LANE)/$(1).sum: $(2) FORCE
	$$(call fingerprint,flow/$(1).tcl $(LANE_BACKEND_FLOW) $(2) $(3))

$(LANE)/$(1).odb: $(LANE)/$(1).sum
	@export $(LANE_ENV) STAGE=$(1) PREVIOUS=$(basename $(notdir $(2))); \
	 $$(call layout_line,flow/$(1).tcl,$(LANE)/logs/$(1).log)
	@grep -h '^timing:\|^cts:\|^route:\|^eco:' $(LANE)/logs/$(1).log || true
endef

# ============================================================================
# Lane: clock tree, routing and ECO
# ============================================================================
# The ECO repairs the routed lane only where its extracted timing is below
# the margins of its settings, and else passes the database on unchanged.
$(eval $(call backend_stage,cts,$(LANE)/detail_place.odb))
$(eval $(call backend_stage,route,$(LANE)/cts.odb))
$(eval $(call backend_stage,eco,$(LANE)/route.odb,tools/repair_options.tcl))
$(eval $(call backend_stage,final,$(LANE)/eco.odb))

# ============================================================================
# Lane: GDS
# ============================================================================
# The memories have no layout in the kit and stay empty cells, which
# sign-off takes as black boxes.
LANE_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(TOOL_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(shell awk '{ print $$2 }' $(MEMORY_LIST) 2>/dev/null)
LANE_CELLS = $(foreach vt,$(TOOL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE)/gds.sum: $(LANE)/final.odb FORCE
	$(call fingerprint,flow/lane_gds.py $(LANE)/final.def $(MEMORY_LIST),$(LANE_CELLS))

$(LANE)/final.gds: $(LANE)/gds.sum
	@echo "stream: $@"
	@klayout -zz -r flow/lane_gds.py -rd routed=$(LANE)/final.def -rd out=$(LANE)/final.tmp.gds \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LANE_LEFS)" -rd cells="$(LANE_CELLS)" \
	  -rd empty='fake(ram|regfile)_.*' > $(LANE)/logs/gds.log 2>&1 \
	  || { tail -20 $(LANE)/logs/gds.log; exit 1; }
	@grep '^stream:' $(LANE)/logs/gds.log
	@mv $(LANE)/final.tmp.gds $@

# ============================================================================
# Lane: picture
# ============================================================================
$(LANE)/picture.sum: $(LANE)/final.odb FORCE
	$(call fingerprint,flow/lane_image.tcl flow/smj_lane.cfg.tcl $(LANE)/final.def $(MEMORY_LIST))

$(LANE)/final.png: $(LANE)/picture.sum
	@echo "picture: $@"
	@export $(LANE_ENV) DEF=$(LANE)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen; \
	 openroad -exit -no_splash flow/lane_image.tcl > $(LANE)/logs/picture.log 2>&1 \
	 || { tail -20 $(LANE)/logs/picture.log; exit 1; }

# ============================================================================
# Lane: hand-off views
# ============================================================================
# Abstract and one timing view a corner of the routed lane, each corner in
# a session of its own. The top reads them from HANDOFF.
HANDOFF       := $(LANE)/views
HANDOFF_VIEWS := $(HANDOFF)/smj_lane.lef $(foreach corner,ss tt ff,$(HANDOFF)/smj_lane_$(corner).lib)

# Views of the crosstalk bound for the top's ECO, as corner:factor: coupling
# counted twice at SS and not at all at FF. They are not handed off.
BOUND_VIEW_SETS := ss:2.0 ff:0.0
BOUND_VIEWS     := $(foreach set,$(BOUND_VIEW_SETS),$(HANDOFF)/smj_lane_$(word 1,$(subst :, ,$(set)))_bound.lib)

$(HANDOFF)/views.sum: $(LANE)/final.odb FORCE
	$(call fingerprint,flow/lane_views.tcl $(LANE_FLOW) $(LANE)/final.odb $(LANE)/final.spef)

$(HANDOFF_VIEWS) $(BOUND_VIEWS) &: $(HANDOFF)/views.sum
	@for corner in ss tt ff; do \
	   export $(LANE_ENV) VIEWS=$(HANDOFF) CORNER=$$corner STAGE=views PREVIOUS=final; \
	   $(call layout_line,flow/lane_views.tcl,$(LANE)/logs/views_$$corner.log); \
	   grep -h '^views:' $(LANE)/logs/views_$$corner.log; \
	 done
	@for set in $(BOUND_VIEW_SETS); do \
	   IFS=: read corner factor <<< "$$set"; \
	   export $(LANE_ENV) VIEWS=$(HANDOFF) CORNER=$$corner COUPLING_FACTOR=$$factor \
	     VIEW_NAME=smj_lane_$${corner}_bound STAGE=views PREVIOUS=final; \
	   $(call layout_line,flow/lane_views.tcl,$(LANE)/logs/views_$${corner}_bound.log); \
	   grep -h '^views:' $(LANE)/logs/views_$${corner}_bound.log; \
	 done
	@for view in $(HANDOFF_VIEWS) $(BOUND_VIEWS); do \
	   [ -s $$view ] || { echo "views: $$view was not written"; exit 1; }; \
	 done

# ============================================================================
# Lane: self-test of the stream
# ============================================================================
# The final DEF streamed without the RVT cells' layout must fail on the
# cells left empty, and no GDS may be written.
.PHONY: lane-stream-selftest
lane-stream-selftest: $(LANE)/final.odb
	@rm -f $(LANE)/selftest.gds
	@klayout -zz -r flow/lane_gds.py -rd routed=$(LANE)/final.def -rd out=$(LANE)/selftest.gds \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LANE_LEFS)" -rd cells="$(firstword $(LANE_CELLS))" \
	  -rd empty='fake(ram|regfile)_.*' > $(LANE)/logs/selftest_stream.log 2>&1 \
	  && { echo "selftest: the stream without RVT cells passed"; exit 1; } || true
	@grep -q '^stream: no layout for .*_ASAP7_75t_R' $(LANE)/logs/selftest_stream.log && [ ! -f $(LANE)/selftest.gds ] \
	  || { echo "selftest: the stream without RVT cells failed otherwise"; tail -5 $(LANE)/logs/selftest_stream.log; exit 1; }
	@echo "selftest: the stream without RVT cells fails as it should: $$(grep -m1 '^stream:' $(LANE)/logs/selftest_stream.log | cut -c1-72)"

# ============================================================================
# Lane: targets
# ============================================================================
.PHONY: lane-cts lane-route lane-eco lane-final lane-views lane-layout

lane-cts: $(LANE)/cts.odb
	@sed -n '2,11p' $(LANE)/reports/cts_modes.rpt

lane-route: $(LANE)/route.odb

lane-eco: $(LANE)/eco.odb
	@sed -n '2,8p' $(LANE)/reports/eco.rpt

lane-views: $(HANDOFF_VIEWS)

lane-final: $(LANE)/final.odb $(LANE)/final.gds $(LANE)/final.png $(HANDOFF_VIEWS)
	@sed -n '2,11p' $(LANE)/reports/final_modes.rpt

# Sign-off of timing and layout on the final database only
lane-layout: lane-final
	signoff run signoff/smj_lane.toml --only timing,layout --out $(BUILD)/signoff/smj_lane.layout -j 4
