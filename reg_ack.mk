# ==============================================================
# reg_ack.mk   Register acknowledge cases on mended and released RTL
# ==============================================================

REG_ACK_DIR         = $(BUILD)/reg_ack
REG_ACK_BENCH_DIR   = $(REG_ACK_DIR)/bench
REG_ACK_BENCH_PATCH = eco/reg_ack_bench.patch
REG_ACK_CELLS       = $(REG_ACK_DIR)/sim/cells.v
REG_ACK_OLD_A0_DIR  = $(REG_ACK_DIR)/a0_unmended
REG_ACK_OLD_PATCHES = eco/rtl.patch eco/clock_gating.patch eco/revision.patch
REG_ACK_RUN         = CELL_MODELS=$(REG_ACK_CELLS) bash scripts/reg_ack_bench.sh

.PHONY: reg_ack_bench reg_ack_bench_bad

# --------------------------------------------------------------
# Bench copy and cell models
# --------------------------------------------------------------
# The released bench with the port-level change of release 1.1 and
# the acknowledge cases on top
$(REG_ACK_BENCH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(wildcard tb/*.sv tb/models/*.sv) eco/bench.patch $(REG_ACK_BENCH_PATCH))

$(REG_ACK_BENCH_DIR)/tb/opah_grp_tb.sv: $(REG_ACK_BENCH_DIR)/inputs.sha256
	rm -rf $(REG_ACK_BENCH_DIR)/tb
	cp -r tb $(REG_ACK_BENCH_DIR)/
	patch -d $(REG_ACK_BENCH_DIR) -p1 --no-backup-if-mismatch -s < eco/bench.patch
	patch -d $(REG_ACK_BENCH_DIR) -p1 --no-backup-if-mismatch -s < $(REG_ACK_BENCH_PATCH)
	@touch $@

$(REG_ACK_CELLS): scripts/sim_cells.sh
	bash scripts/sim_cells.sh $(@D)

# --------------------------------------------------------------
# Tapeout RTL without the mend
# --------------------------------------------------------------
# The patches are named here, not taken from the low-power and
# tapeout blocks' variables, so that the copy stays unmended.
$(REG_ACK_OLD_A0_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(REG_ACK_OLD_PATCHES))

$(REG_ACK_OLD_A0_DIR)/rtl/reg_if.sv: $(REG_ACK_OLD_A0_DIR)/inputs.sha256
	rm -rf $(REG_ACK_OLD_A0_DIR)/rtl
	cp -r rtl $(REG_ACK_OLD_A0_DIR)/
	for file in $(REG_ACK_OLD_PATCHES); do \
	  patch -d $(REG_ACK_OLD_A0_DIR) -p1 --no-backup-if-mismatch -s < $$file || exit 1; \
	done
	@test -f $(REG_ACK_OLD_A0_DIR)/rtl/rev_tie.sv || { echo "reg_ack: the copy has no rev_tie.sv"; exit 1; }
	@touch $@

# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------
# The low-power and tapeout RTL carry the mend, and so does the 1.0
# blocks' RTL (the release 1.0 function with its own form of the
# patch); every run must pass on all three.
reg_ack_bench: $(REG_ACK_BENCH_DIR)/tb/opah_grp_tb.sv $(REG_ACK_CELLS) $(LP_DESIGN) $(A0_DESIGN) $(BASE_DESIGN)
	@status=0; \
	$(REG_ACK_RUN) $(BASE_SRC_DIR)/rtl $(REG_ACK_BENCH_DIR)/tb $(REG_ACK_DIR)/base expect_pass || status=1; \
	$(REG_ACK_RUN) $(LP_SRC_DIR)/rtl $(REG_ACK_BENCH_DIR)/tb $(REG_ACK_DIR)/lp_reduced expect_pass || status=1; \
	$(REG_ACK_RUN) $(A0_SRC_DIR)/rtl $(REG_ACK_BENCH_DIR)/tb $(REG_ACK_DIR)/lp_reduced_a0 expect_pass || status=1; \
	exit $$status

# Release 1.0 (rtl/), release 1.1 ($(ECO_SRC_DIR)/rtl) and the
# tapeout RTL without the mend must fail every run on a register-port
# check. They fail alike, each first at the same check and time. In
# both late-core runs reg_ack rises at 60.4 ns before any request,
# from the done register that powered up high. The sweep first fails
# at rst_core_n core cycle 5 of the THRESH_SHADOW[5] read, where
# reg_ack falls while reg_req is high, and its rst_core_n trials fail
# between core cycles 5 and 37. Its rst_reg_n and both-resets trials
# pass on all three. The busy-core run first fails at 4178.1 ns, where
# the read that follows the 4-cycle rst_reg_n is acknowledged by the
# done of the unfinished COMMIT before the core has performed it.
# Release 1.1 fails as 1.0 does, since its change only holds the
# request off until the clk_reg side has been reset.
reg_ack_bench_bad: $(REG_ACK_BENCH_DIR)/tb/opah_grp_tb.sv $(REG_ACK_CELLS) $(ECO_DESIGN) \
  $(REG_ACK_OLD_A0_DIR)/rtl/reg_if.sv
	@status=0; \
	$(REG_ACK_RUN) rtl $(REG_ACK_BENCH_DIR)/tb $(REG_ACK_DIR)/release_1.0 expect_fail || status=1; \
	$(REG_ACK_RUN) $(ECO_SRC_DIR)/rtl $(REG_ACK_BENCH_DIR)/tb $(REG_ACK_DIR)/release_1.1 expect_fail || status=1; \
	$(REG_ACK_RUN) $(REG_ACK_OLD_A0_DIR)/rtl $(REG_ACK_BENCH_DIR)/tb $(REG_ACK_DIR)/a0_unmended expect_fail \
	  || status=1; \
	exit $$status
