# ----------------------------------------------------------------------------
# top_eco.mk  Functional ECO of the released top
# ----------------------------------------------------------------------------
# The released RTL and flow stay as they are, so that make rebuilds the
# released top exactly. The ECO's RTL is a patched copy, and its layout is
# built on the released top's routed database.

ECO         := $(BUILD)/smj_top_eco
ECO_PATCHES := eco/rsp_buffer_five.patch eco/tb_response_buffer_five.patch
ECO_RTL     := $(ECO)/rtl
ECO_BENCH   := $(ECO)/tb
ECO_LIST    := $(ECO)/smj_top.f
ECO_ENV      = LEVEL=smj_top_eco BUILD_DIR=$(ECO) PLATFORM_DIR=$(PLATFORM_DIR) MEMORY_LIST=$(MEMORY_LIST) VIEWS=$(VIEWS)

# ============================================================================
# ECO: patched RTL and testbench
# ============================================================================
# The copies hold rtl/ and tb/ with the patches applied, and the design
# description of the ECO's sign-off configuration names them.
$(ECO)/rtl.sum: FORCE
	$(call fingerprint,$(ECO_PATCHES) $(TOP_RTL_LIST) $(TOP_RTL) $(wildcard tb/*.sv tb/models/*.v) design.json scripts/eco_design.py,)

$(ECO_LIST): $(ECO)/rtl.sum
	@rm -rf $(ECO_RTL) $(ECO_BENCH) && mkdir -p $(ECO_RTL) $(ECO_BENCH)
	@cp -r rtl/. $(ECO_RTL)/
	@cp -r tb/. $(ECO_BENCH)/
	@for patch in $(ECO_PATCHES); do \
	   patch --quiet --no-backup-if-mismatch -d $(ECO) -p1 < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	 done
	@python3 scripts/eco_design.py --design design.json --copy rtl=$(ECO_RTL) --copy tb=$(ECO_BENCH) \
	  --list $(TOP_RTL_LIST) --out-design $(ECO)/design.json --out-list $@.tmp
	@mv $@.tmp $@
	@echo "eco: $(ECO_PATCHES) applied to copies of rtl/ and tb/"

# ============================================================================
# ECO: synthesis of the patched RTL
# ============================================================================
$(ECO)/synth.sum: $(ECO_LIST) $(MEMORY_LIST) FORCE
	$(call fingerprint,tools/synth.tcl tools/tools.mk $(TOP_SDC) $(ECO_LIST) $(shell cat $(ECO_LIST) 2>/dev/null) $(MEMORY_LIST),$(TOOL_VT) smj_lane $(KEEP_HIERARCHY_smj_top))

$(ECO)/synth.v: export SYNTH_BLACKBOXES := smj_lane
$(ECO)/synth.v: $(ECO)/synth.sum
	$(call synthesize,smj_top,$(ECO_LIST),$(TOP_SDC),,$(TOP_RESETS),$(ECO)/synth)
	@python3 scripts/check_withdrawn.py $(ECO)/synth/synth.v
	@cp $(ECO)/synth/synth.v $@

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO_LIST)

eco-synth: $(ECO)/synth.v

# ============================================================================
# ECO: netlist edits
# ============================================================================
# The edits that turn the released layout's netlist into the patched
# logic. The scope is the instances of the patched module, and a new
# register takes the wiring of the same bit of the entry before it.
ECO_START     := $(TOP)/final
ECO_SCOPE     := --scope '^u_read\.g_lane\[[0-9]\]\.u_lane\.'
ECO_SIBLINGS  := --sibling 'g_entry\[4\]' 'g_entry[3]'
ECO_TWINS     := --twin DFFHQNx1 SDFHx1 --twin DFFHQNx2 SDFHx2 --twin DFFHQNx3 SDFHx3
ECO_DIFF_LIBS  = $(TOOL_LIBS) $(MEMORY_LIBS) $(VIEWS)/smj_lane_ss.lib

$(ECO)/edits.sum: $(ECO)/synth.v $(TOP)/synth.v $(ECO_START).odb FORCE
	$(call fingerprint,scripts/eco_diff.py $(TOP)/synth.v $(ECO)/synth.v $(ECO_START).v $(VIEWS)/smj_lane_ss.lib,$(ECO_SCOPE) $(ECO_SIBLINGS) $(ECO_TWINS))

$(ECO)/edits.txt: $(ECO)/edits.sum
	@python3 scripts/eco_diff.py --released $(TOP)/synth.v --patched $(ECO)/synth.v --layout $(ECO_START).v \
	  $(foreach lib,$(ECO_DIFF_LIBS),--lib $(lib)) $(ECO_SCOPE) $(ECO_SIBLINGS) $(ECO_TWINS) -o $@.tmp \
	  | tee $(ECO)/edits.log
	@mv $@.tmp $@

# ============================================================================
# ECO: layout stages
# ============================================================================
# The edits on the released routed database, then the timing ECO and the
# final database with the top's own scripts.
ECO_FLOW := $(TOP_FLOW) flow/smj_top_eco.cfg.tcl flow/eco_hold_cells.tcl

$(ECO)/logic.sum: $(ECO)/edits.txt $(ECO_START).odb $(LANE_VIEWS) $(MEMORY_LIST) FORCE
	$(call fingerprint,flow/eco_logic.tcl $(ECO_FLOW) $(ECO)/edits.txt $(ECO_START).odb $(ECO_START).spef $(TOP)/scan_chains.txt)

$(ECO)/logic.odb: $(ECO)/logic.sum
	@export $(ECO_ENV) STAGE=logic PREVIOUS=none START_DB=$(ECO_START).odb START_SPEF=$(ECO_START).spef \
	   START_CHAINS=$(TOP)/scan_chains.txt ECO_EDITS=$(ECO)/edits.txt; \
	 $(call layout_line,flow/eco_logic.tcl,$(ECO)/logs/logic.log)
	@grep -h '^eco_logic:' $(ECO)/logs/logic.log

# $(call eco_stage,STAGE,SCRIPT,PREVIOUS[,SOURCED])
define eco_stage
$(ECO)/$(1).sum: $(3) $(LANE_VIEWS) $(MEMORY_LIST) FORCE
	$$(call fingerprint,$(2) $(ECO_FLOW) $(3) $(4))

$(ECO)/$(1).odb: $(ECO)/$(1).sum
	@export $(ECO_ENV) STAGE=$(1) PREVIOUS=$(basename $(notdir $(3))); \
	 $$(call layout_line,$(2),$(ECO)/logs/$(1).log)
	@grep -h '^timing:\|^eco:\|^repair:' $(ECO)/logs/$(1).log || true
endef

$(eval $(call eco_stage,eco,flow/eco.tcl,$(ECO)/logic.odb,tools/repair_options.tcl))
$(eval $(call eco_stage,eco_hold,flow/eco.tcl,$(ECO)/eco.odb,tools/repair_options.tcl))
$(eval $(call eco_stage,eco_rc,flow/eco_rc.tcl,$(ECO)/eco_hold.odb,flow/eco.tcl flow/extract_rc.tcl tools/repair_options.tcl))
$(eval $(call eco_stage,final,flow/top_final.tcl,$(ECO)/eco_rc.odb,$(TOP_TIMING) flow/final.tcl))

.PHONY: eco-edits eco-logic eco-timing eco-final
eco-edits: $(ECO)/edits.txt

eco-logic: $(ECO)/logic.odb

eco-timing: $(ECO)/eco_rc.odb
	@sed -n '2,9p' $(ECO)/reports/eco.rpt $(ECO)/reports/eco_hold.rpt $(ECO)/reports/eco_rc.rpt


# ============================================================================
# ECO: GDS and picture
# ============================================================================
$(ECO)/gds.sum: $(ECO)/final.odb $(LANE)/final.gds FORCE
	$(call fingerprint,flow/lane_gds.py $(ECO)/final.def $(LANE)/final.gds $(MEMORY_LIST),$(TOP_CELLS))

$(ECO)/final.gds: $(ECO)/gds.sum
	@echo "stream: $@"
	@klayout -zz -r flow/lane_gds.py -rd routed=$(ECO)/final.def -rd out=$(ECO)/final.tmp.gds \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_CELLS)" \
	  -rd empty='fake(ram|regfile)_.*' > $(ECO)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO)/logs/gds.log; exit 1; }
	@grep '^stream:' $(ECO)/logs/gds.log
	@mv $(ECO)/final.tmp.gds $@

$(ECO)/picture.sum: $(ECO)/final.odb FORCE
	$(call fingerprint,flow/top_image.tcl flow/smj_top.cfg.tcl $(ECO)/final.def $(MEMORY_LIST))

$(ECO)/final.png: $(ECO)/picture.sum
	@echo "picture: $@"
	@export $(ECO_VIEW_ENV) PICTURE=$@ DEF=$(ECO)/final.def QT_QPA_PLATFORM=offscreen; \
	 openroad -exit -no_splash flow/top_image.tcl > $(ECO)/logs/final_picture.log 2>&1 \
	 || { tail -20 $(ECO)/logs/final_picture.log; exit 1; }

# Cells that the ECO added and removed, drawn from the two DEFs
ECO_PICTURE_LEFS = $(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(VIEWS)/smj_lane.lef $(shell awk '{ print $$2 }' $(MEMORY_LIST) 2>/dev/null)

$(ECO)/changes.png: $(ECO)/final.odb scripts/eco_picture.py
	@python3 scripts/eco_picture.py --start $(ECO_START).def --final $(ECO)/final.def \
	  $(foreach lef,$(ECO_PICTURE_LEFS),--lef $(lef)) -o $(ECO)/changes.svg
	@convert $(ECO)/changes.svg $@

eco-final: $(ECO)/final.odb $(ECO)/final.gds $(ECO)/final.png $(ECO)/changes.png
	@cat $(ECO)/reports/final_clocks.rpt

# ============================================================================
# ECO: frozen table
# ============================================================================
# The configuration's [frozen] table lists the cells that the ECO's own
# reports removed, resized or moved. It is committed, and the run fails
# when the ECO as built lists other cells.
$(ECO)/frozen.toml: $(ECO)/final.odb scripts/eco_frozen.py
	@python3 scripts/eco_frozen.py --logic $(ECO)/reports/logic.rpt \
	  --timing $(ECO)/reports/eco.rpt --timing $(ECO)/reports/eco_hold.rpt --timing $(ECO)/reports/eco_rc.rpt \
	  --edits $(ECO)/edits.txt --start $(ECO_START).def --final $(ECO)/final.def -o $@.tmp
	@mv $@.tmp $@

.PHONY: eco-frozen
eco-frozen: $(ECO)/frozen.toml
	@cmp -s $< signoff/smj_top_eco.frozen.toml \
	  || { echo "eco: signoff/smj_top_eco.frozen.toml is not the table of the ECO as built ($<)"; exit 1; }
	@echo "eco: signoff/smj_top_eco.frozen.toml is the table of the ECO as built"

# ============================================================================
# ECO: views of the top
# ============================================================================
# Abstract, pin order and timing views of the ECO's top, one corner a
# session, as for the released top. The views and hand-off name the
# level smj_top.
ECO_VIEW_ENV = LEVEL=smj_top BUILD_DIR=$(ECO) PLATFORM_DIR=$(PLATFORM_DIR) MEMORY_LIST=$(MEMORY_LIST) VIEWS=$(VIEWS)
ECO_HANDOFF       := $(ECO)/views
ECO_HANDOFF_VIEWS := $(ECO_HANDOFF)/smj_top.lef $(ECO_HANDOFF)/smj_top_pins.txt \
                     $(foreach corner,ss tt ff,$(ECO_HANDOFF)/smj_top_$(corner).lib) \
                     $(foreach mode,func shift,$(ECO_HANDOFF)/smj_top_$(mode).sdc)

$(ECO_HANDOFF)/views.sum: $(ECO)/final.odb $(LANE_VIEWS) $(MEMORY_LIST) FORCE
	$(call fingerprint,flow/top_views.tcl $(TOP_FLOW) $(ECO)/final.odb $(ECO)/final.spef)

$(ECO_HANDOFF_VIEWS) &: $(ECO_HANDOFF)/views.sum
	@( for job in ss:flow tt:flow ff:flow ss:func ss:shift; do \
	     corner=$${job%:*}; mode=$${job#*:}; \
	     export $(ECO_VIEW_ENV) HANDOFF_DIR=$(ECO_HANDOFF) CORNER=$$corner MODE=$$mode STAGE=views PREVIOUS=final; \
	     $(call layout_line,flow/top_views.tcl,$(ECO)/logs/views_$${corner}_$${mode}.log); \
	     grep -h '^views:' $(ECO)/logs/views_$${corner}_$${mode}.log; \
	   done ) || { rm -f $(ECO_HANDOFF_VIEWS); exit 1; }

.PHONY: eco-views
eco-views: $(ECO_HANDOFF_VIEWS)

# ============================================================================
# ECO: checks of the final layout
# ============================================================================
# Scan shift through every chain of the ECO's netlist, with each lane as
# the lane's stitched netlist, and the proof of the final netlist against
# the patched RTL.
.PHONY: eco-scan-shift eco-equiv eco-xcheck eco-bench eco-checks

eco-scan-shift:
	@$(SCAN_RUN) $(SCAN_SHIFT)/eco $(ECO)/final.v $(ECO)/scan_chains.txt \
	  $(LANE)/scan_stitch.v $(LANE)/scan_chains.txt

# The patched buffer reads entry[read_ptr] of five entries with a 3-bit
# pointer, so the reference holds an x where read_ptr is 5 to 7 (findings
# "x Index" and "x u_read.g_lane[*].u_lane.head"). read_ptr is 0 at reset
# and steps by read_next, which wraps 4 to 0, so it never gets there and
# that x may stand for any value. Taken as free, it left 256 data bits of
# the lanes' senders apart and the proof undecided (run r30).
eco-equiv: PROOF_UNREACHED_X = yes
eco-equiv: PROOF_BLOCK_LIBS = $(realpath $(VIEWS)/smj_lane_ss.lib)
eco-equiv: PROOF_CLOCKS = core_clk fab_clk reg_clk
eco-equiv: PROOF_RESETS = core_rst_n fab_rst_n reg_rst_n por_n
eco-equiv: | $(ECO)/final.v
	$(call block_reference,smj_top,$(ECO)/synth,smj_lane,$(ECO)/proof)
	$(call prove,smj_top,$(ECO)/proof,$(ECO)/final.v,$(ECO)/equiv)

eco-xcheck: $(ECO_LIST)
	@XCHECK_OUT=$(ECO)/xcheck XCHECK_BENCH=$(ECO_BENCH) tools/sim_xcheck.sh $(ECO_LIST)

# The sign-off bench on the patched RTL, as CI runs it on the released
eco-bench: $(ECO_LIST)
	signoff run signoff/smj_top_eco.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/smj_top_eco.bench

# The top's own targets on the ECO's folder and sign-off results
ECO_CHECK_VARS = ECO_CHECKS_RUN=1 TOP=$(ECO) TOP_PLACED=$(ECO)/final LANE_PLACED=$(LANE)/final \
                 TOP_SIGNOFF=$(BUILD)/signoff/smj_top_eco CHECKS=$(ECO)/checks FINAL_BENCH=$(ECO)/tb_final \
                 FINAL_BENCH_TB=$(ECO_BENCH)

eco-checks:
	@failed=""; \
	 for check in eco-frozen eco-scan-shift eco-equiv eco-xcheck; do \
	   $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	 done; \
	 for check in top-lane-drop drop-total flat-timing flat-coupling coupling-share check-top-floorplan \
	              check-slvt bench-final; do \
	   $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed="$$failed $$check"; \
	 done; \
	 if [ -n "$$failed" ]; then echo "eco: failed:$$failed"; exit 1; fi; \
	 echo "eco: every own check ran on the ECO's layout without a failure"
