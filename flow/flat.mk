# ----------------------------------------------------------------------------
# flat.mk  Flat timing of the top with its lanes
# ----------------------------------------------------------------------------
# The run reads both levels' final netlists and parasitics as they stand.
# They have no rule here, so a missing one stops make and nothing is built.

TOP_NETLIST  ?= $(TOP)/final.v
TOP_SPEF     ?= $(TOP)/final.spef
LANE_NETLIST ?= $(LANE)/final.v
LANE_SPEF    ?= $(LANE)/final.spef
FLAT_CORNERS := ss ff

FLAT_ENV = $(TOP_ENV) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
           LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF)

# ============================================================================
# Flat timing
# ============================================================================
# One session a corner, each with its own log and report
.PHONY: flat-timing
flat-timing: | $(TOP_NETLIST) $(TOP_SPEF) $(LANE_NETLIST) $(LANE_SPEF)
	@for corner in $(FLAT_CORNERS); do \
	   export $(FLAT_ENV) CORNER=$$corner REPORT=$(TOP)/reports/flat_$$corner.rpt; \
	   $(call layout_line,flow/flat_timing.tcl,$(TOP)/logs/flat_$$corner.log); \
	   grep -h '^flat:' $(TOP)/logs/flat_$$corner.log; \
	 done
