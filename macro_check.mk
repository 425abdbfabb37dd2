# ==============================================================
# macro_check.mk   Macro chip-enable proof and the queue bench case
# ==============================================================

MACRO_CE_DIR     = $(BUILD)/macro_ce
MACRO_CE_SBY     = tests/formal/macro_ce.sby
MACRO_CE_MODELS  = fakeram_256x64 fakeram7_256x34 fakeram7_128x64
MACRO_CE_BAD     = fakeram7_256x34
MACRO_CE_BAD_SRC = $(MACRO_CE_DIR)/bad_src/$(MACRO_CE_BAD).sv

# One model's proof, logged beside its folder: macro_ce_run(MODEL_DIR,TASK,WORKDIR)
macro_ce_run = rm -rf $(3); MACRO_DIR=$(1) sby --link -f -d $(3) $(MACRO_CE_SBY) $(2) > $(3).log 2>&1 || true

# Verdict, seconds and induction depth from a work folder. The
# induction counts down from the last step, so its depth is the
# first step tried less the one that closed it.
macro_ce_verdict = $$(cut -d ' ' -f 1 $(1)/status 2>/dev/null || echo NO_STATUS)
macro_ce_seconds = $$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(1)/logfile.txt 2>/dev/null)
macro_ce_depth   = $$(awk '/\.induction: .*Trying induction in step/ { split($$4, name, "."); step[name[1]] = $$NF + 0; \
                       if (!(name[1] in first)) first[name[1]] = step[name[1]] } \
                     /Temporal induction successful/ { split($$4, name, "."); print first[name[1]] - step[name[1]]; exit }' \
                     $(1)/logfile.txt 2>/dev/null)

.PHONY: macro_ce_proof macro_ce_proof_bad a0_queue_bench a0_queue_bench_bad

# --------------------------------------------------------------
# Each model as it lies in tb/models
# --------------------------------------------------------------
# Only a PASS counts, so an error, a time-out or an open induction
# fails the target.
macro_ce_proof:
	@mkdir -p $(MACRO_CE_DIR)
	@failed=0; \
	for model in $(MACRO_CE_MODELS); do \
	  $(call macro_ce_run,tb/models,$$model,$(MACRO_CE_DIR)/$$model); \
	  verdict=$(call macro_ce_verdict,$(MACRO_CE_DIR)/$$model); \
	  if [ "$$verdict" = PASS ]; then \
	    echo "macro_ce_proof: $$model PASS, induction at depth $(call macro_ce_depth,$(MACRO_CE_DIR)/$$model)," \
	      "$(call macro_ce_seconds,$(MACRO_CE_DIR)/$$model) s"; \
	  else \
	    { grep -E "ERROR|Error|failed assertion|DONE" $(MACRO_CE_DIR)/$$model.log || true; } | tail -4; \
	    echo "macro_ce_proof: $$model $$verdict"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# --------------------------------------------------------------
# A model whose read port loads without chip enable
# --------------------------------------------------------------
$(MACRO_CE_BAD_SRC): tb/models/$(MACRO_CE_BAD).sv
	@mkdir -p $(@D)
	sed -e '/^ *rd_out <= mem\[addr_in\];$$/d' \
	    -e 's/^\( *\)if (ce_in) begin$$/\1rd_out <= mem[addr_in];\n&/' $< > $@.new
	@awk '/rd_out <= mem\[addr_in\]/ { count++; load = NR } /if \(ce_in\)/ { test = NR } \
	  END { exit !(count == 1 && test > 0 && load < test) }' $@.new || \
	  { echo "macro_ce_proof_bad: the copy does not load rd_out ahead of the chip-enable test"; exit 1; }
	mv $@.new $@

# Passes only on a counterexample to the read-data assertion
macro_ce_proof_bad: $(MACRO_CE_BAD_SRC)
	@$(call macro_ce_run,$(MACRO_CE_DIR)/bad_src,$(MACRO_CE_BAD),$(MACRO_CE_DIR)/bad)
	@verdict=$(call macro_ce_verdict,$(MACRO_CE_DIR)/bad); \
	{ grep -E "ERROR|Error|failed assertion|DONE" $(MACRO_CE_DIR)/bad.log || true; } | tail -3; \
	if [ "$$verdict" = PASS ]; then echo "macro_ce_proof_bad: the broken model passed"; exit 1; \
	elif [ "$$verdict" != FAIL ]; then echo "macro_ce_proof_bad: the proof ended $$verdict, not FAIL"; exit 1; \
	elif ! grep -q "failed assertion .*u_ce_check.rd_held" $(MACRO_CE_DIR)/bad/logfile.txt; then \
	  echo "macro_ce_proof_bad: failed, but not at the read-data assertion"; exit 1; \
	else echo "macro_ce_proof_bad: failed as it must"; fi

# --------------------------------------------------------------
# Queue case of the tapeout block's bench
# --------------------------------------------------------------
A0_QUEUE_DIR     = $(A0_DIR)/queue_bench
A0_QUEUE_BAD_DIR = $(A0_QUEUE_DIR)/bad
A0_QUEUE_CELLS   = $(A0_QUEUE_DIR)/sim/cells.v

# File list of the case: the clock-gate model, the design's RTL and
# bench from its description, and the probe last, after its package
A0_QUEUE_LIST = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
                  print("\n".join([sys.argv[2] + "/tb/models/ICGx1_ASAP7_75t_R.sv"] + d["files"] + \
                  d["bench"]["files"] + [sys.argv[2] + "/tb/queue_probe.sv"]))' $(A0_DESIGN) $(A0_BENCH_DIR)

# One run of the case: a0_queue_run(FILE_LIST,LOG), exit status kept in status
a0_queue_run = status=0; $(NETLIST_SIM) -v $(A0_QUEUE_CELLS) -f $(1) --top opah_grp_tb --seed 1 \
                 +test=queue_pending +queue_probe > $(2) 2>&1 || status=$$?; \
               grep -E "^(ERROR|NOTE .*queue probe|SUMMARY|BENCH)" $(2) | head -8

# Kit cells of the RTL, in a copy of the cell models, because
# rebuilding the shared ones rewrites a file that other runs may read
$(A0_QUEUE_CELLS): scripts/sim_cells.sh
	bash scripts/sim_cells.sh $(@D)

# The simulator exits 0 after a printed BENCH FAIL, so only the pass
# line, a clean exit and the probe's two counts pass
a0_queue_bench: $(A0_DESIGN) $(A0_QUEUE_CELLS)
	@mkdir -p $(A0_QUEUE_DIR)
	@$(A0_QUEUE_LIST) > $(A0_QUEUE_DIR)/files.f
	@$(call a0_queue_run,$(A0_QUEUE_DIR)/files.f,$(A0_QUEUE_DIR)/queue_pending.log); \
	if [ $$status -ne 0 ]; then echo "a0_queue_bench: the simulator exited $$status"; exit 1; \
	elif ! grep -qx "BENCH PASS" $(A0_QUEUE_DIR)/queue_pending.log || grep -q "BENCH FAIL" $(A0_QUEUE_DIR)/queue_pending.log; then \
	  echo "a0_queue_bench: no pass line"; exit 1; \
	elif ! grep -qE "queue probe: [1-9][0-9]* arrivals with read data pending, [1-9][0-9]* with the prefetch full" \
	    $(A0_QUEUE_DIR)/queue_pending.log; then \
	  echo "a0_queue_bench: the probe did not see both arrivals"; exit 1; \
	else echo "a0_queue_bench: passed"; fi

# --------------------------------------------------------------
# The case on RTL whose bypass ignores pending read data
# --------------------------------------------------------------
# The copy takes the candidate behind the read into the prefetch
# register, so the read data is dropped and the results go out of
# order.
$(A0_QUEUE_BAD_DIR)/rtl/group_seq.sv: $(A0_DESIGN)
	rm -rf $(A0_QUEUE_BAD_DIR)/rtl
	@mkdir -p $(A0_QUEUE_BAD_DIR)
	cp -r $(A0_SRC_DIR)/rtl $(A0_QUEUE_BAD_DIR)/
	sed -i '/assign bypass /s/ & !queue_data_valid;/;/' $@
	@test "$$(diff $(A0_SRC_DIR)/rtl/group_seq.sv $@ | grep -c '^[<>]')" -eq 2 && \
	  grep -q "assign bypass .*& !pf_valid;$$" $@ || \
	  { rm -rf $(A0_QUEUE_BAD_DIR)/rtl; echo "a0_queue_bench_bad: the bypass term was not cut as planned"; exit 1; }

# Passes only on a failure by the scoreboard, with the probe's
# condition reached and no other error ahead of it
a0_queue_bench_bad: $(A0_QUEUE_BAD_DIR)/rtl/group_seq.sv $(A0_QUEUE_CELLS)
	@$(A0_QUEUE_LIST) | sed 's|^$(A0_SRC_DIR)/rtl/|$(A0_QUEUE_BAD_DIR)/rtl/|' > $(A0_QUEUE_BAD_DIR)/files.f
	@if grep -q "^$(A0_SRC_DIR)/rtl/" $(A0_QUEUE_BAD_DIR)/files.f || ! grep -q "^$(A0_QUEUE_BAD_DIR)/rtl/group_seq.sv$$" \
	    $(A0_QUEUE_BAD_DIR)/files.f; then echo "a0_queue_bench_bad: the file list still names the tapeout RTL"; exit 1; fi
	@$(call a0_queue_run,$(A0_QUEUE_BAD_DIR)/files.f,$(A0_QUEUE_BAD_DIR)/queue_pending.log); \
	log=$(A0_QUEUE_BAD_DIR)/queue_pending.log; \
	if grep -qx "BENCH PASS" $$log; then echo "a0_queue_bench_bad: the cut bypass passed"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -qx "BENCH FAIL" $$log; then \
	  echo "a0_queue_bench_bad: the run did not reach its verdict (exit $$status)"; exit 1; \
	elif ! grep -m 1 "^ERROR" $$log | grep -q ": result of candidate .*, expected one of"; then \
	  echo "a0_queue_bench_bad: failed, but not first at the scoreboard"; exit 1; \
	elif ! grep -qE "queue probe: [1-9][0-9]* arrivals with read data pending" $$log; then \
	  echo "a0_queue_bench_bad: failed without reaching the pending read"; exit 1; \
	else echo "a0_queue_bench_bad: failed at the scoreboard as it must"; fi
