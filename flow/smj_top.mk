# ----------------------------------------------------------------------------
# smj_top.mk  Implementation flow of the top level
# ----------------------------------------------------------------------------

TOP           := $(BUILD)/smj_top
TOP_SDC       := constraints/smj_top.sdc
TOP_RTL_LIST  ?= rtl/smj_top.f
TOP_RTL        = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(TOP_RTL_LIST) 2>/dev/null)
TOP_RESETS    := core_rst_n fab_rst_n reg_rst_n por_n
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
# Top: lane abstract
# ============================================================================
# LEF and one timing view a corner, each corner in a session of its own,
# from the lane's latest placed checkpoint.
LANE_ABSTRACT := $(LANE)/detail_place
VIEWS         := $(TOP)/lane
LANE_VIEWS    := $(VIEWS)/smj_lane.lef $(foreach corner,ss tt ff,$(VIEWS)/smj_lane_$(corner).lib)

$(VIEWS)/views.sum: $(LANE_ABSTRACT).odb FORCE
	$(call fingerprint,flow/top_lane_views.tcl $(LANE_FLOW) $(LANE_ABSTRACT).odb)

$(LANE_VIEWS) &: $(VIEWS)/views.sum
	@for corner in ss tt ff; do \
	   export $(LANE_ENV) VIEWS=$(VIEWS) CORNER=$$corner STAGE=views PREVIOUS=$(notdir $(LANE_ABSTRACT)); \
	   $(call layout_line,flow/top_lane_views.tcl,$(TOP)/logs/lane_views_$$corner.log); \
	 done

# ============================================================================
# Top: layout stages
# ============================================================================
TOP_FLOW := flow/load.tcl flow/smj_top.cfg.tcl $(TOP_SDC) $(MEMORY_LIST) $(LANE_VIEWS)
TOP_ENV   = LEVEL=smj_top BUILD_DIR=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) MEMORY_LIST=$(MEMORY_LIST) VIEWS=$(VIEWS)

# $(call top_stage,STAGE,SCRIPT,PREVIOUS)
define top_stage
$(TOP)/$(1).sum: $(3) $(LANE_VIEWS) $(MEMORY_LIST) FORCE
	$$(call fingerprint,$(2) $(TOP_FLOW) $(3))

$(TOP)/$(1).odb: $(TOP)/$(1).sum
	@export $(TOP_ENV) STAGE=$(1) PREVIOUS=$(basename $(notdir $(3))); \
	 $$(call layout_line,$(2),$(TOP)/logs/$(1).log)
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
$(eval $(call top_stage,detail_place,flow/top_detail_place.tcl,$(TOP)/scan_stitch.odb))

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
	  signoff/smj_top.toml $(TOP)/reports/feed_points.toml
	@echo "sources: signoff/smj_top.toml feeds the grid as built"

# ============================================================================
# Top: targets
# ============================================================================
.PHONY: top-synth top-views top-floorplan top-place top-early ci-top

top-synth: $(TOP)/synth.v

top-views: $(LANE_VIEWS)

top-floorplan: $(TOP)/pdn.odb

top-place: $(TOP)/reports/clocks.rpt $(TOP)/smj_top_placed.png
	@cat $(TOP)/reports/clocks.rpt

top-early: $(TOP)/detail_place.odb $(LANE_VIEWS) top-sources
	signoff run signoff/smj_top.toml --early $(TOP)/detail_place.def --out $(BUILD)/signoff/smj_top.early

# Constraints of both modes against the synthesized netlist. The lane's
# view paths are emptied, so that it stands as a black box and no lane
# build is needed.
ci-top: $(TOP)/synth.v
	signoff run signoff/smj_top.toml --early $(TOP)/synth.v \
	  -D lane_lef= -D lane_slow= -D lane_typical= -D lane_fast= \
	  --out $(BUILD)/signoff/smj_top.early
