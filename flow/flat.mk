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

# ============================================================================
# Crosstalk bound
# ============================================================================
# Sessions as corner:check:factor. Coupling is counted twice for setup and
# not at all for hold. Every session runs, and the target fails at the end
# if any of them found negative slack or did not finish.
FLAT_COUPLING := ss:setup:2.0 ss:hold:0.0 ff:hold:0.0

.PHONY: flat-coupling
flat-coupling: | $(TOP_NETLIST) $(TOP_SPEF) $(LANE_NETLIST) $(LANE_SPEF)
	@failed=""; \
	 for session in $(FLAT_COUPLING); do \
	   IFS=: read corner check factor <<< "$$session"; \
	   name=flat_coupling_$${corner}_$$check; \
	   export $(FLAT_ENV) CORNER=$$corner FLAT_CHECKS=$$check COUPLING_FACTOR=$$factor \
	     REPORT=$(TOP)/reports/$$name.rpt; \
	   if ( $(call layout_line,flow/flat_timing.tcl,$(TOP)/logs/$$name.log) ); then \
	     grep -h '^flat:' $(TOP)/logs/$$name.log; \
	   else \
	     failed="$$failed $$name"; \
	   fi; \
	 done; \
	 if [ -n "$$failed" ]; then echo "flat: failed:$$failed"; exit 1; fi

# ============================================================================
# Coupling share of the final parasitics
# ============================================================================
# Groups as NAME=PREFIX,PREFIX of net names. A net that only buffers a
# group's named net is counted with it.
TOP_COUPLING_GROUPS  := passthru=pw_,pe_,u_passthru. ingest=tin_,u_dist. run_write=rw_,u_write. \
                        run_read=rr_,u_read. result=pair_,u_arb.
LANE_COUPLING_GROUPS := ingest=in_,u_in_fifo. run=run_,u_run_sender. old_run=old_,u_old_fifo. \
                        result=res_,u_res_sender.

.PHONY: coupling-share
coupling-share: | $(TOP_SPEF) $(LANE_SPEF)
	@mkdir -p $(TOP)/reports $(LANE)/reports
	python3 scripts/coupling_share.py $(TOP_SPEF) $(foreach group,$(TOP_COUPLING_GROUPS),--group $(group)) \
	  > $(TOP)/reports/coupling_share.rpt
	python3 scripts/coupling_share.py $(LANE_SPEF) $(foreach group,$(LANE_COUPLING_GROUPS),--group $(group)) \
	  > $(LANE)/reports/coupling_share.rpt
	@grep -h -B1 '^# [0-9]* nets' $(TOP)/reports/coupling_share.rpt $(LANE)/reports/coupling_share.rpt | grep -v '^--'
