# ----------------------------------------------------------------------------
# scan.mk  Scan shift simulation of the stitched levels
# ----------------------------------------------------------------------------
# The runs read the netlists and chain orders written by the stitch stage
# and build nothing, so a missing or empty input fails the run.

SCAN_SHIFT := $(BUILD)/scan
SCAN_RUN    = PLATFORM_DIR=$(PLATFORM_DIR) tools/scan_shift.sh

.PHONY: scan-shift-lane scan-shift-top scan-shift-selftest

scan-shift-lane:
	@$(SCAN_RUN) $(SCAN_SHIFT)/lane $(LANE)/scan_stitch.v $(LANE)/scan_chains.txt

# Every lane instance runs as the lane's own stitched netlist.
scan-shift-top:
	@$(SCAN_RUN) $(SCAN_SHIFT)/top $(TOP)/scan_stitch.v $(TOP)/scan_chains.txt \
	  $(LANE)/scan_stitch.v $(LANE)/scan_chains.txt

# A copy of the lane netlist in which chain 3 starts from scan_in[4] must
# fail on chain 3 alone.
scan-shift-selftest:
	@mkdir -p $(SCAN_SHIFT)/selftest
	@sed 's/\.SI(scan_in\[3\])/.SI(scan_in[4])/' $(LANE)/scan_stitch.v > $(SCAN_SHIFT)/selftest/crossed.v
	@! cmp -s $(LANE)/scan_stitch.v $(SCAN_SHIFT)/selftest/crossed.v \
	  || { echo "selftest: no scan input of chain 3 found to cross"; exit 1; }
	@$(SCAN_RUN) $(SCAN_SHIFT)/selftest $(SCAN_SHIFT)/selftest/crossed.v $(LANE)/scan_chains.txt \
	  > $(SCAN_SHIFT)/selftest/run.txt 2>&1 \
	  && { echo "selftest: crossed chain passed the scan shift"; exit 1; } || true
	@grep -q "chain 3 .*FAIL" $(SCAN_SHIFT)/selftest/run.txt && [ $$(grep -c " FAIL$$" $(SCAN_SHIFT)/selftest/run.txt) -eq 1 ] \
	  || { echo "selftest: crossed chain failed otherwise"; cat $(SCAN_SHIFT)/selftest/run.txt; exit 1; }
	@echo "selftest: crossed chain fails as it should: $$(grep -m1 'chain 3 ' $(SCAN_SHIFT)/selftest/run.txt)"
