# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels, manifest and read-back
# ----------------------------------------------------------------------------

HANDOFF_FOLDER := $(BUILD)/handoff

# ============================================================================
# Views
# ============================================================================
# File, stage that makes it and the script of that stage. The manifest
# lists exactly these, and the folder may hold nothing else.
handoff_made = $(1).v $(1)_logic.v $(1)_pins.txt $(1)_func.sdc $(1)_shift.sdc \
               $(foreach corner,ss tt ff,$(1)_func_$(corner).lib)

HANDOFF_TABLE := smj_lane.gds:smj_lane/gds:flow/lane_gds.py \
                 smj_lane.lef:smj_lane/views:flow/lane_views.tcl \
                 smj_lane_all_corners.spef:smj_lane/final:flow/final.tcl \
                 $(foreach name,$(call handoff_made,smj_lane),$(name):smj_lane/handoff:flow/handoff_views.tcl) \
                 smj_top.gds:smj_top/gds:flow/lane_gds.py \
                 smj_top.lef:smj_top/views:flow/top_views.tcl \
                 smj_top_all_corners.spef:smj_top/final:flow/top_final.tcl \
                 $(foreach name,$(call handoff_made,smj_top),$(name):smj_top/handoff:flow/handoff_views.tcl) \
                 memories.txt:kit/memories:scripts/memory_list.py \
                 memory_list.py:source:scripts/memory_list.py

HANDOFF_FILES    := $(foreach entry,$(HANDOFF_TABLE),$(HANDOFF_FOLDER)/$(firstword $(subst :, ,$(entry))))
HANDOFF_MANIFEST  = python3 scripts/handoff_manifest.py $(foreach entry,$(HANDOFF_TABLE),--view $(subst :, ,$(entry)))

# ============================================================================
# Copies of the flow's views
# ============================================================================
# The flow's own GDS, abstracts and parasitics are handed off as they are.
# Sign-off uses one set of RC rules for every ASAP7 corner, so one SPEF
# serves SS, TT and FF, and its name says so.
# $(call handoff_copy,NAME,SOURCE,PREREQUISITE)
define handoff_copy
$(HANDOFF_FOLDER)/$(1): $(3)
	@mkdir -p $$(@D)
	@cp $(2) $$@.tmp && mv $$@.tmp $$@
endef

$(eval $(call handoff_copy,smj_lane.gds,$(LANE)/final.gds,$(LANE)/final.gds))
$(eval $(call handoff_copy,smj_lane.lef,$(VIEWS)/smj_lane.lef,$(VIEWS)/smj_lane.lef))
$(eval $(call handoff_copy,smj_lane_all_corners.spef,$(LANE)/final.spef,$(LANE)/final.odb))
$(eval $(call handoff_copy,smj_top.gds,$(TOP)/final.gds,$(TOP)/final.gds))
$(eval $(call handoff_copy,smj_top.lef,$(TOP_HANDOFF)/smj_top.lef,$(TOP_HANDOFF)/smj_top.lef))
$(eval $(call handoff_copy,smj_top_all_corners.spef,$(TOP)/final.spef,$(TOP)/final.odb))
$(eval $(call handoff_copy,memories.txt,$(MEMORY_LIST),$(MEMORY_LIST)))
$(eval $(call handoff_copy,memory_list.py,scripts/memory_list.py,scripts/memory_list.py))

# ============================================================================
# Views written for the hand-off
# ============================================================================
# Netlists and pin order in one session, the constraints of each mode in
# one more each, and the timing view of each corner in func mode in a
# session of its own. No shift view is written, because every scan port
# has the same arcs in both modes (doc/integration.rst). A failed session
# removes every view of the level, so that none is left newer than the
# stamp.
HANDOFF_JOBS := netlist:func:ss sdc:func:ss sdc:shift:ss liberty:func:ss liberty:func:tt liberty:func:ff

# $(call handoff_level,LEVEL,BUILD_DIR,ENVIRONMENT,INPUTS)
define handoff_level
$(2)/handoff.sum: $(2)/final.odb $(4) FORCE
	$$(call fingerprint,flow/handoff_views.tcl $(2)/final.odb $(2)/final.spef $(4))

$(addprefix $(HANDOFF_FOLDER)/,$(call handoff_made,$(1))) &: $(2)/handoff.sum
	@( for job in $(HANDOFF_JOBS); do \
	     IFS=: read view mode corner <<< "$$$$job"; \
	     export $(3) HANDOFF_DIR=$(HANDOFF_FOLDER) VIEW=$$$$view MODE=$$$$mode CORNER=$$$$corner STAGE=handoff PREVIOUS=final; \
	     $$(call layout_line,flow/handoff_views.tcl,$(2)/logs/handoff_$$$${view}_$$$${mode}_$$$$corner.log); \
	     grep -h '^views:' $(2)/logs/handoff_$$$${view}_$$$${mode}_$$$$corner.log; \
	   done ) || { rm -f $(addprefix $(HANDOFF_FOLDER)/,$(call handoff_made,$(1))); exit 1; }
endef

# The top's timing views are built on the lane's of the same corner.
$(eval $(call handoff_level,smj_lane,$(LANE),$(LANE_ENV),$(LANE_FLOW)))
$(eval $(call handoff_level,smj_top,$(TOP),$(TOP_ENV),$(TOP_FLOW) \
  $(foreach corner,ss tt ff,$(HANDOFF_FOLDER)/smj_lane_func_$(corner).lib)))

# ============================================================================
# Read-back
# ============================================================================
# Every view is read once more in fresh sessions: the timer takes the
# Liberty, the logic netlist, the SPEF and each mode's SDC, the layout
# session the abstracts, the physical netlist, the pin order and the
# memory list, and the GDS is read on its own. It builds nothing, so it
# judges the folder as it stands.
HANDOFF_CHECKED   ?= $(HANDOFF_FOLDER)
READBACK          ?= $(BUILD)/handoff_readback
READBACK_REPORT   ?= $(HANDOFF_CHECKED)/readback.rpt
READBACK_SESSIONS ?= smj_lane:timing:func smj_lane:timing:shift smj_lane:layout \
                     smj_top:timing:func smj_top:timing:shift smj_top:layout
READBACK_STREAMS  ?= smj_lane smj_top
READBACK_OUTLINE_smj_lane = $(LANE_OUTLINE)
READBACK_OUTLINE_smj_top  = $(TOP_OUTLINE)
READBACK_BLOCKS_smj_top  := smj_lane:4
READBACK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(VIEWS) HANDOFF_DIR=$(HANDOFF_CHECKED) \
               OUTLINE_smj_lane="$(READBACK_OUTLINE_smj_lane)" OUTLINE_smj_top="$(READBACK_OUTLINE_smj_top)"

# $(call readback_row,LEVEL,SESSION,VIEW,CHECK,RESULT,DETAIL): one line of the report
readback_row = printf '%-10s %-8s %-28s %-11s %-4s %s\n' $(1) $(2) $(3) $(4) $(5) "$(6)"

.PHONY: handoff handoff-readback handoff-selftest

handoff-readback:
	@rm -rf $(READBACK) && mkdir -p $(READBACK)
	@failed=0; \
	 for job in $(READBACK_SESSIONS); do \
	   IFS=: read level session mode <<< "$$job"; \
	   part=$(READBACK)/$${level}_$${session}$${mode:+_$$mode}; \
	   echo "readback: $$level $$session$${mode:+ $$mode}"; \
	   export $(READBACK_ENV) LEVEL=$$level SESSION=$$session MODE=$$mode REPORT=$$part.rpt; \
	   $(LAYOUT) flow/handoff_readback.tcl > $$part.log 2>&1 || failed=1; \
	   [ -s $$part.rpt ] || $(call readback_row,$$level,$$session,-,-,FAIL,session ended without a report$(comma) see $$part.log) > $$part.rpt; \
	 done; \
	 $(foreach level,$(READBACK_STREAMS), \
	   echo "readback: $(level) stream"; \
	   klayout -zz -r flow/handoff_gds.py -rd level=$(level) -rd gds=$(HANDOFF_CHECKED)/$(level).gds \
	     -rd outline="$(READBACK_OUTLINE_$(level))" -rd blocks="$(READBACK_BLOCKS_$(level))" \
	     -rd empty='fake(ram|regfile)_.*' -rd report=$(READBACK)/$(level)_stream.rpt \
	     > $(READBACK)/$(level)_stream.log 2>&1 || failed=1; \
	   [ -s $(READBACK)/$(level)_stream.rpt ] || $(call readback_row,$(level),stream,$(level).gds,layout,FAIL,read \
	     ended without a report$(comma) see $(READBACK)/$(level)_stream.log) > $(READBACK)/$(level)_stream.rpt;) \
	 netlists="$(wildcard $(HANDOFF_CHECKED)/*.v)"; \
	 if withdrawn=$$(python3 scripts/check_withdrawn.py $$netlists 2>&1); then result=PASS; else result=FAIL; failed=1; fi; \
	 $(call readback_row,both,netlist,'*.v',withdrawn,$$result,$$(echo "$$withdrawn" | tail -1)) > $(READBACK)/netlists.rpt; \
	 { echo "# readback.rpt  Read-back of the hand-off views in $(HANDOFF_CHECKED)"; \
	   echo "# Generated by make handoff-readback (flow/handoff_readback.tcl, flow/handoff_gds.py)"; \
	   printf '# %-8s %-8s %-28s %-11s %s\n' level session view check result; \
	   cat $(READBACK)/*.rpt; } > $(READBACK_REPORT).tmp; \
	 passed=$$(grep -c ' PASS ' $(READBACK_REPORT).tmp || true); \
	 faults=$$(grep -c ' FAIL ' $(READBACK_REPORT).tmp || true); \
	 echo "# $$passed passed, $$faults failed" >> $(READBACK_REPORT).tmp; \
	 mv $(READBACK_REPORT).tmp $(READBACK_REPORT); \
	 grep ' FAIL ' $(READBACK_REPORT) || true; \
	 echo "readback: $$passed passed, $$faults failed, in $(READBACK_REPORT)"; \
	 [ $$failed -eq 0 ] && [ $$faults -eq 0 ] && [ $$passed -gt 0 ]

# ============================================================================
# Hand-off
# ============================================================================
# Runs after make signoff, and from a clean checkout builds what it needs.
handoff: $(HANDOFF_FILES)
	@$(HANDOFF_MANIFEST) --folder $(HANDOFF_FOLDER) -o $(HANDOFF_FOLDER)/MANIFEST.txt
	@$(MAKE) --no-print-directory handoff-readback
	@$(MAKE) --no-print-directory handoff-selftest

# ============================================================================
# Self-test of the read-back
# ============================================================================
# Each case is the hand-off folder with one view replaced by a bad input
# from tests/cases, and must fail on that view with the expected fault.
HANDOFF_CASES := $(BUILD)/handoff_selftest

# $(call handoff_case,CASE,VIEW,SESSION,EXPECTED)
define handoff_case
	@rm -rf $(HANDOFF_CASES)/$(1) && mkdir -p $(HANDOFF_CASES)/$(1)/views
	@ln -s $(abspath $(HANDOFF_FILES)) $(HANDOFF_CASES)/$(1)/views/
	@ln -sfn $(abspath tests/cases/handoff_$(1).$(subst .,,$(suffix $(2)))) $(HANDOFF_CASES)/$(1)/views/$(2)
	@$(MAKE) --no-print-directory handoff-readback HANDOFF_CHECKED=$(HANDOFF_CASES)/$(1)/views \
	  READBACK=$(HANDOFF_CASES)/$(1)/readback READBACK_REPORT=$(HANDOFF_CASES)/$(1)/readback.rpt \
	  READBACK_SESSIONS=$(3) READBACK_STREAMS= > $(HANDOFF_CASES)/$(1)/run.log 2>&1 \
	  && { echo "selftest: handoff_$(1) passed the read-back"; exit 1; } || true
	@grep -Eq '$(4)' $(HANDOFF_CASES)/$(1)/readback.rpt \
	  || { echo "selftest: handoff_$(1) failed without '$(4)'"; tail -5 $(HANDOFF_CASES)/$(1)/run.log; exit 1; }
	@echo "selftest: handoff_$(1) fails as it should: $$(grep -Em1 '$(4)' $(HANDOFF_CASES)/$(1)/readback.rpt | tr -s ' ')"
endef

handoff-selftest: $(HANDOFF_FILES)
	$(call handoff_case,truncated,smj_lane_func_tt.lib,smj_lane:timing:func,smj_lane_func_tt.lib +liberty +FAIL)
	$(call handoff_case,missing_port,smj_lane_func.sdc,smj_lane:timing:func,smj_lane_func.sdc +constraints +FAIL .*in_ready.* not found)
	@rm -rf $(HANDOFF_CASES)/empty && mkdir -p $(HANDOFF_CASES)/empty
	@ln -s $(abspath $(HANDOFF_FILES)) $(HANDOFF_CASES)/empty/
	@ln -sfn $(abspath tests/cases/handoff_empty.lef) $(HANDOFF_CASES)/empty/smj_lane.lef
	@$(HANDOFF_MANIFEST) --folder $(HANDOFF_CASES)/empty -o $(HANDOFF_CASES)/empty/MANIFEST.txt \
	  > $(HANDOFF_CASES)/empty.log 2>&1 && { echo "selftest: handoff_empty passed the manifest"; exit 1; } || true
	@grep -q '^manifest: smj_lane.lef is empty' $(HANDOFF_CASES)/empty.log && [ ! -f $(HANDOFF_CASES)/empty/MANIFEST.txt ] \
	  || { echo "selftest: handoff_empty failed otherwise"; tail -5 $(HANDOFF_CASES)/empty.log; exit 1; }
	@echo "selftest: handoff_empty fails as it should: $$(grep -m1 'is empty' $(HANDOFF_CASES)/empty.log)"
