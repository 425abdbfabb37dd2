# ==============================================================
# verify.mk   Bench, equivalence, scan and reset checks, CI
# ==============================================================

include tools/verify.mk

SIM_DIR    = $(BUILD)/sim
SCAN_DIR   = $(BUILD)/scan
EQUIV_DIR  = $(BUILD)/equiv
MACRO_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv tb/models/fakeram7_128x64.sv \
               tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: bench mutants bench_ci coverage equiv scan_shift scan_shift_bad scan_shift_stage_bad reset_sim reset_sim_bad reset_sim_pin_bad \
        chain_sync chain_sync_bad ci

# --------------------------------------------------------------
# RTL bench through the sign-off command
# --------------------------------------------------------------
# The base block's configuration names the 1.0 blocks' patched copy.
bench: $(BASE_DESIGN)
	$(SIGNOFF_CMD) --only lock,design,bench --out $(BUILD)/signoff_bench

mutants: $(BASE_DESIGN)
	$(SIGNOFF_CMD) --only lock,design,bench,mutants --out $(BUILD)/signoff_mutants

# Bench, coverage and mutants in one run, as CI has them since RTL freeze
bench_ci: $(BASE_DESIGN)
	$(SIGNOFF_CMD) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench_ci

coverage: $(BASE_DESIGN)
	$(SIGNOFF_CMD) --only lock,design,bench,coverage --out $(BUILD)/signoff_coverage

# --------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# --------------------------------------------------------------
equiv: $(PLACE_DEF) $(BASE_DESIGN)
	EQ_DESIGN=$(BASE_DESIGN) $(EQUIV_CMD) $(PLACE_DIR)/$(DESIGN_TOP).v $(SYNTH_DIR)/stages $(EQUIV_DIR)

# --------------------------------------------------------------
# Netlist simulations: scan shift and four-state reset
# --------------------------------------------------------------
SIM_NETLIST ?= $(PLACE_DIR)/$(DESIGN_TOP).v
SIM_CHAINS  ?= $(PLACE_DIR)/chains.txt

$(SIM_DIR)/cells.v: scripts/sim_cells.sh
	bash scripts/sim_cells.sh $(SIM_DIR)

$(SCAN_DIR)/scan_shift_tb.sv: $(SIM_CHAINS) scripts/scan_shift_tb.py
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift_tb.py $(SIM_CHAINS) $@

scan_shift: $(SCAN_DIR)/scan_shift_tb.sv $(SIM_DIR)/cells.v
	$(NETLIST_SIM) --top scan_shift_tb $< $(SIM_NETLIST) $(SIM_DIR)/cells.v $(MACRO_MODELS) \
	  > $(SCAN_DIR)/scan_shift.log 2>&1 || { tail -12 $(SCAN_DIR)/scan_shift.log; exit 1; }
	@grep -E "chain lengths|after reset:|scan exit:|SCAN PASS" $(SCAN_DIR)/scan_shift.log | sort -u

# A chain with one scan input tied low must fail the shift check.
scan_shift_bad: $(SCAN_DIR)/scan_shift_tb.sv $(SIM_DIR)/cells.v
	python3 scripts/break_chain.py $(SIM_CHAINS) $(SIM_NETLIST) $(SCAN_DIR)/broken.v 2 100
	@if $(NETLIST_SIM) --top scan_shift_tb $< $(SCAN_DIR)/broken.v $(SIM_DIR)/cells.v $(MACRO_MODELS) \
	    > $(SCAN_DIR)/scan_shift_bad.log 2>&1; then echo "scan_shift_bad: the broken chain passed"; exit 1; \
	  else grep "SCAN FAIL" $(SCAN_DIR)/scan_shift_bad.log; echo "scan_shift_bad: failed as it must"; fi

# A second synchronizer stage that stops sampling must fail the scan
# exit check, which sees the stage through the gated outputs.
scan_shift_stage_bad: $(SCAN_DIR)/scan_shift_tb.sv $(SIM_DIR)/cells.v
	python3 scripts/tie_pin.py $(SIM_NETLIST) $(SCAN_DIR)/stage_tied.v u_rst_core.stage2 D 0
	@if $(NETLIST_SIM) --top scan_shift_tb $< $(SCAN_DIR)/stage_tied.v $(SIM_DIR)/cells.v $(MACRO_MODELS) \
	    > $(SCAN_DIR)/scan_shift_stage_bad.log 2>&1; then echo "scan_shift_stage_bad: the stuck stage passed"; exit 1; \
	  else grep -m 1 "SCAN FAIL" $(SCAN_DIR)/scan_shift_stage_bad.log; echo "scan_shift_stage_bad: failed as it must"; fi

reset_sim: $(SIM_DIR)/cells.v
	mkdir -p $(SCAN_DIR)
	$(NETLIST_SIM) --top gate_reset_tb tb/gate_reset_tb.sv $(SIM_NETLIST) $(SIM_DIR)/cells.v $(MACRO_MODELS) \
	  > $(SCAN_DIR)/reset_sim.log 2>&1 || { tail -12 $(SCAN_DIR)/reset_sim.log; exit 1; }
	@grep "RESET PASS" $(SCAN_DIR)/reset_sim.log

# A netlist whose reg_ack floats must fail the reset check.
reset_sim_bad: $(SIM_DIR)/cells.v
	mkdir -p $(SCAN_DIR)
	python3 scripts/cut_output.py $(SIM_NETLIST) $(SCAN_DIR)/cut.v reg_ack
	@if $(NETLIST_SIM) --top gate_reset_tb tb/gate_reset_tb.sv $(SCAN_DIR)/cut.v $(SIM_DIR)/cells.v $(MACRO_MODELS) \
	    > $(SCAN_DIR)/reset_sim_bad.log 2>&1; then echo "reset_sim_bad: the floating output passed"; exit 1; \
	  else grep "RESET FAIL" $(SCAN_DIR)/reset_sim_bad.log; echo "reset_sim_bad: failed as it must"; fi

# A ready output gated by the raw reset pin must fail the edge checks.
reset_sim_pin_bad: $(SIM_DIR)/cells.v
	mkdir -p $(SCAN_DIR)
	python3 scripts/gate_with_pin.py $(SIM_NETLIST) $(SCAN_DIR)/pin_gated.v sch_cand_ready rst_core_n
	@if $(NETLIST_SIM) --top gate_reset_tb tb/gate_reset_tb.sv $(SCAN_DIR)/pin_gated.v $(SIM_DIR)/cells.v $(MACRO_MODELS) \
	    > $(SCAN_DIR)/reset_sim_pin_bad.log 2>&1; then echo "reset_sim_pin_bad: the pin-gated output passed"; exit 1; \
	  else grep -m 2 "changed away" $(SCAN_DIR)/reset_sim_pin_bad.log; grep "RESET FAIL" $(SCAN_DIR)/reset_sim_pin_bad.log; \
	  echo "reset_sim_pin_bad: failed as it must"; fi

# --------------------------------------------------------------
# Reset synchronizer stages out of the scan chains
# --------------------------------------------------------------
CHAIN_DIR = $(BUILD)/chain

# SIM_SYNC names the synchronizers besides the reset synchronizers
# (the 1.0 blocks' by default).
SIM_SYNC ?= $(BASE_SYNC)

chain_sync:
	python3 scripts/chain_sync_check.py $(SIM_CHAINS) $(SIM_NETLIST) $(SIM_SYNC)

# Each case must fail: a chain list naming a stage, scanned and missing
# stages in a small netlist, and a second load on a first stage.
chain_sync_bad:
	mkdir -p $(CHAIN_DIR)
	python3 scripts/add_load.py $(SIM_NETLIST) $(CHAIN_DIR)/loaded.v u_rst_tx.stage1
	@status=0; \
	for run in "tests/cases/sync_chain_bad.txt $(SIM_NETLIST)|is in chain" \
	           "tests/cases/sync_chain_bad.txt tests/cases/sync_netlist_bad.v|is a scan flip-flop" \
	           "tests/cases/sync_chain_bad.txt tests/cases/sync_netlist_bad.v|expected two stages" \
	           "$(SIM_CHAINS) $(CHAIN_DIR)/loaded.v|expected one"; do \
	  inputs=$${run%%|*}; message=$${run#*|}; \
	  if python3 scripts/chain_sync_check.py $$inputs > $(CHAIN_DIR)/bad.log 2>&1; then \
	    echo "chain_sync_bad: $$inputs passed"; status=1; \
	  elif grep -q "$$message" $(CHAIN_DIR)/bad.log; then grep -m 1 "$$message" $(CHAIN_DIR)/bad.log; \
	  else echo "chain_sync_bad: $$inputs failed without \"$$message\""; status=1; fi; \
	done; \
	test $$status -eq 0 && echo "chain_sync_bad: every case failed as it must"

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------
# The tapeout block's RTL is the low-power block's with one patch more,
# so its bench, placement, floorplan check, equivalence and early
# sign-off stand in for the low-power block's same steps.
CI_STEPS = bench_ci place equiv early check check_bad check_constraints_bad \
           scan_shift scan_shift_bad scan_shift_stage_bad reset_sim reset_sim_bad reset_sim_pin_bad \
           chain_sync chain_sync_bad eco_bench_ci eco_bench_release eco_bench_patched ack_bench_patched eco_arming_release \
           fast_bench_ci fast_place fast_check fast_equiv fast_early fast_reduced_abstract fast_reduced_abstract_bad \
           lp_reduced_abstract lp_reduced_abstract_bad \
           a0_bench_ci a0_place a0_check a0_check_bad a0_equiv a0_early a0_abstract a0_abstract_bad \
           a0_noreset_table a0_noreset_table_bad a0_reset_margin a0_reset_margin_bad \
           reg_ack_bench reg_ack_bench_bad mutant_cases mutant_cases_bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Small layout picture of the final block for the README
# --------------------------------------------------------------
readme_image: $(FINAL_DEF)
	mkdir -p $(BUILD)/img doc/images
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(BUILD)/img/layout_small.png IMAGE_RESOLUTION=0.7 \
	  $(VIEW_CMD) flow/image.tcl > $(BUILD)/img/image.log 2>&1
	cp $(BUILD)/img/layout_small.png doc/images/layout_small.png

# --------------------------------------------------------------
# The same simulations on the final netlist
# --------------------------------------------------------------
FINAL_SIM = SIM_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v SIM_CHAINS=$(PLACE_DIR)/chains.txt

scan_shift_final reset_sim_final chain_sync_final: %_final: $(FINAL_DEF)
	$(MAKE) --no-print-directory $* $(FINAL_SIM)

scan_shift_final_bad: $(FINAL_DEF)
	$(MAKE) --no-print-directory scan_shift_bad $(FINAL_SIM)

reset_sim_final_bad: $(FINAL_DEF)
	$(MAKE) --no-print-directory reset_sim_bad $(FINAL_SIM)
