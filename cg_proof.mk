# ==============================================================
# cg_proof.mk   Clock gating proved against release 1.1
# ==============================================================
# Each module that the clock gating patch changes is proved equal to
# its release 1.1 version, with scan held off and every register
# clock gate taken as the load enable of its registers. The SRAM
# clock pins are checked to be gated by their own chip enable and are
# then left out of the comparison; the macro property that makes this
# sound is proved on the macro models (macro_ce_proof). The top holds
# only wiring, which is compared token for token. Both blocks carry
# the register acknowledge patch under their clock gating, so the
# golden is release 1.1 with that patch.

CG_UNITS = sram_128x64 sram_256x34 sram_256x64 airtime_score chan_store gram_engine group_seq reg_if ginv_solver

CG_CLOCK_reg_if        = clk_core clk_reg
CG_RESETS_reg_if       = rst_core_n rst_reg_n rst_reg_pin_n rst_core_pin_n
CG_HELD_sram_128x64    = test_en
CG_HELD_sram_256x34    = test_en
CG_HELD_sram_256x64    = test_en
CG_RESETS_sram_128x64  =
CG_RESETS_sram_256x34  =
CG_RESETS_sram_256x64  =
cg_clock  = $(if $(filter undefined,$(origin CG_CLOCK_$(1))),clk,$(CG_CLOCK_$(1)))
cg_resets = $(if $(filter undefined,$(origin CG_RESETS_$(1))),rst_n,$(CG_RESETS_$(1)))
cg_held   = $(if $(filter undefined,$(origin CG_HELD_$(1))),scan_en,$(CG_HELD_$(1)))
cg_run    = CG_CLOCK="$(call cg_clock,$(1))" CG_RESETS="$(call cg_resets,$(1))" CG_HELD="$(call cg_held,$(1))" \
            $(CG_EQUIV_CMD) $(1) $(2) $(3) $(4)
cg_top    = python3 scripts/cg_top_wiring.py $(1) $(2) scan_en test_en

A0_CG_DIR   = $(A0_DIR)/cg_proof
LP_CG_DIR   = $(LP_DIR)/cg_proof
CG_BAD_DIR  = $(A0_DIR)/cg_proof_bad
CG_BAD_UNIT = airtime_score

.PHONY: a0_cg_proof a0_cg_proof_bad lp_reduced_cg_proof cg_units cg_unit

a0_cg_proof: $(ACK_DESIGN) $(A0_DESIGN)
	@$(MAKE) --no-print-directory cg_units CG_GOLDEN=$(ACK_DESIGN) CG_CANDIDATE=$(A0_DESIGN) CG_DIR=$(A0_CG_DIR) \
	  CG_GOLDEN_TOP=$(ACK_SRC_DIR)/rtl/$(DESIGN_TOP).sv CG_CANDIDATE_TOP=$(A0_SRC_DIR)/rtl/$(DESIGN_TOP).sv

lp_reduced_cg_proof: $(ACK_DESIGN) $(LP_DESIGN)
	@$(MAKE) --no-print-directory cg_units CG_GOLDEN=$(ACK_DESIGN) CG_CANDIDATE=$(LP_DESIGN) CG_DIR=$(LP_CG_DIR) \
	  CG_GOLDEN_TOP=$(ACK_SRC_DIR)/rtl/$(DESIGN_TOP).sv CG_CANDIDATE_TOP=$(LP_SRC_DIR)/rtl/$(DESIGN_TOP).sv

# Each unit's proofs, one line each, then the top's wiring. A unit
# fails unless its golden, gating and candidate proofs all end
# equivalent, and one without an answer fails as well.
cg_units:
	@mkdir -p $(CG_DIR)
	@status=0; : > $(CG_DIR)/summary.new; \
	for unit in $(CG_UNITS); do \
	  start=$$(date +%s); result=0; \
	  $(MAKE) --no-print-directory cg_unit CG_UNIT=$$unit CG_WORK=$(CG_DIR)/$$unit > $(CG_DIR)/$$unit.log 2>&1 || result=$$?; \
	  { grep -E "^$$unit (golden|gating|candidate|resets): " $(CG_DIR)/$$unit.log || true; } | cut -c1-150 >> $(CG_DIR)/summary.new; \
	  printf '%s: %s in %s s\n' $$unit \
	    "$$(case $$result in 0) echo proved;; 1) echo differs;; 2) echo undecided;; *) echo 'did not run';; esac)" \
	    $$(( $$(date +%s) - start )) >> $(CG_DIR)/summary.new; \
	  tail -1 $(CG_DIR)/summary.new; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	$(call cg_top,$(CG_GOLDEN_TOP),$(CG_CANDIDATE_TOP)) | tee -a $(CG_DIR)/summary.new || status=1; \
	mv $(CG_DIR)/summary.new $(CG_DIR)/summary.txt; exit $$status

cg_unit:
	@$(call cg_run,$(CG_UNIT),$(CG_GOLDEN),$(CG_CANDIDATE),$(CG_WORK))

# The airtime products' gate without the second pipeline step, and a
# top with one chip enable swapped, must each fail
a0_cg_proof_bad: $(ACK_DESIGN) $(A0_DESIGN)
	@rm -rf $(CG_BAD_DIR) && mkdir -p $(CG_BAD_DIR)
	cp -r $(A0_SRC_DIR)/rtl $(CG_BAD_DIR)/rtl
	sed -i 's/^  assign product_enable = m_valid | step1 | !rst_n;$$/  assign product_enable = m_valid | !rst_n;/' \
	  $(CG_BAD_DIR)/rtl/airtime_score.sv
	sed -i 's/^    \.ce      (table_ce),$$/    .ce      (queue_ce),/' $(CG_BAD_DIR)/rtl/$(DESIGN_TOP).sv
	@for file in airtime_score.sv $(DESIGN_TOP).sv; do \
	  if cmp -s $(A0_SRC_DIR)/rtl/$$file $(CG_BAD_DIR)/rtl/$$file; then \
	    echo "a0_cg_proof_bad: no edit in $$file"; exit 1; fi; done
	sed 's|"$(A0_SRC_DIR)/rtl/|"$(CG_BAD_DIR)/rtl/|' $(A0_DESIGN) > $(CG_BAD_DIR)/design.json
	@status=0; $(call cg_run,$(CG_BAD_UNIT),$(ACK_DESIGN),$(CG_BAD_DIR)/design.json,$(CG_BAD_DIR)/$(CG_BAD_UNIT)) \
	  > $(CG_BAD_DIR)/run.txt 2>&1 || status=$$?; grep -E "^$(CG_BAD_UNIT) |^cg_equiv" $(CG_BAD_DIR)/run.txt | cut -c1-150; \
	if [ $$status -eq 0 ]; then echo "a0_cg_proof_bad: the dropped load condition was proved equal"; exit 1; \
	elif [ $$status -ne 1 ]; then echo "a0_cg_proof_bad: no difference found (exit $$status)"; exit 1; \
	elif ! grep -q "^$(CG_BAD_UNIT) gating: exit 1," $(CG_BAD_DIR)/run.txt; then \
	  echo "a0_cg_proof_bad: failed, but not in the gating proof"; exit 1; fi
	@if $(call cg_top,$(ACK_SRC_DIR)/rtl/$(DESIGN_TOP).sv,$(CG_BAD_DIR)/rtl/$(DESIGN_TOP).sv); then \
	  echo "a0_cg_proof_bad: the swapped chip enable passed the top comparison"; exit 1; fi
	@echo "a0_cg_proof_bad: both failed as they must"
