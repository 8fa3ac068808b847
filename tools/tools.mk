# ----------------------------------------------------------------------------
# tools.mk  Command lines of the synthesis, layout and proof tools
# ----------------------------------------------------------------------------
# Included by the Makefile. Every other file names these steps only as
# synthesis, layout, simulation and proof.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL    := laypnr
PROOF_TOOL     := eqcheck
SIMULATOR      := poppy

# Standard cells of synthesis and proof: SS, in the threshold flavours used.
TOOL_VT    ?= L R
TOOL_LIBS   = $(foreach vt,$(TOOL_VT),$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz \
                INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
                SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,\
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
MEMORY_LIBS = $(shell awk '{ print $$3 }' $(MEMORY_LIST) 2>/dev/null)

# ============================================================================
# Synthesis
# ============================================================================
# $(call synthesize,TOP,FILELIST,SDC,PARAMETERS,RESETS,OUTDIR)
# The sources are copied first, so that the netlist and the reference of
# the proof come from the same text while the RTL moves on.
define synthesize
	@rm -rf $(6)/rtl && mkdir -p $(6)/rtl
	@sed -e 's@//.*@@' -e 's@#.*@@' $(2) | xargs -r cp --parents -t $(6)/rtl
	@sed -e 's@//.*@@' -e 's@#.*@@' $(2) | awk 'NF { print "$(6)/rtl/" $$1 }' > $(6)/rtl.f
	@echo "synthesis: $(1) into $(6)"
	@SYNTH_TOP=$(1) SYNTH_FILELIST=$(6)/rtl.f SYNTH_SDC=$(3) SYNTH_PARAMS="$(4)" SYNTH_RESETS="$(5)" \
	  SYNTH_OUT=$(6) SYNTH_VT="$(TOOL_VT)" SYNTH_KEEP="$(KEEP_HIERARCHY_$(1))" MEMORY_LIST=$(MEMORY_LIST) PLATFORM_DIR=$(PLATFORM_DIR) \
	  THREADS=$(THREADS) $(SYNTHESIS_TOOL) tools/synth.tcl > $(6)/synth.log 2>&1 \
	  || { tail -30 $(6)/synth.log; exit 1; }
	@$(SYNTHESIS_TOOL) ref --top $(1) -f $(6)/rtl.f $(foreach p,$(4),-G $(p)) \
	  $(foreach lib,$(TOOL_LIBS) $(MEMORY_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(6)/ref_findings.txt -o $(6)/ref.v > $(6)/ref.log 2>&1 \
	  || { tail -20 $(6)/ref.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(6)/synth_results.txt
	@grep -o 'the clock of .*' $(6)/synth.log || true
	@awk '/_ASAP7_75t_(L|R|SL) /{ n++; if ($$1 ~ /_SL$$/) s++ } \
	      END { printf "cells %d, SLVT %d (%.1f%%)\n", n, s, 100 * s / (n ? n : 1); if (s > 0.28 * n) exit 1 }' \
	  $(6)/synth.v || { echo "synthesis: SLVT over 28% of the cells"; exit 1; }
endef

# ============================================================================
# Layout
# ============================================================================
# $(LAYOUT) SCRIPT runs one stage script in a fresh session.
# $(call layout_line,SCRIPT,LOG) is the same as a shell command with a log.
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

layout_line = mkdir -p $(dir $(2)) && echo "layout: $(1)" && \
  { $(LAYOUT) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }; }

# ============================================================================
# Equivalence
# ============================================================================
# $(call prove,TOP,SYNTHDIR,NETLIST,DIR)
# Two proofs: the RTL against the synthesized netlist, guided by the
# stages of synthesis, then that netlist against the layout's. Scan
# outputs are tied low in the RTL and stitched in layout, so both sides
# lose them, and scan_en is held low. The proof tool refuses paths
# through links and inputs in its working folder: it runs in the real
# folder with its inputs one level below.
define prove
	@rm -rf $(4) && mkdir -p $(4)/in
	@cp $(2)/ref.v $(2)/ref.v.boxes $(4)/in/
	@cp -r $(2)/stages $(4)/in/hints
	@python3 tools/drop_ports.py scan_out < $(2)/synth.v > $(4)/in/synth.v
	@python3 tools/drop_ports.py scan_out < $(3) > $(4)/in/layout.v
	@$(call proof_job,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/synth.v'$(comma) 'in/ref.v.boxes'],$(1),true) \
	  > $(4)/rtl.yaml && echo "hints: ['in/hints']" >> $(4)/rtl.yaml
	@$(call proof_job,'in/synth.v','in/layout.v',$(1),false) > $(4)/layout.yaml
	@cd $$(realpath $(4)) && for job in rtl layout; do \
	   $(PROOF_TOOL) --config $$job.yaml > $$job.log 2>&1 \
	     || { tail -5 $$job.log; echo "proof: $$job step of $(3) not proved"; exit 1; }; \
	   echo "proof: $$job step: $$(grep -o 'Verdict: [A-Z]*' $$job.log)"; \
	 done
endef

# $(call proof_job,GOLDEN,CANDIDATE,TOP,COARSE): the job file on stdout.
proof_job = { echo "input_paths:"; \
  echo "  - $(1)"; \
  echo "  - $(2)"; \
  echo "verilog_design1_top: '$(3)'"; \
  echo "verilog_design2_top: '$(3)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(TOOL_LIBS) $(MEMORY_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: $(4)"; \
  echo "clock: ['core_clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(THREADS)"; }

comma := ,
space := $(subst ,, )
