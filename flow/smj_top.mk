# ----------------------------------------------------------------------------
# smj_top.mk  Implementation flow of the top level
# ----------------------------------------------------------------------------

TOP           := $(BUILD)/smj_top
TOP_SDC       := constraints/smj_top.sdc
TOP_RTL_LIST  ?= rtl/smj_top.f
TOP_RTL        = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(TOP_RTL_LIST) 2>/dev/null)
TOP_RESETS    := core_rst_n fab_rst_n reg_rst_n por_n
TOP_SIGNOFF   ?= $(BUILD)/signoff/smj_top
KEEP_HIERARCHY_smj_top := smj_reset_sync

# ============================================================================
# Top: synthesis
# ============================================================================
# The lane stays a black box, declared by its own RTL and given no timing
# views. Synthesis then takes the lane's outputs at 40% of the period and
# its inputs as due at 60%, which is the split of the lane's port budgets.
$(TOP)/synth.sum: $(MEMORY_LIST) FORCE
	$(call fingerprint,tools/synth.tcl tools/tools.mk $(TOP_SDC) $(TOP_RTL_LIST) $(TOP_RTL) $(MEMORY_LIST),$(TOOL_VT) smj_lane $(KEEP_HIERARCHY_smj_top))

$(TOP)/synth.v: export SYNTH_BLACKBOXES := smj_lane
$(TOP)/synth.v: $(TOP)/synth.sum
	$(call synthesize,smj_top,$(TOP_RTL_LIST),$(TOP_SDC),,$(TOP_RESETS),$(TOP)/synth)
	@python3 scripts/check_withdrawn.py $(TOP)/synth/synth.v
	@cp $(TOP)/synth/synth.v $@

# ============================================================================
# Top: lane views
# ============================================================================
# The routed lane's abstract and timing views, which the lane's own flow
# hands off. The top is timed against the lane's real clock latency.
VIEWS      := $(LANE)/views
LANE_VIEWS := $(VIEWS)/smj_lane.lef $(foreach corner,ss tt ff,$(VIEWS)/smj_lane_$(corner).lib) \
              $(VIEWS)/smj_lane_ss_bound.lib $(VIEWS)/smj_lane_ff_bound.lib

# ============================================================================
# Top: layout stages
# ============================================================================
TOP_FLOW := flow/load.tcl flow/smj_top.cfg.tcl $(TOP_SDC) $(MEMORY_LIST) $(LANE_VIEWS)
TOP_ENV   = LEVEL=smj_top BUILD_DIR=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) MEMORY_LIST=$(MEMORY_LIST) VIEWS=$(VIEWS)

# $(call top_stage,STAGE,SCRIPT,PREVIOUS[,SOURCED])
define top_stage
$(TOP)/$(1).sum: $(3) $(LANE_VIEWS) $(MEMORY_LIST) FORCE
	$$(call fingerprint,$(2) $(TOP_FLOW) $(3) $(4))

$(TOP)/$(1).odb: $(TOP)/$(1).sum
	@export $(TOP_ENV) STAGE=$(1) PREVIOUS=$(basename $(notdir $(3))); \
	 $$(call layout_line,$(2),$(TOP)/logs/$(1).log)
	@grep -h '^timing:\|^cts:\|^route:\|^eco:' $(TOP)/logs/$(1).log || true
endef

# Flops take their scan twins before anything is grouped or placed, since
# the swap makes new instances.
$(eval $(call top_stage,floorplan,flow/top_floorplan.tcl,$(TOP)/synth.v))
$(eval $(call top_stage,scan_swap,flow/scan_swap.tcl,$(TOP)/floorplan.odb))
$(eval $(call top_stage,macros,flow/top_macros.tcl,$(TOP)/scan_swap.odb))
$(eval $(call top_stage,pins,flow/top_pins.tcl,$(TOP)/macros.odb))
$(eval $(call top_stage,pdn,flow/top_pdn.tcl,$(TOP)/pins.odb))
$(eval $(call top_stage,place,flow/top_place.tcl,$(TOP)/pdn.odb))
$(eval $(call top_stage,scan_stitch,flow/scan_stitch.tcl,$(TOP)/place.odb))
$(eval $(call top_stage,detail_place,flow/top_detail_place.tcl,$(TOP)/scan_stitch.odb,tools/repair_options.tcl))

# Clock trees and repair, routing, the hold cells that no analysis needs
# taken out, three rounds of the timing ECO, and the final database with
# extraction. Routing and the ECO run the lane's own scripts on the top's
# settings. The placement areas are dropped between routing and the ECO.
TOP_TIMING := flow/lane_timing.tcl flow/top_timing.tcl

$(eval $(call top_stage,cts,flow/top_cts.tcl,$(TOP)/detail_place.odb,$(TOP_TIMING) tools/tree_options.tcl))
$(eval $(call top_stage,route,flow/route.tcl,$(TOP)/cts.odb,flow/lane_timing.tcl))
$(eval $(call top_stage,routed,flow/top_routed.tcl,$(TOP)/route.odb))
$(eval $(call top_stage,prune,flow/top_prune.tcl,$(TOP)/routed.odb,flow/eco_hold_cells.tcl))
$(eval $(call top_stage,eco,flow/eco.tcl,$(TOP)/prune.odb,tools/repair_options.tcl))
$(eval $(call top_stage,eco_hold,flow/eco.tcl,$(TOP)/eco.odb,tools/repair_options.tcl))
$(eval $(call top_stage,eco_rc,flow/eco_rc.tcl,$(TOP)/eco_hold.odb,flow/eco.tcl flow/extract_rc.tcl tools/repair_options.tcl))
$(eval $(call top_stage,final,flow/top_final.tcl,$(TOP)/eco_rc.odb,$(TOP_TIMING) flow/final.tcl))

# ============================================================================
# Top: timing by clock and picture
# ============================================================================
$(TOP)/reports/clocks.rpt: $(TOP)/detail_place.odb flow/top_clocks.tcl
	@export $(TOP_ENV) STAGE=clocks PREVIOUS=detail_place; \
	 $(call layout_line,flow/top_clocks.tcl,$(TOP)/logs/clocks.log)

$(TOP)/smj_top_placed.png: $(TOP)/detail_place.odb flow/top_image.tcl
	@echo "picture: $@"
	@export $(TOP_ENV) PICTURE=$@ DEF=$(TOP)/detail_place.def QT_QPA_PLATFORM=offscreen; \
	 openroad -exit -no_splash flow/top_image.tcl > $(TOP)/logs/picture.log 2>&1 \
	 || { tail -20 $(TOP)/logs/picture.log; exit 1; }

# ============================================================================
# Top: GDS and picture of the final layout
# ============================================================================
# Each lane is streamed from its own routed GDS in place of its abstract.
# The memories have no layout in the kit and stay empty cells.
TOP_LEFS  = $(LANE_LEFS) $(VIEWS)/smj_lane.lef
TOP_CELLS = $(LANE_CELLS) $(LANE)/final.gds

$(TOP)/gds.sum: $(TOP)/final.odb $(LANE)/final.gds FORCE
	$(call fingerprint,flow/lane_gds.py $(TOP)/final.def $(LANE)/final.gds $(MEMORY_LIST),$(TOP_CELLS))

$(TOP)/final.gds: $(TOP)/gds.sum
	@echo "stream: $@"
	@klayout -zz -r flow/lane_gds.py -rd routed=$(TOP)/final.def -rd out=$(TOP)/final.tmp.gds \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_CELLS)" \
	  -rd empty='fake(ram|regfile)_.*' > $(TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	@grep '^stream:' $(TOP)/logs/gds.log
	@mv $(TOP)/final.tmp.gds $@

$(TOP)/picture.sum: $(TOP)/final.odb FORCE
	$(call fingerprint,flow/top_image.tcl flow/smj_top.cfg.tcl $(TOP)/final.def $(MEMORY_LIST))

$(TOP)/final.png: $(TOP)/picture.sum
	@echo "picture: $@"
	@export $(TOP_ENV) PICTURE=$@ DEF=$(TOP)/final.def QT_QPA_PLATFORM=offscreen; \
	 openroad -exit -no_splash flow/top_image.tcl > $(TOP)/logs/final_picture.log 2>&1 \
	 || { tail -20 $(TOP)/logs/final_picture.log; exit 1; }

# ============================================================================
# Top: power sources
# ============================================================================
# The sign-off configuration's [power] sources must be the bump feed
# points of the grid as built, which move whenever the lane's outline does.
.PHONY: top-sources
top-sources: $(TOP)/pdn.odb
	@python3 -c 'import sys, tomllib; \
	  config, built = (tomllib.load(open(name, "rb")) for name in sys.argv[1:]); \
	  same = config.get("power", {}).get("sources") == built["sources"]; \
	  sys.exit(0 if same else "sources: the [power] sources of " + sys.argv[1] + " are not those of " + sys.argv[2])' \
	  signoff/smj_top.common.toml $(TOP)/reports/feed_points.toml
	@echo "sources: signoff/smj_top.common.toml feeds the grid as built"

# ============================================================================
# Top: drop at the lanes' pins
# ============================================================================
# The top's grid analysed with each lane's current drawn at the points of
# its M6 pins where the lane's own run draws it, from the final layout and
# the power and drop results of both sign-off runs. The sign-off results
# have no rule here, so a missing one stops the stamp.
LANE_DROP        := $(TOP)/lane_drop
LANE_DROP_REPORT := $(TOP)/reports/lane_drop.rpt
LANE_DROP_INPUTS := signoff/smj_top.common.toml signoff/smj_top.limits.toml flow/smj_top.cfg.tcl \
                    $(TOP)/final.def $(VIEWS)/smj_lane.lef $(MEMORY_LIST) \
                    $(TOP_SIGNOFF)/power/instances.tsv $(BUILD)/signoff/smj_lane/report.json \
                    $(BUILD)/signoff/smj_lane/ir/VDD.current.csv $(BUILD)/signoff/smj_lane/ir/VSS.current.csv

$(LANE_DROP).sum: $(MEMORY_LIST) FORCE
	$(call fingerprint,scripts/lane_feeds.py flow/top_lane_drop.tcl $(PLATFORM_DIR)/setRC.tcl $(LANE_DROP_INPUTS),)

$(LANE_DROP_REPORT): $(LANE_DROP).sum
	@rm -rf $(LANE_DROP) && mkdir -p $(LANE_DROP) $(TOP)/reports $(TOP)/logs
	@python3 scripts/lane_feeds.py --config signoff/smj_top.common.toml --limits signoff/smj_top.limits.toml \
	  --powers $(TOP_SIGNOFF)/power/instances.tsv --lane-report $(BUILD)/signoff/smj_lane/report.json \
	  --lane-ir $(BUILD)/signoff/smj_lane/ir --out $(LANE_DROP)
	@echo "drop: flow/top_lane_drop.tcl"
	@export $(TOP_ENV) DEF=$(TOP)/final.def DROP_INPUTS=$(LANE_DROP) REPORT=$@; \
	 openroad -exit -no_splash -threads $(THREADS) flow/top_lane_drop.tcl > $(TOP)/logs/lane_drop.log 2>&1 \
	 || { tail -40 $(TOP)/logs/lane_drop.log; exit 1; }

.PHONY: top-lane-drop
top-lane-drop: $(LANE_DROP_REPORT)
	@cat $(LANE_DROP_REPORT)

# ============================================================================
# Top: hand-off views
# ============================================================================
# Abstract, pin order and one timing view a corner of the routed top, each
# corner in a session of its own as for the lane, and the constraints of
# each sign-off mode in two more. A failed session removes every view, so
# that none is left newer than the stamp.
TOP_HANDOFF       := $(TOP)/views
TOP_HANDOFF_VIEWS := $(TOP_HANDOFF)/smj_top.lef $(TOP_HANDOFF)/smj_top_pins.txt \
                     $(foreach corner,ss tt ff,$(TOP_HANDOFF)/smj_top_$(corner).lib) \
                     $(foreach mode,func shift,$(TOP_HANDOFF)/smj_top_$(mode).sdc)

$(TOP_HANDOFF)/views.sum: $(TOP)/final.odb $(LANE_VIEWS) $(MEMORY_LIST) FORCE
	$(call fingerprint,flow/top_views.tcl $(TOP_FLOW) $(TOP)/final.odb $(TOP)/final.spef)

$(TOP_HANDOFF_VIEWS) &: $(TOP_HANDOFF)/views.sum
	@( for job in ss:flow tt:flow ff:flow ss:func ss:shift; do \
	     corner=$${job%:*}; mode=$${job#*:}; \
	     export $(TOP_ENV) HANDOFF_DIR=$(TOP_HANDOFF) CORNER=$$corner MODE=$$mode STAGE=views PREVIOUS=final; \
	     $(call layout_line,flow/top_views.tcl,$(TOP)/logs/views_$${corner}_$${mode}.log); \
	     grep -h '^views:' $(TOP)/logs/views_$${corner}_$${mode}.log; \
	   done ) || { rm -f $(TOP_HANDOFF_VIEWS); exit 1; }

# ============================================================================
# Top: targets
# ============================================================================
.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-views top-layout top-early ci-top

top-synth: $(TOP)/synth.v

top-floorplan: $(TOP)/pdn.odb

top-place: $(TOP)/reports/clocks.rpt $(TOP)/smj_top_placed.png
	@cat $(TOP)/reports/clocks.rpt

top-cts: $(TOP)/cts.odb
	@cat $(TOP)/reports/cts_clocks.rpt

top-route: $(TOP)/route.odb

top-eco: $(TOP)/eco.odb
	@sed -n '2,8p' $(TOP)/reports/eco.rpt

top-final: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.png
	@cat $(TOP)/reports/final_clocks.rpt

top-views: $(TOP_HANDOFF_VIEWS)

# Sign-off of timing and layout on the final database only
top-layout: top-final
	signoff run signoff/smj_top.toml --only timing,layout -j $(THREADS) --out $(BUILD)/signoff/smj_top.layout

top-early: $(TOP)/detail_place.odb $(LANE_VIEWS) top-sources
	signoff run signoff/smj_top.toml --early $(TOP)/detail_place.def --out $(BUILD)/signoff/smj_top.early

# Constraints of both modes against the synthesized netlist. The lane's
# view paths are emptied, so that it stands as a black box and no lane
# build is needed.
ci-top: $(TOP)/synth.v
	signoff run signoff/smj_top.toml --early $(TOP)/synth.v \
	  -D lane_lef= -D lane_slow= -D lane_typical= -D lane_fast= \
	  --out $(BUILD)/signoff/smj_top.early
