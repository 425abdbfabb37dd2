# ==============================================================
# reset_margin.mk   Reset-margin case of the tapeout block's bench
# ==============================================================

A0_MARGIN_DIR         = $(A0_DIR)/margin_bench
A0_MARGIN_PATCH       = eco/margin_bench.patch
A0_MARGIN_CELLS       = $(A0_MARGIN_DIR)/sim/cells.v
A0_MARGIN_BAD_DIR     = $(A0_MARGIN_DIR)/bad
A0_MARGIN_BAD_SOLVER  = $(A0_MARGIN_BAD_DIR)/solver/rtl/ginv_solver.sv
A0_MARGIN_BAD_SEQ     = $(A0_MARGIN_BAD_DIR)/sequencer/rtl/group_seq.sv
A0_SOLVER_MARGIN_MIN  = 8

.PHONY: a0_reset_margin a0_reset_margin_bad

# --------------------------------------------------------------
# Bench copy with the case
# --------------------------------------------------------------
# The sign-off's bench is copied, never patched in place. The patch
# may only add, so the copy must hold every line of the original.
$(A0_MARGIN_DIR)/inputs.sha256: $(A0_DESIGN) FORCE
	$(call stamp,$(shell find $(A0_BENCH_DIR)/tb -type f | sort) $(A0_MARGIN_PATCH))

$(A0_MARGIN_DIR)/tb/margin_probe.sv: $(A0_MARGIN_DIR)/inputs.sha256
	rm -rf $(A0_MARGIN_DIR)/tb
	cp -r $(A0_BENCH_DIR)/tb $(A0_MARGIN_DIR)/
	patch -d $(A0_MARGIN_DIR) -p1 --no-backup-if-mismatch -s < $(A0_MARGIN_PATCH)
	@test -f $@ || { echo "a0_reset_margin: the patch wrote no margin_probe.sv"; exit 1; }
	@if { diff -r $(A0_BENCH_DIR)/tb $(A0_MARGIN_DIR)/tb || true; } | grep -q '^<'; then \
	  echo "a0_reset_margin: the patch changes lines of the bench"; rm -f $@; exit 1; fi
	@touch $@

# Cell models of the case, apart from the shared ones that other runs read
$(A0_MARGIN_CELLS): scripts/sim_cells.sh
	bash scripts/sim_cells.sh $(@D)

# File list: a0_margin_list(RTL_DIR). The clock-gate model, the RTL
# and the bench copy in the design's order, and the probe last.
a0_margin_list = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
                   bench = [f.replace(sys.argv[2] + "/tb/", sys.argv[3] + "/tb/", 1) for f in d["bench"]["files"]]; \
                   rtl = [f.replace(sys.argv[4] + "/", sys.argv[5] + "/", 1) for f in d["files"]]; \
                   stale = [f for f in bench if not f.startswith(sys.argv[3] + "/")] + \
                           [f for f in rtl if not f.startswith(sys.argv[5] + "/")]; \
                   sys.exit("a0_reset_margin: not moved: " + " ".join(stale)) if stale else None; \
                   print("\n".join([sys.argv[3] + "/tb/models/ICGx1_ASAP7_75t_R.sv"] + rtl + bench + \
                   [sys.argv[3] + "/tb/margin_probe.sv"]))' \
                   $(A0_DESIGN) $(A0_BENCH_DIR) $(A0_MARGIN_DIR) $(A0_SRC_DIR)/rtl $(1)

# One run of the case: a0_margin_run(FILE_LIST,LOG), exit status in
# status and seconds in seconds
a0_margin_run = status=0; start=$$(date +%s); \
                $(NETLIST_SIM) -v $(A0_MARGIN_CELLS) -f $(1) --top opah_grp_tb --seed 1 +test=reset_margin \
                  +margin_probe +solver_margin_min=$(A0_SOLVER_MARGIN_MIN) > $(2) 2>&1 || status=$$?; \
                seconds=$$(( $$(date +%s) - start )); \
                { grep -E "^(ERROR|NOTE .*margin probe|SUMMARY|BENCH)" $(2) || true; } | head -8

A0_MARGIN_NOTE = margin probe: (start|mid-operation|stalled): first Gram entry at edge [0-9]+, phase groups reloaded \
                 by edge [0-9]+ \(phase [0-9] last\), solver margin -?[0-9]+; vector registers loaded -?[0-9]+ or more \
                 cycles before the first unforced reads, [0-9]+ forced reads of unloaded registers$$

# --------------------------------------------------------------
# The case on the tapeout RTL
# --------------------------------------------------------------
# Passes only on a clean exit, the pass line and one probe line per
# reset
a0_reset_margin: $(A0_MARGIN_DIR)/tb/margin_probe.sv $(A0_MARGIN_CELLS)
	@$(call a0_margin_list,$(A0_SRC_DIR)/rtl) > $(A0_MARGIN_DIR)/files.f
	@$(call a0_margin_run,$(A0_MARGIN_DIR)/files.f,$(A0_MARGIN_DIR)/reset_margin.log); \
	log=$(A0_MARGIN_DIR)/reset_margin.log; \
	if [ $$status -ne 0 ]; then echo "a0_reset_margin: the simulator exited $$status"; exit 1; \
	elif ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then \
	  echo "a0_reset_margin: no pass line"; exit 1; \
	fi; \
	for scenario in start mid-operation stalled; do \
	  if [ "$$(grep -E "^NOTE .*$(A0_MARGIN_NOTE)" $$log | grep -c ": $$scenario: ")" -ne 1 ]; then \
	    echo "a0_reset_margin: no single probe line for the $$scenario reset"; exit 1; fi; \
	done; \
	echo "a0_reset_margin: passed, solver margin at least $(A0_SOLVER_MARGIN_MIN), $$seconds s"

# --------------------------------------------------------------
# The case on two broken copies of the tapeout RTL
# --------------------------------------------------------------
# The solver phase leaves reset at 10 and runs through 10 to 15
# first, so the phase groups load six edges later than they should.
$(A0_MARGIN_BAD_SOLVER): $(A0_DESIGN)
	rm -rf $(A0_MARGIN_BAD_DIR)/solver
	@mkdir -p $(A0_MARGIN_BAD_DIR)/solver
	cp -r $(A0_SRC_DIR)/rtl $(A0_MARGIN_BAD_DIR)/solver/
	sed -i "/^ *if (!rst_n) begin$$/{n;s/^\( *\)phase <= 4'd0;$$/\1phase <= 4'd10;/}" $@
	@test "$$(diff $(A0_SRC_DIR)/rtl/ginv_solver.sv $@ | grep -c '^[<>]')" -eq 2 && \
	  grep -B1 "^ *phase <= 4'd10;$$" $@ | head -1 | grep -q "^ *if (!rst_n) begin$$" || \
	  { rm -rf $(A0_MARGIN_BAD_DIR)/solver; echo "a0_reset_margin_bad: the solver phase's reset value was not changed as planned"; exit 1; }

# A quiet start enters the run one phase early, before the read of
# user 3 in phase 8, so the first subband's entries of user 3 read a
# vector register that was never loaded.
$(A0_MARGIN_BAD_SEQ): $(A0_DESIGN)
	rm -rf $(A0_MARGIN_BAD_DIR)/sequencer
	@mkdir -p $(A0_MARGIN_BAD_DIR)/sequencer
	cp -r $(A0_SRC_DIR)/rtl $(A0_MARGIN_BAD_DIR)/sequencer/
	sed -i "/assign enter_run /s/pre_quick ? 4'd8 : 4'd9/pre_quick ? 4'd7 : 4'd9/" $@
	@test "$$(diff $(A0_SRC_DIR)/rtl/group_seq.sv $@ | grep -c '^[<>]')" -eq 2 && \
	  grep -q "assign enter_run .*(pre_quick ? 4'd7 : 4'd9));$$" $@ || \
	  { rm -rf $(A0_MARGIN_BAD_DIR)/sequencer; echo "a0_reset_margin_bad: the quiet start was not moved as planned"; exit 1; }

# Each copy passes only on a verdict whose first error is the
# probe's. The solver copy must fail at every reset on the margin and
# nowhere else, since its solver still computes the right results.
a0_reset_margin_bad: $(A0_MARGIN_DIR)/tb/margin_probe.sv $(A0_MARGIN_CELLS) $(A0_MARGIN_BAD_SOLVER) $(A0_MARGIN_BAD_SEQ)
	@$(call a0_margin_list,$(A0_MARGIN_BAD_DIR)/solver/rtl) > $(A0_MARGIN_BAD_DIR)/solver/files.f
	@$(call a0_margin_run,$(A0_MARGIN_BAD_DIR)/solver/files.f,$(A0_MARGIN_BAD_DIR)/solver/reset_margin.log); \
	log=$(A0_MARGIN_BAD_DIR)/solver/reset_margin.log; \
	margin_errors=$$(grep -cE "^ERROR [0-9.]+ ns: margin probe: (start|mid-operation|stalled): solver margin -?[0-9]+ below the minimum of $(A0_SOLVER_MARGIN_MIN)$$" $$log || true); \
	other_errors=$$({ grep "^ERROR" $$log || true; } | { grep -cvE "margin probe: (start|mid-operation|stalled): solver margin -?[0-9]+ below the minimum" || true; }); \
	if grep -qx "BENCH PASS" $$log; then echo "a0_reset_margin_bad: the solver copy passed"; exit 1; \
	elif [ $$status -gt 1 ] || ! grep -qx "BENCH FAIL" $$log; then \
	  echo "a0_reset_margin_bad: the solver copy's run did not reach its verdict (exit $$status)"; exit 1; \
	elif ! grep -m 1 "^ERROR" $$log | grep -q ": margin probe: start: solver margin .* below the minimum"; then \
	  echo "a0_reset_margin_bad: the solver copy failed, but not first at the margin"; exit 1; \
	elif [ $$margin_errors -ne 3 ] || [ $$other_errors -ne 0 ] || \
	    ! grep -qE "^SUMMARY reset_margin: .*, 3 errors$$" $$log; then \
	  echo "a0_reset_margin_bad: the solver copy gave $$margin_errors margin errors and $$other_errors others"; exit 1; \
	else echo "a0_reset_margin_bad: the solver copy failed on the margin alone, $$seconds s"; fi
	@$(call a0_margin_list,$(A0_MARGIN_BAD_DIR)/sequencer/rtl) > $(A0_MARGIN_BAD_DIR)/sequencer/files.f
	@$(call a0_margin_run,$(A0_MARGIN_BAD_DIR)/sequencer/files.f,$(A0_MARGIN_BAD_DIR)/sequencer/reset_margin.log); \
	log=$(A0_MARGIN_BAD_DIR)/sequencer/reset_margin.log; \
	if grep -qx "BENCH PASS" $$log; then echo "a0_reset_margin_bad: the sequencer copy passed"; exit 1; \
	elif [ $$status -gt 1 ] || ! grep -qx "BENCH FAIL" $$log; then \
	  echo "a0_reset_margin_bad: the sequencer copy's run did not reach its verdict (exit $$status)"; exit 1; \
	elif ! grep -m 1 "^ERROR" $$log | grep -qE ": margin probe: unforced read of vector register 3 at edge [0-9]+ \(entry [0-9]+, subband 0\)"; then \
	  echo "a0_reset_margin_bad: the sequencer copy failed, but not first at the probe"; exit 1; \
	else echo "a0_reset_margin_bad: the sequencer copy failed at the probe, $$seconds s"; fi
