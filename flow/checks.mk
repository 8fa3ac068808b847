# ----------------------------------------------------------------------------
# checks.mk  Floorplan, scan and SLVT checks of the placed levels
# ----------------------------------------------------------------------------
# The checks read what the flow has already written and build nothing, so a
# missing or stale DEF is reported by them, never rebuilt.

CHECKS       := $(BUILD)/checks
CHECK_CASES  := tests/cases/checks
LANE_PLACED  ?= $(LANE)/detail_place
TOP_PLACED   ?= $(TOP)/detail_place
CHECK_KIT     = --platform $(PLATFORM_DIR) --memories $(MEMORY_LIST)

.PHONY: check-lane-floorplan check-top-floorplan check-slvt check-selftest-targets

# ============================================================================
# Frozen outlines
# ============================================================================
# Die width and height in um, fixed at RTL freeze
LANE_OUTLINE := 150.012 81.000
TOP_OUTLINE  := 320.166 250.560

# ============================================================================
# Checks
# ============================================================================
# The lane's abstract is written only once the lane is routed, which CI
# does not do. Its size is compared where it is built, and the report
# says when it is not.
check-lane-floorplan:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_floorplan.py lane --settings flow/smj_lane.cfg.tcl \
	  --placed $(LANE_PLACED).def --start $(LANE)/floorplan.def --outline $(LANE_OUTLINE) \
	  $(if $(wildcard $(VIEWS)/smj_lane.lef),--views $(VIEWS)) $(CHECK_KIT) --pending signoff/pending \
	  | tee $(CHECKS)/lane_floorplan.log

check-top-floorplan:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_floorplan.py top --settings flow/smj_top.cfg.tcl \
	  --placed $(TOP_PLACED).def --views $(VIEWS) --lane-placed $(LANE_PLACED).def --outline $(TOP_OUTLINE) \
	  $(CHECK_KIT) --pending signoff/pending \
	  | tee $(CHECKS)/top_floorplan.log

# The engine's share needs the top, which CI does not place. Without it
# only the lane is judged, and the run says so.
check-slvt:
	@mkdir -p $(CHECKS)
	@if [ -f $(TOP_PLACED).def ]; then top="--top $(TOP_PLACED).def"; \
	 else top=""; echo "slvt: $(TOP_PLACED).def is not built, the engine's share is not measured"; fi; \
	 python3 scripts/check_slvt.py $(CHECK_KIT) --lane $(LANE_PLACED).def $$top | tee $(CHECKS)/slvt.log

# ============================================================================
# Self-test on hand-made cases
# ============================================================================
# The reduced cases carry two chains, so the chain count is given. A later
# --outline on a case's line replaces the one given here.
CASE_LANE_BARE = python3 scripts/check_floorplan.py lane --platform $(PLATFORM_DIR) \
                   --settings $(CHECK_CASES)/lane.cfg.tcl --start $(CHECK_CASES)/lane_start.def \
                   --lef $(CHECK_CASES)/memory.lef --chains 2
CASE_LANE  = $(CASE_LANE_BARE) --outline 12.960 4.320 --views $(CHECK_CASES)/lane_views --placed
CASE_TOP   = python3 scripts/check_floorplan.py top --platform $(PLATFORM_DIR) \
               --settings $(CHECK_CASES)/top.cfg.tcl --views $(CHECK_CASES) \
               --lef $(CHECK_CASES)/memory.lef --chains 2 --lane-placed $(CHECK_CASES)/lane_clean.def \
               --outline 12.960 9.720 --placed
CASE_SLVT  = python3 scripts/check_slvt.py --platform $(PLATFORM_DIR) \
               --lef $(CHECK_CASES)/memory.lef --lef $(CHECK_CASES)/smj_lane.lef --lane
CASE_COUPLING = python3 scripts/coupling_share.py --group passthru=pw_,pe_,u_passthru. \
                  --group result=pair_,u_arb. --floor 0.5 --net net10
COUPLING_CASES := tests/cases/coupling

# $(call case_passes,NAME,COMMAND)
define case_passes
	@$(2) > $(CHECKS)/selftest/$(1).log 2>&1 \
	  || { echo "selftest: $(1) fails but carries no fault"; grep -E 'FAIL|OPEN' $(CHECKS)/selftest/$(1).log; exit 1; }
	@echo "selftest: $(1) passes as it should"
endef

# $(call case_fails,NAME,EXPECTED,COMMAND)
define case_fails
	@$(3) > $(CHECKS)/selftest/$(1).log 2>&1 \
	  && { echo "selftest: $(1) passed the check"; exit 1; } || true
	@grep -Eq '$(2)' $(CHECKS)/selftest/$(1).log \
	  || { echo "selftest: $(1) failed without '$(2)'"; tail -5 $(CHECKS)/selftest/$(1).log; exit 1; }
	@echo "selftest: $(1) fails as it should: $$(grep -Em1 '$(2)' $(CHECKS)/selftest/$(1).log | tr -s ' ')"
endef

check-selftest: check-selftest-targets

check-selftest-targets:
	@rm -rf $(CHECKS)/selftest && mkdir -p $(CHECKS)/selftest
	$(call case_passes,lane_clean,$(CASE_LANE) $(CHECK_CASES)/lane_clean.def)
	$(call case_passes,top_clean,$(CASE_TOP) $(CHECK_CASES)/top_clean.def)
	$(call case_passes,slvt_clean,$(CASE_SLVT) $(CHECK_CASES)/lane_clean.def --top $(CHECK_CASES)/top_clean.def)

	$(call case_fails,lane_utilization_low,^lane +utilization +FAIL +41.4%,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_clean.def --start $(CHECK_CASES)/lane_utilization_low.def)
	$(call case_fails,lane_halo_rows,reaches into the keep-out of u_store,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_halo_rows.def)
	$(call case_fails,lane_cell_in_halo,u_chain_buf1 .*lies in the keep-out of u_store.u_bank0,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_cell_in_halo.def)
	$(call case_fails,lane_cell_in_blockage,u_in.valid_q .*lies in the hard blockage,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_cell_in_blockage.def)
	$(call case_fails,lane_pin_north,rst_n lies on north,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_pin_north.def)
	$(call case_fails,lane_ingest_pin_east,in_valid at x 8.000 um,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_ingest_pin_east.def)
	$(call case_fails,lane_macro_orientation,u_store.u_bank0.u_mem is R0.*set MY,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_macro_orientation.def)
	$(call case_fails,lane_flop_without_scan,u_ctrl.clear_q \(DFFHQNx1_ASAP7_75t_R\),\
	  $(CASE_LANE) $(CHECK_CASES)/lane_flop_without_scan.def)
	$(call case_fails,lane_scan_ports,^lane +scan ports +FAIL +1 scan_in,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_scan_ports.def)
	$(call case_fails,lane_unstitched,^lane +chains +OPEN +not stitched yet,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_unstitched.def)
	$(call case_fails,lane_chain_broken,chain 0 passes through u_chain_buf0,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_chain_broken.def)
	$(call case_fails,lane_chain_two_domains,chain 0 runs on core_clk reg_clk,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_chain_two_domains.def)
	$(call case_fails,lane_chain_ends_on_synchronizer,chain 0 ends on u_ctrl.u_sync.stage1,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_chain_ends_on_synchronizer.def)
	$(call case_fails,lane_chain_too_long,chain 0 holds 2 flops,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_clean.def --chain-flops 1)
	$(call case_fails,lane_supply_pin_m5,supply pin VDD on M5,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_supply_pin_m5.def)
	$(call case_fails,lane_signal_layers,cfg\(signal_layers\) is M2-M7,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_clean.def --settings $(CHECK_CASES)/lane_signal_layers.cfg.tcl)
	$(call case_fails,lane_outline,die 12.960 x 4.320 um in .*frozen 12.960 x 5.320 um,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_clean.def --outline 12.960 5.320)
	$(call case_fails,lane_outline_abstract,abstract smj_lane 4.320 x 2.160 um. frozen 12.960 x 4.320 um,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_clean.def --views $(CHECK_CASES))
	$(call case_fails,lane_outline_not_given,^lane +outline +FAIL +not checked. no frozen outline,\
	  $(CASE_LANE_BARE) --placed $(CHECK_CASES)/lane_clean.def)
	$(call case_fails,lane_truncated,^lane +input +FAIL .*cannot be parsed,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_truncated.def)
	$(call case_fails,lane_missing,^lane +input +FAIL .*lane_missing.def is missing,\
	  $(CASE_LANE) $(CHECK_CASES)/lane_missing.def)

	$(call case_fails,top_lane_orientation,u_lane1 is R0.*not MY,\
	  $(CASE_TOP) $(CHECK_CASES)/top_lane_orientation.def)
	$(call case_fails,top_channel_wide,north channel 13.080 um,\
	  $(CASE_TOP) $(CHECK_CASES)/top_channel_wide.def)
	$(call case_fails,top_pin_side,pw_valid lies on north,\
	  $(CASE_TOP) $(CHECK_CASES)/top_pin_side.def)
	$(call case_fails,top_memory_halo_rows,reaches into the keep-out of u_sched.u_bitmap0,\
	  $(CASE_TOP) $(CHECK_CASES)/top_memory_halo_rows.def)
	$(call case_fails,top_cell_in_lane_halo,u_passthru.scan_buf .*lies in the keep-out of u_lane2,\
	  $(CASE_TOP) $(CHECK_CASES)/top_cell_in_lane_halo.def)
	$(call case_fails,top_power_layers,VDD has no straps on M8,\
	  $(CASE_TOP) $(CHECK_CASES)/top_power_layers.def)
	$(call case_fails,top_unstitched_lane,chain 0 enters u_lane1/scan_out\[1\].*no stitched chain,\
	  $(CASE_TOP) $(CHECK_CASES)/top_clean.def --lane-placed $(CHECK_CASES)/lane_unstitched.def)
	$(call case_fails,top_outline,die 12.960 x 9.720 um in .*frozen 12.960 x 10.720 um,\
	  $(CASE_TOP) $(CHECK_CASES)/top_clean.def --outline 12.960 10.720)
	$(call case_fails,top_outline_aspect,aspect 1.111 lies outside 1.25 to 1.35,\
	  $(CASE_TOP) $(CHECK_CASES)/top_outline_aspect.def --outline 10.800 9.720)
	$(call case_fails,top_missing,^top +input +FAIL .*top_missing.def is missing,\
	  $(CASE_TOP) $(CHECK_CASES)/top_missing.def)

	$(call case_fails,slvt_over,^lane +slvt +FAIL +33.3%,\
	  $(CASE_SLVT) $(CHECK_CASES)/slvt_over.def)
	$(call case_fails,slvt_missing,^input +slvt +FAIL .*slvt_missing.def is missing,\
	  $(CASE_SLVT) $(CHECK_CASES)/slvt_missing.def)

	$(call case_passes,coupling_clean,$(CASE_COUPLING) $(COUPLING_CASES)/clean.spef)
	@grep -Eq '^net10 +passthru +6.00 +1.20 +4.80 +80.0 +4.80  u_arb.data_q \(result\)$$' $(CHECKS)/selftest/coupling_clean.log \
	  || { echo "selftest: coupling_clean does not split net10 into 1.20 fF to ground and 4.80 fF coupled"; exit 1; }
	$(call case_fails,coupling_truncated,ends inside net net10,\
	  $(CASE_COUPLING) $(COUPLING_CASES)/truncated.spef)
	$(call case_fails,coupling_no_cap,net pw_data\[0\] has no \*CAP section,\
	  $(CASE_COUPLING) $(COUPLING_CASES)/no_cap.spef)
	$(call case_fails,coupling_unparsed,unparsed line 70 .*\*R_NET,\
	  $(CASE_COUPLING) $(COUPLING_CASES)/unparsed.spef)
	$(call case_fails,coupling_missing,missing.spef is missing,\
	  $(CASE_COUPLING) $(COUPLING_CASES)/missing.spef)
