# ----------------------------------------------------------------------------
# proof.mk  Equivalence of a level that holds hardened blocks
# ----------------------------------------------------------------------------
# Included after tools.mk, which synthesis fingerprints, so that the
# released databases keep their fingerprints. A level that holds hardened
# blocks proves its netlists with each block as a black box: the reference
# is written again with the blocks boxed, each block is compared at its
# pins by its timing view (PROOF_BLOCK_LIBS), and every clock of the level
# is listed (PROOF_CLOCKS), with its resets held low for the first
# cycles (PROOF_RESETS, PROOF_RESET_CYCLES). With more than one clock the proof leaves out
# its control rule, so glitches and crossings are not checked by it.
#
# An x of the reference is free by default: the netlist has to agree
# whatever it holds. A level sets PROOF_UNREACHED_X only where the
# reference's findings name an x that the design never reaches from its
# reset, and says why; an x may then stand for any value (golden_x:
# dont_care). block_reference prints the findings' x lines into the log.

PROOF_BLOCK_LIBS ?=
PROOF_CLOCKS     ?= core_clk
PROOF_RESETS     ?=
PROOF_RESET_CYCLES ?= 8
PROOF_UNREACHED_X ?=

# The job file of tools.mk, with the blocks' views and the clocks added.
proof_job = { echo "input_paths:"; \
  echo "  - $(1)"; \
  echo "  - $(2)"; \
  echo "verilog_design1_top: '$(3)'"; \
  echo "verilog_design2_top: '$(3)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(TOOL_LIBS) $(MEMORY_LIBS) $(PROOF_BLOCK_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: $(if $(PROOF_UNREACHED_X),dont_care,free)"; \
  echo "coarse_cells: $(4)"; \
  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(PROOF_CLOCKS),'$(clock)'))]"; \
  $(if $(word 2,$(PROOF_CLOCKS)),echo "control_rule: off";) \
  $(if $(PROOF_RESETS),echo "reset: {$(subst :,: ,$(subst $(space),$(comma) ,$(foreach reset,$(PROOF_RESETS),$(reset):0)))}"; \
                       echo "reset_cycles: $(PROOF_RESET_CYCLES)"; \
                       echo "unset_registers: chosen_after_reset";) \
  echo "constants: {scan_en: 0}"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(THREADS)"; }

# $(call block_reference,TOP,SYNTHDIR,BLOCKS,OUTDIR)
# A copy of SYNTHDIR for the proof whose reference boxes BLOCKS. The boxes'
# ports are left out of ref.v.boxes, since the blocks' timing views define
# them for both sides.
define block_reference
	@rm -rf $(4) && mkdir -p $(4)
	@$(SYNTHESIS_TOOL) ref --top $(1) -f $(2)/rtl.f $(foreach block,$(3),--blackbox $(block)) \
	  $(foreach lib,$(TOOL_LIBS) $(MEMORY_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(4)/ref_findings.txt -o $(4)/ref.v > $(4)/ref.log 2>&1 \
	  || { tail -20 $(4)/ref.log; exit 1; }
	@grep -q '^module' $(4)/ref.v.boxes || { echo "proof: no block of $(3) was boxed"; exit 1; }
	@{ grep '^x ' $(4)/ref_findings.txt || true; } | sed 's/^/proof: reference finding: /'
	@: > $(4)/ref.v.boxes
	@cp -r $(2)/stages $(4)/stages
	@cp $(2)/synth.v $(4)/synth.v
endef
