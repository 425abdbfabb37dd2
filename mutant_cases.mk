# ==============================================================
# mutant_cases.mk   Cases for two surviving mutants of the tapeout RTL
# ==============================================================

MUTANT_DIR      = $(BUILD)/mutant_cases
MUTANT_SCALE_TB = tb/ginv_scale_tb.sv
MUTANT_SECONDS  = 600
MUTANT_CELLS    = $(MUTANT_DIR)/cells_rev_tie.v

.PHONY: mutant_cases mutant_cases_bad

# --------------------------------------------------------------
# Mutated copies of the tapeout RTL
# --------------------------------------------------------------
# Mutant 15: bit 4 of the saturation limit inverted (131055)
$(MUTANT_DIR)/mutant_15/ginv_scale.sv: $(A0_DESIGN)
	@mkdir -p $(@D)
	sed "59s/value > 37'sd131071/value > 37'sd131055/" $(A0_SRC_DIR)/rtl/ginv_scale.sv > $@
	@test "$$(diff $(A0_SRC_DIR)/rtl/ginv_scale.sv $@ | grep -c '^>')" = 1 \
	  || { echo "mutant_cases: mutant 15 did not change exactly one line"; exit 1; }

# Mutant 20: u_sync_reg_reset.stage2 stuck at 1. sync_plain_2ff has
# other instances, so the copy's output is tied at its one reader.
$(MUTANT_DIR)/mutant_20/rtl/reg_if.sv: $(A0_DESIGN)
	rm -rf $(MUTANT_DIR)/mutant_20/rtl
	mkdir -p $(MUTANT_DIR)/mutant_20
	cp -r $(A0_SRC_DIR)/rtl $(MUTANT_DIR)/mutant_20/
	sed -i "s/request_armed = request \&\& reg_side_reset_n;/request_armed = request \&\& 1'b1;/" $@
	@test "$$(diff $(A0_SRC_DIR)/rtl/reg_if.sv $@ | grep -c '^>')" = 1 \
	  || { echo "mutant_cases: mutant 20 did not change exactly one line"; exit 1; }

# scripts/eco_bench.sh compiles the RTL files of design.json alone,
# which lack the tapeout block's rev_tie.sv, so the module joins the
# cell library of the runs.
$(MUTANT_CELLS): $(SIM_DIR)/cells.v $(A0_DESIGN)
	@mkdir -p $(@D)
	cat $(SIM_DIR)/cells.v $(A0_SRC_DIR)/rtl/rev_tie.sv > $@

# --------------------------------------------------------------
# Unit bench of ginv_scale
# --------------------------------------------------------------
# scale_bench RTL_DIR,OUT_DIR,EXPECT: true when the run ends as
# EXPECT (PASS or FAIL). FAIL counts only with a result mismatch,
# anything else that does not pass is a crash.
define scale_bench
mkdir -p $(2); \
log=$(2)/ginv_scale_tb.log; \
start=$$(date +%s%N); \
rc=0; \
timeout $(MUTANT_SECONDS) $(NETLIST_SIM) --top ginv_scale_tb --seed 1 $(MUTANT_SCALE_TB) $(1)/ginv_scale.sv \
  > $$log 2>&1 || rc=$$?; \
seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.2f", ns / 1e9 }'); \
if [ $$rc -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^ERROR" $$log; then verdict=PASS; \
elif [ $$rc -eq 1 ] && grep -q "^BENCH FAIL" $$log && grep -q "^ERROR: .*ginv_scale: entry" $$log; then verdict=FAIL; \
else verdict=CRASH; fi; \
printf '%-14s %-5s exit %-3s %6s s  %s\n' ginv_scale_tb $$verdict $$rc $$seconds $(1)/ginv_scale.sv; \
case $$verdict in \
  PASS) grep -m 1 "^NOTE ginv_scale_tb" $$log || true ;; \
  FAIL) grep -m 1 "^ERROR: .*ginv_scale: entry" $$log; grep -m 1 "^NOTE ginv_scale_tb" $$log || true ;; \
  *)    tail -5 $$log ;; \
esac; \
[ $$verdict = $(3) ]
endef

# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------
# The unit bench and the three power-up runs of the register
# acknowledge bench must pass on the tapeout RTL
mutant_cases: $(A0_DESIGN) $(ACK_BENCH_TB)/opah_grp_tb.sv $(MUTANT_CELLS)
	@status=0; \
	$(call scale_bench,$(A0_SRC_DIR)/rtl,$(MUTANT_DIR)/a0,PASS) || status=1; \
	POWERUP_TESTS="$(ACK_POWERUP_TESTS)" CELL_MODELS=$(MUTANT_CELLS) \
	  $(ECO_BENCH) $(A0_SRC_DIR)/rtl $(ACK_BENCH_TB) $(MUTANT_DIR)/a0/powerup expect_pass || status=1; \
	exit $$status

# The unit bench must fail on mutant 15 with a mismatch, and the idle
# power-up run on mutant 20 by reading back the phantom write. The
# late and early runs pass on mutant 20, because core_ready alone
# stops their request, so they are not run on it.
mutant_cases_bad: $(MUTANT_DIR)/mutant_15/ginv_scale.sv $(MUTANT_DIR)/mutant_20/rtl/reg_if.sv \
  $(ACK_BENCH_TB)/opah_grp_tb.sv $(MUTANT_CELLS)
	@status=0; \
	if $(call scale_bench,$(MUTANT_DIR)/mutant_15,$(MUTANT_DIR)/mutant_15/run,FAIL); \
	then echo "mutant_cases_bad: mutant 15 caught"; \
	else echo "mutant_cases_bad: mutant 15 not caught by a mismatch"; status=1; fi; \
	rc=0; \
	POWERUP_TESTS=powerup_early_idle CELL_MODELS=$(MUTANT_CELLS) \
	  $(ECO_BENCH) $(MUTANT_DIR)/mutant_20/rtl $(ACK_BENCH_TB) $(MUTANT_DIR)/mutant_20/powerup \
	  expect_fail || rc=$$?; \
	case $$rc in \
	  0) echo "mutant_cases_bad: mutant 20 caught" ;; \
	  1) echo "mutant_cases_bad: mutant 20 not caught by a phantom write"; status=1 ;; \
	  *) echo "mutant_cases_bad: the mutant 20 run crashed"; status=1 ;; \
	esac; \
	exit $$status
