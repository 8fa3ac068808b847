# ----------------------------------------------------------------------------
# Makefile  Implementation flow of the lane and the top
# ----------------------------------------------------------------------------
# Each stage reruns only when the content of its inputs changes: a stage's
# .sum file holds the checksums of its inputs and is rewritten only when
# they differ, so dates alone never start a run.

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build
KIT          := $(BUILD)/kit
MEMORY_LIST  := $(KIT)/memories.txt
PROJECT_MACROS := fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64

include tools/tools.mk
include tools/proof.mk


# ============================================================================
# Content stamps
# ============================================================================
# $(call fingerprint,INPUTS,WORDS): checksums of the files and the words,
# written to the target only when they change. A missing input fails.
define fingerprint
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(MEMORY_LIST): FORCE
	@python3 scripts/memory_list.py $(foreach m,$(PROJECT_MACROS),--need $(m)) -o $@

# ============================================================================
# Lane: synthesis
# ============================================================================
LANE          := $(BUILD)/smj_lane
LANE_RTL_LIST ?= rtl/smj_lane.f
LANE_RTL       = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(LANE_RTL_LIST) 2>/dev/null)
GROUP_DEPTH   ?= 8
LANE_PARAMS    = GROUP_DEPTH=$(GROUP_DEPTH)
LANE_SDC      := constraints/smj_lane.sdc

$(LANE)/synth.sum: $(MEMORY_LIST) FORCE
	$(call fingerprint,tools/synth.tcl tools/tools.mk $(LANE_SDC) $(LANE_RTL_LIST) $(LANE_RTL) $(MEMORY_LIST),$(LANE_PARAMS) $(TOOL_VT))

$(LANE)/synth.v: $(LANE)/synth.sum
	$(call synthesize,smj_lane,$(LANE_RTL_LIST),$(LANE_SDC),$(LANE_PARAMS),rst_n,$(LANE)/synth)
	@python3 scripts/check_withdrawn.py $(LANE)/synth/synth.v
	@cp $(LANE)/synth/synth.v $@

# ============================================================================
# Lane: layout stages
# ============================================================================
# Each stage script reads the checkpoint of the one before and writes its
# own as STAGE.odb and STAGE.def.
LANE_FLOW := flow/load.tcl flow/smj_lane.cfg.tcl $(LANE_SDC) $(MEMORY_LIST)
LANE_ENV   = LEVEL=smj_lane BUILD_DIR=$(LANE) PLATFORM_DIR=$(PLATFORM_DIR) MEMORY_LIST=$(MEMORY_LIST)

# $(call lane_stage,STAGE,PREVIOUS)
define lane_stage
$(LANE)/$(1).sum: $(2) FORCE
	$$(call fingerprint,flow/$(1).tcl $(LANE_FLOW) $(2))

$(LANE)/$(1).odb: $(LANE)/$(1).sum
	@export $(LANE_ENV) STAGE=$(1) PREVIOUS=$(basename $(notdir $(2))); \
	 $$(call layout_line,flow/$(1).tcl,$(LANE)/logs/$(1).log)
endef

$(eval $(call lane_stage,floorplan,$(LANE)/synth.v))
$(eval $(call lane_stage,macros,$(LANE)/floorplan.odb))
$(eval $(call lane_stage,pins,$(LANE)/macros.odb))
$(eval $(call lane_stage,pdn,$(LANE)/pins.odb))
$(eval $(call lane_stage,scan_swap,$(LANE)/pdn.odb))
$(eval $(call lane_stage,place,$(LANE)/scan_swap.odb))
$(eval $(call lane_stage,scan_stitch,$(LANE)/place.odb))
$(eval $(call lane_stage,detail_place,$(LANE)/scan_stitch.odb))

# ============================================================================
# Lane: checks
# ============================================================================
LANE_CHECKED := $(LANE)/detail_place

$(LANE)/checks.sum: $(LANE_CHECKED).odb FORCE
	$(call fingerprint,flow/checks.tcl scripts/check_withdrawn.py $(LANE_FLOW) $(LANE_CHECKED).odb)

$(LANE)/checks.ok: $(LANE)/checks.sum
	@export $(LANE_ENV) STAGE=checks PREVIOUS=$(notdir $(LANE_CHECKED)); \
	 $(call layout_line,flow/checks.tcl,$(LANE)/logs/checks.log)
	@python3 scripts/check_withdrawn.py $(LANE)/synth.v $(LANE_CHECKED).v
	@touch $@

$(LANE)/equiv.sum: $(LANE_CHECKED).odb $(LANE)/synth.v FORCE
	$(call fingerprint,tools/tools.mk tools/drop_ports.py $(LANE)/synth.v $(LANE)/synth/ref.v $(LANE_CHECKED).v)

$(LANE)/equiv.ok: $(LANE)/equiv.sum
	$(call prove,smj_lane,$(LANE)/synth,$(LANE_CHECKED).v,$(LANE)/equiv)
	@touch $@

# ============================================================================
# Lane: targets
# ============================================================================
.PHONY: lane-synth lane-floorplan lane-place lane-checks lane-equiv lane-early ci-lane

lane-synth: $(LANE)/synth.v

lane-floorplan: $(LANE)/scan_swap.odb

lane-place: $(LANE)/detail_place.odb
	@grep -h '^worst slack' $(LANE)/reports/detail_place_timing.rpt

lane-checks: $(LANE)/checks.ok

lane-equiv: $(LANE)/equiv.ok

lane-early: $(LANE)/detail_place.odb
	signoff run signoff/smj_lane.toml --early $(LANE)/detail_place.def --out $(BUILD)/signoff/smj_lane.early

# Through global placement, with the checks of constraints, macros and
# supply pins, and the withdrawn memory shape.
ci-lane: lane-checks

# ============================================================================
# Check self-test
# ============================================================================
# Each own check is run once on a bad input from tests/cases and must fail.
SELFTEST_FEEDS = --config signoff/smj_top.common.toml --limits signoff/smj_top.limits.toml \
                 --lane-report tests/cases/ir_total/lane_pass.json --out $(LANE)/selftest_feeds

.PHONY: check-selftest
check-selftest: $(LANE)/place.odb
	@python3 scripts/memory_list.py --platform tests/cases -o $(LANE)/selftest_memories.txt 2> /dev/null \
	  && { echo "selftest: memory list built from no kit"; exit 1; } || echo "selftest: memory list without a kit fails as it should"
	@python3 scripts/memory_list.py --need fakeram7_256x256 -o $(LANE)/selftest_memories.txt 2> /dev/null \
	  && { echo "selftest: withdrawn shape in the memory list"; exit 1; } || echo "selftest: memory list asked for the withdrawn shape fails as it should"
	@python3 scripts/check_withdrawn.py tests/cases/withdrawn_shape.v > /dev/null \
	  && { echo "selftest: withdrawn shape not found"; exit 1; } || echo "selftest: withdrawn shape fails as it should"
	@python3 scripts/drc_windows.py --total 6 good=tests/cases/drc_windows_good 2>&1 \
	  | grep -qx 'drc_windows: never drawn (column,row): 0,1 1,1 2,0 2,1' \
	  && echo "selftest: DRC windows of a good draw are named as drawn" \
	  || { echo "selftest: DRC windows of a good draw misnamed"; exit 1; }
	@for case in bad:1 twice:4 blank:4; do \
	   python3 scripts/drc_windows.py --total $${case#*:} $${case%:*}=tests/cases/drc_windows_$${case%:*} > /dev/null 2>&1 \
	     && { echo "selftest: DRC windows of the case $${case%:*} named"; exit 1; }; \
	   echo "selftest: DRC windows of the case $${case%:*} fail as they should"; \
	 done
	@python3 scripts/module_cells.py tests/cases/module_cells_bad.v --lib tests/cases/module_cells.lib > /dev/null 2>&1 \
	  && { echo "selftest: cells counted in a bad netlist"; exit 1; } || echo "selftest: cell count of a bad netlist fails as it should"
	@python3 scripts/check_ir_total.py --top tests/cases/ir_total/top_pass --connections tests/cases/ir_total/connections_pass.rpt \
	   --lane tests/cases/ir_total/lane_pass.json > /dev/null \
	  || { echo "selftest: drops within their shares fail the total"; exit 1; }
	@for case in top_high:connections_pass:lane_pass top_pass:connections_pass:lane_high_over \
	             top_no_blocks:connections_pass:lane_pass top_unparsed:connections_pass:lane_pass \
	             top_pass:connections_pass:lane_unparsed top_pass:connections_pass:lane_one_rail \
	             top_pass:connections_high:lane_pass top_pass:connections_unparsed:lane_pass \
	             top_pass:connections_one_rail:lane_pass top_pass:connections_no_points:lane_pass \
	             top_pass:connections_missing:lane_pass; do \
	   IFS=: read top connections lane <<< "$$case"; \
	   python3 scripts/check_ir_total.py --top tests/cases/ir_total/$$top \
	     --connections tests/cases/ir_total/$$connections.rpt --lane tests/cases/ir_total/$$lane.json > /dev/null 2>&1 \
	     && { echo "selftest: drop total passed $$case"; exit 1; }; \
	   echo "selftest: drop total of $$case fails as it should"; \
	 done
	@python3 scripts/lane_feeds.py $(SELFTEST_FEEDS) --powers tests/cases/ir_total/top_powers.tsv \
	   --lane-ir tests/cases/ir_total/lane_ir_pass > /dev/null \
	  || { echo "selftest: lane feeds of a good current map fail"; exit 1; }
	@for case in top_powers:lane_ir_no_via top_powers:lane_ir_unparsed top_powers:lane_ir_missing \
	             top_powers_no_lane:lane_ir_pass; do \
	   python3 scripts/lane_feeds.py $(SELFTEST_FEEDS) --powers tests/cases/ir_total/$${case%%:*}.tsv \
	     --lane-ir tests/cases/ir_total/$${case#*:} > /dev/null 2>&1 \
	     && { echo "selftest: lane feeds written from $$case"; exit 1; }; \
	   echo "selftest: lane feeds of $$case fail as they should"; \
	 done
	@for item in unconstrained:missing unmatched:not.found macro_overlap:overlap macro_off_grid:off.the.macro.grid \
	            macro_outside:outside.the.core supply_open:not.on.a.POWER.net; do \
	   case=$${item%%:*}; expected=$${item#*:}; log=$(LANE)/logs/selftest_$$case.log; \
	   export $(LANE_ENV) STAGE=checks PREVIOUS=place CHECK_CASE=tests/cases/checks_$$case.tcl; \
	   if $(LAYOUT) flow/checks.tcl > $$log 2>&1; then \
	     echo "selftest: $$case passed the checks"; exit 1; \
	   elif ! grep -q "^check: .*$$expected" $$log; then \
	     echo "selftest: $$case failed without the expected fault"; tail -5 $$log; exit 1; \
	   fi; \
	   echo "selftest: $$case fails as it should: $$(grep -m1 "^check: .*$$expected" $$log)"; \
	 done

# ============================================================================
# Tests
# ============================================================================
# The command that CI runs. Each step stops the run on its first failure,
# and the last line counts the steps that passed.
TEST_STEPS := test-model test-xcheck test-bench-top test-bench-lane ci-lane lane-equiv scan-shift-lane \
              check-lane-floorplan check-slvt check-selftest lane-early ci-top

.PHONY: test $(filter test-%,$(TEST_STEPS))
test:
	@passed=0; for step in $(TEST_STEPS); do \
	   echo "==== $$step"; \
	   $(MAKE) --no-print-directory $$step || { echo "$$passed passed, 1 failed"; exit 1; }; \
	   passed=$$((passed + 1)); \
	 done; echo "$$passed passed, 0 failed"

test-model:
	python3 -m pytest model -q

# The sign-off command's bench check runs design.json's runs only, so the
# runs that stand in its extra benches are judged here as well.
test-xcheck:
	tools/sim_xcheck.sh rtl/smj_top.f pairloop resets por abort_por abort_wrap

# Coverage and mutants run at the top, whose bench and draw cover the
# lanes' modules too. Mutants take the longest, so they get more cores
# than the layout runs.
MUTANT_JOBS ?= 12

test-bench-top:
	signoff run signoff/smj_top.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/smj_top.bench

test-bench-lane:
	signoff run signoff/smj_lane.toml --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff/smj_lane.bench

# ============================================================================
# Help
# ============================================================================
.PHONY: help
help:
	@echo "lane-synth lane-floorplan lane-place lane-checks lane-equiv lane-early ci-lane check-selftest"
	@echo "handoff handoff-readback handoff-selftest"
	@echo "variables: THREADS=$(THREADS) GROUP_DEPTH=$(GROUP_DEPTH) LANE_RTL_LIST=$(LANE_RTL_LIST)"

include flow/smj_top.mk
include flow/checks.mk
include flow/scan.mk
include flow/lane_backend.mk
include flow/flat.mk
include flow/handoff.mk

# ============================================================================
# Testbench on both final netlists
# ============================================================================
# The pair loop run on the top's final netlist with every lane as the lane's
# own final netlist. The sign-off command simulates each level's netlist
# with the other level as RTL, so only this run has both. The flip-flops
# start at random values, so that a flop without a reset at the end of a
# chain would show as an unknown scan output.
FINAL_BENCH    := $(BUILD)/tb/final
FINAL_BENCH_TB ?= tb

.PHONY: bench-final
bench-final: | $(TOP_NETLIST) $(LANE_NETLIST)
	@mkdir -p $(FINAL_BENCH)
	@{ echo $(TOP_NETLIST); echo $(LANE_NETLIST); \
	   PLATFORM_DIR=$(PLATFORM_DIR) tools/cell_models.sh $(FINAL_BENCH); } > $(FINAL_BENCH)/design.f
	@XCHECK_OUT=$(FINAL_BENCH) XCHECK_BENCH=$(FINAL_BENCH_TB) XCHECK_FLOPS=random tools/sim_xcheck.sh $(FINAL_BENCH)/design.f pairloop
	@grep -h '^FIGURE' $(FINAL_BENCH)/pairloop.log

# ============================================================================
# Sign-off of every level
# ============================================================================
# From a clean checkout: both levels to GDS, the sign-off command on each,
# and the project's own scripts on the final layouts.
.PHONY: signoff
signoff: lane-final top-final top-views
	@failed=""; \
	 signoff run signoff/smj_lane.toml -j $(THREADS) --record --out $(BUILD)/signoff/smj_lane \
	   || failed="$$failed smj_lane"; \
	 signoff run signoff/smj_top.toml -j $(THREADS) --record --out $(BUILD)/signoff/smj_top \
	   || failed="$$failed smj_top"; \
	 for check in top-lane-drop drop-total scan-shift-lane scan-shift-top flat-timing flat-coupling coupling-share \
	              check-lane-floorplan check-top-floorplan check-slvt test-xcheck bench-final; do \
	   $(MAKE) --no-print-directory $$check LANE_PLACED=$(LANE)/final TOP_PLACED=$(TOP)/final \
	     || failed="$$failed $$check"; \
	 done; \
	 if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	 echo "signoff: every level and every own check ran without a failure"

.PHONY: drop-total
drop-total:
	python3 scripts/check_ir_total.py --top $(TOP_SIGNOFF)/ir \
	  --connections $(LANE_DROP_REPORT) --lane $(BUILD)/signoff/smj_lane/report.json

# ============================================================================
# Further draws of the sign-off DRC
# ============================================================================
# The sign-off DRC checks a drawn share of each die's 10 um windows. These
# targets run the DRC alone on the final layout of one level with further
# seeds, one folder a seed, and list the windows that were drawn at least
# once over the run's own draw and the seeds (scripts/drc_windows.py).
DRC_LEVEL ?= smj_lane
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
DRC_JOBS  ?= 3
DRC_TOTAL_smj_lane := 144
DRC_TOTAL_smj_top  := 858

.PHONY: drc-seeds drc-windows
drc-seeds:
	@for seed in $(DRC_SEEDS); do \
	   signoff run signoff/$(DRC_LEVEL).toml --only drc --seed $$seed -j $(DRC_JOBS) \
	     --out $(BUILD)/signoff/$(DRC_LEVEL).drc$$seed || exit 1; \
	 done

drc-windows:
	python3 scripts/drc_windows.py --total $(DRC_TOTAL_$(DRC_LEVEL)) base=$(BUILD)/signoff/$(DRC_LEVEL)/drc \
	  $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(BUILD)/signoff/$(DRC_LEVEL).drc$(seed)/drc)

# ============================================================================
# Pictures for the run records
# ============================================================================
# Small copies of the flow's layout pictures, committed in runs/.
.PHONY: runs-pictures
runs-pictures:
	convert $(LANE)/final.png -resize 640x -colors 128 runs/smj_lane_layout.png
	convert $(firstword $(wildcard $(TOP)/final.png) $(TOP)/smj_top_placed.png) -resize 800x -colors 128 runs/smj_top_layout.png
