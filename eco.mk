# ==============================================================
# eco.mk   The ECO blocks, release 1.1 function laid out anew
# ==============================================================
# The released RTL and bench stay as they are. The RTL and bench
# patches in eco/ apply to copies in the build folder: release 1.1
# (eco_src) for the benches that judge it, and release 1.1 with the
# register acknowledge (ack_src) for the blocks. That RTL is
# synthesized once with the release's script at the base period and
# laid out anew in the base outline (opah_grp_eco) and in the reduced
# outline (opah_grp_reduced_eco) by the base's stage scripts. The
# edit scripts of the release 1.1 ECO on the routed 1.0 databases
# (flow/eco*.tcl) are no longer part of the build.

ECO_SRC_DIR    = $(BUILD)/eco_src
ECO_SYNTH_DIR  = $(BUILD)/eco_synth
ECO_NETLIST    = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_DESIGN     = $(ECO_SRC_DIR)/design.json
ECO_RTL_FILES  = $(addprefix $(ECO_SRC_DIR)/,$(RTL_FILES))
ECO_PATCHES    = eco/rtl.patch eco/bench.patch eco/powerup.patch
ECO_BENCH_DIR  = $(ECO_SRC_DIR)/signoff
ECO_SHIFT_SDC  = constraints/$(DESIGN_TOP)_eco_shift.sdc
ECO_SDC_FILES  = $(FUNC_SDC) $(ECO_SHIFT_SDC) constraints/$(DESIGN_TOP)_crossings.sdc

ECO_DIR        = $(BUILD)/eco
RED_ECO_DIR    = $(BUILD)/reduced_eco
ECO_CONFIG     = signoff/$(DESIGN_TOP)_eco.toml
RED_ECO_CONFIG = signoff/$(DESIGN_TOP)_reduced_eco.toml

.PHONY: eco eco_src eco_synth eco_base eco_reduced eco_bench_release eco_bench_patched eco_bench_ci \
        eco_arming_release eco_powerup_netlist reduced_eco_powerup_netlist \
        base_powerup_netlist reduced_powerup_netlist \
        ack_bench_patched \
        eco_checks reduced_eco_checks eco_chain_sync reduced_eco_chain_sync eco_chain_sync_bad \
        reduced_eco_pins reduced_eco_abstract reduced_eco_abstract_bad

eco: eco_base eco_reduced
eco_src: $(ECO_DESIGN)
eco_synth: $(ECO_NETLIST)

# --------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------
$(ECO_SRC_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) design.json $(ECO_PATCHES) scripts/eco_design.py)

# The sign-off bench takes the port-level bench change alone; the
# power-up runs take both bench patches.
$(ECO_DESIGN): $(ECO_SRC_DIR)/inputs.sha256
	rm -rf $(ECO_SRC_DIR)/rtl $(ECO_SRC_DIR)/tb $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)
	cp -r rtl tb $(ECO_SRC_DIR)/
	cp -r tb $(ECO_BENCH_DIR)/
	patch -d $(ECO_SRC_DIR) -p1 --no-backup-if-mismatch -s < eco/rtl.patch
	patch -d $(ECO_SRC_DIR) -p1 --no-backup-if-mismatch -s < eco/bench.patch
	patch -d $(ECO_SRC_DIR) -p1 --no-backup-if-mismatch -s < eco/powerup.patch
	patch -d $(ECO_BENCH_DIR) -p1 --no-backup-if-mismatch -s < eco/bench.patch
	python3 scripts/eco_design.py design.json $(ECO_SRC_DIR) $(ECO_BENCH_DIR) > $@

# --------------------------------------------------------------
# Release 1.1 RTL with the register acknowledge patch
# --------------------------------------------------------------
# The blocks built from the release 1.1 function take this copy;
# the bench stays the release 1.1 one.
ACK_PATCH      = eco/reg_ack.patch
ACK_SRC_DIR    = $(BUILD)/ack_src
ACK_DESIGN     = $(ACK_SRC_DIR)/design.json
ACK_RTL_FILES  = $(addprefix $(ACK_SRC_DIR)/,$(RTL_FILES))
ACK_SYNC       = $(ECO_SYNC) u_reg.u_sync_core_reset

$(ACK_SRC_DIR)/inputs.sha256: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL_FILES) $(ECO_DESIGN) $(ACK_PATCH))

$(ACK_DESIGN): $(ACK_SRC_DIR)/inputs.sha256
	rm -rf $(ACK_SRC_DIR)/rtl
	cp -r $(ECO_SRC_DIR)/rtl $(ACK_SRC_DIR)/
	patch -d $(ACK_SRC_DIR) -p1 --no-backup-if-mismatch -s < $(ACK_PATCH)
	sed 's|"$(ECO_SRC_DIR)/rtl/|"$(ACK_SRC_DIR)/rtl/|' $(ECO_DESIGN) > $@.new
	@grep -q '"$(ACK_SRC_DIR)/rtl/' $@.new || { echo "ack_src: no RTL file moved"; exit 1; }
	mv $@.new $@

# --------------------------------------------------------------
# Power-up bench of the blocks with the register acknowledge
# --------------------------------------------------------------
# The release 1.1 power-up runs deposit the held request into req_in,
# which no longer reaches the core in these blocks, so this bench
# deposits it into request_out as well. Its third run powers up the
# clk_reg side as if the core were ready and idle, a state in which
# only the clk_core copy of rst_reg_n stops the request.
ACK_BENCH_DIR     = $(BUILD)/ack_bench
ACK_BENCH_TB      = $(ACK_BENCH_DIR)/tb
ACK_BENCH_PATCHES = eco/bench.patch eco/powerup.patch eco/powerup_ack.patch
ACK_POWERUP_TESTS = powerup_late powerup_early powerup_early_idle

# Every target of this bench takes the three runs, including the
# netlist targets in each block's own file.
ack_bench_patched eco_powerup_netlist reduced_eco_powerup_netlist fast_powerup_netlist \
  fast_reduced_powerup_netlist lp_reduced_powerup_netlist a0_powerup_netlist: \
  export POWERUP_TESTS = $(ACK_POWERUP_TESTS)

$(ACK_BENCH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(wildcard tb/*.sv tb/models/*.sv) $(ACK_BENCH_PATCHES))

$(ACK_BENCH_TB)/opah_grp_tb.sv: $(ACK_BENCH_DIR)/inputs.sha256
	rm -rf $(ACK_BENCH_TB)
	cp -r tb $(ACK_BENCH_DIR)/
	for file in $(ACK_BENCH_PATCHES); do \
	  patch -d $(ACK_BENCH_DIR) -p1 --no-backup-if-mismatch -s < $$file || exit 1; \
	done
	@touch $@

# --------------------------------------------------------------
# Synthesis of the blocks' RTL with the release's script
# --------------------------------------------------------------
$(ECO_SYNTH_DIR)/inputs.sha256: $(ACK_DESIGN) FORCE
	$(call stamp,$(ACK_RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_FLAVORS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ACK_RTL_FILES)" $(SYNTH_CMD) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/results.rpt

# --------------------------------------------------------------
# Layout of one block: DIR, EAST_CUT_PCT
# --------------------------------------------------------------
# The base's stage scripts in folders of the block's own, with new
# chains stitched from its own placement.
eco_env = NETLIST=$(ECO_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) FLOORPLAN_DIR=$(1)/floorplan \
          PLACE_DIR=$(1)/place CTS_DIR=$(1)/cts ROUTE_DIR=$(1)/route SHIFT_SDC=$(ECO_SHIFT_SDC) \
          EAST_CUT_PCT=$(2) SYNC_STAGES=10

define eco_layout
$(1)/floorplan/inputs.sha256: FORCE
	$$(call stamp,$(ECO_NETLIST) $$(FLOORPLAN_SCRIPTS),$$(CELL_AREA_UM2) $$(CORE_UTIL_PCT) $$(CORE_ASPECT) \
	  $(2) $$(EAST_CLEAR_PCT) $$(PIN_CHANNEL_UM) $$(PAIR_GAP_UM) $$(SNR_IN_ROW_MIN_UM) $$(MACRO_HALO_UM) \
	  $$(CHANNEL_ROWS_UM) $$(TAP_DISTANCE_UM) $$(PDN_M5_PITCH_UM) $$(PDN_M6_PITCH_UM) $$(PDN_M7_WIDTH_UM) \
	  $$(PDN_M7_PITCH_UM) $$(PDN_M7_OFFSET_UM) 10)

$(1)/floorplan/$(DESIGN_TOP).odb: $(ECO_NETLIST) $(1)/floorplan/inputs.sha256
	$(call eco_env,$(1),$(2)) $$(LAYOUT_CMD) $(1)/floorplan/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(1)/floorplan/floorplan.log | tail -20; exit 1; }
	@cat $(1)/floorplan/floorplan.txt

$(1)/place/inputs.sha256: FORCE
	$$(call stamp,$(1)/floorplan/$(DESIGN_TOP).odb $$(ECO_SDC_FILES) $$(PLACE_SCRIPTS),\
	  $$(PLACE_DENSITY) $$(TXB_STRIP_UM) $$(SCAN_CHAINS) 1 $$(MAX_FANOUT) $$(SETUP_MARGIN_PS) \
	  $$(SIGNAL_LAYERS) $$(CLOCK_LAYERS))

$(1)/place/$(DESIGN_TOP).def: $(1)/floorplan/$(DESIGN_TOP).odb $(1)/place/inputs.sha256
	$(call eco_env,$(1),$(2)) $$(LAYOUT_CMD) $(1)/place/place.log flow/place.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(1)/place/place.log | tail -20; exit 1; }
	@if grep -E "$$(SDC_FAULTS)" $(1)/place/place.log; then echo "eco place: a constraint matched nothing"; exit 1; fi
	@cat $(1)/place/place.txt
	python3 scripts/slvt_share.py $(1)/place/$(DESIGN_TOP).v $$(SLVT_LIMIT_PCT)

$(1)/cts/inputs.sha256: FORCE
	$$(call stamp,$(1)/place/$(DESIGN_TOP).def $$(ECO_SDC_FILES) $$(CTS_SCRIPTS),$$(CLOCK_RC_LAYER) $$(TRUNK_BUFFER) \
	  $$(CTS_MAX_SKEW_PS) $$(SRAM_CLOCK_LEAD_PS) $$(SRAM_CLOCK_BUFFER) $$(PORT_BUFFER) \
	  $$(HOLD_MARGIN_PS) $$(SETUP_MARGIN_PS) $$(SIGNAL_LAYERS) $$(CLOCK_LAYERS) $$(MAX_FANOUT) $$(CHANNEL_ROWS_UM))

$(1)/cts/$(DESIGN_TOP).odb: $(1)/place/$(DESIGN_TOP).def $(1)/cts/inputs.sha256
	$(call eco_env,$(1),$(2)) $$(LAYOUT_CMD) $(1)/cts/cts.log flow/cts.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(1)/cts/cts.log | tail -20; exit 1; }
	@if grep -E "$$(SDC_FAULTS)" $(1)/cts/cts.log; then echo "eco cts: a constraint matched nothing"; exit 1; fi
	@cat $(1)/cts/cts.txt $(1)/cts/sram_clocks.txt

$(1)/route/inputs.sha256: FORCE
	$$(call stamp,$(1)/cts/$(DESIGN_TOP).odb $$(ECO_SDC_FILES) $$(ROUTE_SCRIPTS),$$(CLOCK_RC_LAYER) $$(HOLD_MARGIN_PS) \
	  $$(SETUP_MARGIN_PS) $$(SIGNAL_LAYERS) $$(CLOCK_LAYERS) $$(MAX_FANOUT))

$(1)/route/$(DESIGN_TOP).def: $(1)/cts/$(DESIGN_TOP).odb $(1)/route/inputs.sha256
	$(call eco_env,$(1),$(2)) $$(LAYOUT_CMD) $(1)/route/route.log flow/route.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(1)/route/route.log | tail -20; exit 1; }
	@if grep -E "$$(SDC_FAULTS)" $(1)/route/route.log; then echo "eco route: a constraint matched nothing"; exit 1; fi
	@cat $(1)/route/global.txt $(1)/route/route.txt

$(1)/final/$(DESIGN_TOP).def: $(1)/route/$(DESIGN_TOP).def
	@mkdir -p $$(@D)
	cp $(1)/route/$(DESIGN_TOP).def $$@
	cp $(1)/route/$(DESIGN_TOP).v $(1)/final/$(DESIGN_TOP).v

$(1)/final/$(DESIGN_TOP).gds: $(1)/final/$(DESIGN_TOP).def flow/gds_merge.py
	$$(MERGE_CMD) $$(PLATFORM_DIR)/KLayout/asap7.lyt $(1)/final/$(DESIGN_TOP).def $$@ $(DESIGN_TOP) \
	  $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $$(LEF_FILES) $$(MACRO_LEFS) -- $$(GDS_FILES)

# The routed chains, traced again
$(1)/route/chains.txt: $(1)/route/$(DESIGN_TOP).def flow/scan_chains.tcl scripts/list_chains.tcl
	CHECK_DB=$(1)/route/$(DESIGN_TOP).odb CHECK_OUT=$(1)/route \
	  $$(LAYOUT_CMD) $(1)/route/chains.log scripts/list_chains.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(1)/route/chains.log | tail -20; exit 1; }
endef

$(eval $(call eco_layout,$(ECO_DIR),$(EAST_CUT_PCT)))
$(eval $(call eco_layout,$(RED_ECO_DIR),$(RED_EAST_CUT_PCT)))

# The frozen comparisons read the released blocks' layouts
eco_base: $(ECO_DIR)/final/$(DESIGN_TOP).gds $(ECO_NETLIST) $(ACK_DESIGN) $(FINAL_DEF)
eco_reduced: $(RED_ECO_DIR)/final/$(DESIGN_TOP).gds $(ECO_NETLIST) $(ACK_DESIGN) $(RED_FINAL_DEF)

# East pins against the released reduced block, and the abstract
reduced_eco_pins: $(RED_FINAL_DEF) $(RED_ECO_DIR)/final/$(DESIGN_TOP).def
	python3 scripts/east_pins.py $(RED_FINAL_DEF) $(RED_ECO_DIR)/final/$(DESIGN_TOP).def

reduced_eco_abstract:
	@if $(call ABSTRACT_SAME,views/$(DESIGN_TOP)_reduced_eco.lef,views/$(DESIGN_TOP)_reduced.lef); \
	  then echo "reduced_eco_abstract: equal to the released reduced block's beyond the first line"; \
	  else echo "reduced_eco_abstract: differs from the released reduced block's"; exit 1; fi

reduced_eco_abstract_bad:
	@if $(call ABSTRACT_SAME,views/$(DESIGN_TOP)_eco.lef,views/$(DESIGN_TOP)_reduced.lef); \
	  then echo "reduced_eco_abstract_bad: the base outline's abstract passed"; exit 1; \
	  else echo "reduced_eco_abstract_bad: failed as it must"; fi

# --------------------------------------------------------------
# Power-up cases on the released and the patched RTL
# --------------------------------------------------------------
# Both cases must fail on the 1.0 RTL and pass on the patched one.
# The three runs of the register acknowledge bench must pass on its
# RTL.
ECO_BENCH = bash scripts/eco_bench.sh

eco_bench_release: $(ECO_DESIGN)
	$(ECO_BENCH) rtl $(ECO_SRC_DIR)/tb $(ECO_SRC_DIR)/bench_release expect_fail

eco_bench_patched: $(ECO_DESIGN)
	$(ECO_BENCH) $(ECO_SRC_DIR)/rtl $(ECO_SRC_DIR)/tb $(ECO_SRC_DIR)/bench_patched expect_pass

ack_bench_patched: $(ACK_DESIGN) $(ACK_BENCH_TB)/opah_grp_tb.sv
	$(ECO_BENCH) $(ACK_SRC_DIR)/rtl $(ACK_BENCH_TB) $(ACK_BENCH_DIR)/bench_patched expect_pass

# --------------------------------------------------------------
# Sign-off of the ECO blocks, by group
# --------------------------------------------------------------
eco_signoff_%: $(ECO_DIR)/final/$(DESIGN_TOP).gds $(ECO_NETLIST)
	$(SIGN_TOOL) run $(ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only $* --out $(ECO_DIR)/signoff_$*

reduced_eco_signoff_%: $(RED_ECO_DIR)/final/$(DESIGN_TOP).gds $(ECO_NETLIST)
	$(SIGN_TOOL) run $(RED_ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only $* --out $(RED_ECO_DIR)/signoff_$*

# --------------------------------------------------------------
# Netlist simulations and layout checks of the ECO blocks
# --------------------------------------------------------------
ECO_SIM     = SIM_NETLIST=$(ECO_DIR)/final/$(DESIGN_TOP).v SIM_CHAINS=$(ECO_DIR)/route/chains.txt \
              SCAN_DIR=$(ECO_DIR)/scan
RED_ECO_SIM = SIM_NETLIST=$(RED_ECO_DIR)/final/$(DESIGN_TOP).v SIM_CHAINS=$(RED_ECO_DIR)/route/chains.txt \
              SCAN_DIR=$(RED_ECO_DIR)/scan
ECO_SYNC    = u_reg.u_sync_reg_reset

eco_scan_shift eco_scan_shift_bad eco_reset_sim eco_reset_sim_bad: eco_%: $(ECO_DIR)/final/$(DESIGN_TOP).def \
  $(ECO_DIR)/route/chains.txt
	$(MAKE) --no-print-directory $* $(ECO_SIM)

reduced_eco_scan_shift reduced_eco_scan_shift_bad reduced_eco_reset_sim reduced_eco_reset_sim_bad: \
  reduced_eco_%: $(RED_ECO_DIR)/final/$(DESIGN_TOP).def $(RED_ECO_DIR)/route/chains.txt
	$(MAKE) --no-print-directory $* $(RED_ECO_SIM)

eco_chain_sync: $(ECO_DIR)/final/$(DESIGN_TOP).def $(ECO_DIR)/route/chains.txt
	python3 scripts/chain_sync_check.py $(ECO_DIR)/route/chains.txt $(ECO_DIR)/final/$(DESIGN_TOP).v $(ACK_SYNC)

reduced_eco_chain_sync: $(RED_ECO_DIR)/final/$(DESIGN_TOP).def $(RED_ECO_DIR)/route/chains.txt
	python3 scripts/chain_sync_check.py $(RED_ECO_DIR)/route/chains.txt $(RED_ECO_DIR)/final/$(DESIGN_TOP).v \
	  $(ACK_SYNC)

# The 1.0 netlist lacks the new stages: the check must fail.
eco_chain_sync_bad: $(FINAL_DEF)
	@if python3 scripts/chain_sync_check.py $(BASE_CHAINS) $(FINAL_DIR)/$(DESIGN_TOP).v $(ECO_SYNC) \
	    > $(ECO_DIR)/chain_sync_bad.log 2>&1; then echo "eco_chain_sync_bad: the 1.0 netlist passed"; exit 1; \
	  else grep -m 1 "$(ECO_SYNC)" $(ECO_DIR)/chain_sync_bad.log; echo "eco_chain_sync_bad: failed as it must"; fi

eco_checks: $(ECO_DIR)/final/$(DESIGN_TOP).gds
	CHECK_DB=$(ECO_DIR)/route/$(DESIGN_TOP).odb CHECK_OUT=$(ECO_DIR)/route/clock_skew.txt \
	  $(LAYOUT_CMD) $(ECO_DIR)/route/clock_skew.log scripts/clock_skew.tcl
	python3 scripts/def_check.py $(ECO_DIR)/final/$(DESIGN_TOP).def --lef $(LEF_FILES) $(MACRO_LEFS) \
	  --layers M1-M7 --max-util 70
	python3 scripts/slvt_share.py $(ECO_DIR)/final/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)
	PLACE_DIR=$(ECO_DIR)/route $(LAYOUT_CMD) $(ECO_DIR)/route/check.log scripts/check_floorplan.tcl

reduced_eco_checks: $(RED_ECO_DIR)/final/$(DESIGN_TOP).gds
	CHECK_DB=$(RED_ECO_DIR)/route/$(DESIGN_TOP).odb CHECK_OUT=$(RED_ECO_DIR)/route/clock_skew.txt \
	  $(LAYOUT_CMD) $(RED_ECO_DIR)/route/clock_skew.log scripts/clock_skew.tcl
	python3 scripts/def_check.py $(RED_ECO_DIR)/final/$(DESIGN_TOP).def --lef $(LEF_FILES) $(MACRO_LEFS) \
	  --layers M1-M7 --max-util 70
	python3 scripts/slvt_share.py $(RED_ECO_DIR)/final/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)
	PLACE_DIR=$(RED_ECO_DIR)/route EAST_CUT_PCT=$(RED_EAST_CUT_PCT) \
	  $(LAYOUT_CMD) $(RED_ECO_DIR)/route/check.log scripts/check_floorplan.tcl

# --------------------------------------------------------------
# Own checks of the ECO blocks, run by make signoff
# --------------------------------------------------------------
ECO_OWN_CHECKS = eco_bench_release:eco_bench_release eco_bench_patched:eco_bench_patched \
             eco_arming_release:eco_arming_release \
             eco_powerup_netlist:eco_powerup_netlist \
             eco_scan_shift:eco_scan_shift eco_scan_shift_bad:eco_scan_shift_bad \
             eco_reset_sim:eco_reset_sim eco_reset_sim_bad:eco_reset_sim_bad \
             eco_chain_sync:eco_chain_sync eco_chain_sync_bad:eco_chain_sync_bad \
             eco_checks:eco_checks
RED_ECO_OWN_CHECKS = reduced_eco_powerup_netlist:reduced_eco_powerup_netlist \
             reduced_eco_scan_shift:reduced_eco_scan_shift reduced_eco_scan_shift_bad:reduced_eco_scan_shift_bad \
             reduced_eco_reset_sim:reduced_eco_reset_sim reduced_eco_reset_sim_bad:reduced_eco_reset_sim_bad \
             reduced_eco_chain_sync:reduced_eco_chain_sync reduced_eco_pins:reduced_eco_pins \
             reduced_eco_abstract:reduced_eco_abstract reduced_eco_abstract_bad:reduced_eco_abstract_bad \
             reduced_eco_checks:reduced_eco_checks

# The sign-off bench on the blocks' RTL, as CI runs it
eco_bench_ci: $(ACK_DESIGN)
	$(SIGN_TOOL) run $(ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(ECO_DIR)/signoff_bench_ci

# --------------------------------------------------------------
# Power-up cases on the netlists
# --------------------------------------------------------------
# The three runs of the register acknowledge bench must pass on
# each ECO netlist.
eco_powerup_netlist: $(ACK_BENCH_TB)/opah_grp_tb.sv $(ECO_DIR)/final/$(DESIGN_TOP).def
	$(ECO_BENCH) --netlist $(ECO_DIR)/final/$(DESIGN_TOP).v $(ACK_BENCH_TB) $(ECO_DIR)/powerup expect_pass

reduced_eco_powerup_netlist: $(ACK_BENCH_TB)/opah_grp_tb.sv $(RED_ECO_DIR)/final/$(DESIGN_TOP).def
	$(ECO_BENCH) --netlist $(RED_ECO_DIR)/final/$(DESIGN_TOP).v $(ACK_BENCH_TB) $(RED_ECO_DIR)/powerup expect_pass

# The 1.0 blocks have the register acknowledge but no request arming,
# so a request register of random value can still reach a core that is
# out of reset before the clk_reg reset. The early run, whose request
# is high from before the core reset until the clk_reg reset clears
# it, must pass on each 1.0 netlist, since the core takes no request
# until it has seen the request low. The late run (clk_reg starts after
# the core reset) and the idle run (the clk_reg side powers up looking
# ready and idle while the master holds a write in its reset) must
# fail on each at the read-back of the enable word that the phantom
# write sets: the idle run reads ffffffff, and in the late run the
# unknown request register reaches the core's access state, so the
# word and reg_ack read unknown.
BASE_POWERUP_PASS = powerup_early
BASE_POWERUP_FAIL = powerup_late powerup_early_idle

base_powerup_netlist: $(ACK_BENCH_TB)/opah_grp_tb.sv $(FINAL_DEF)
	POWERUP_TESTS="$(BASE_POWERUP_PASS)" \
	  $(ECO_BENCH) --netlist $(FINAL_DIR)/$(DESIGN_TOP).v $(ACK_BENCH_TB) $(BUILD)/powerup expect_pass
	POWERUP_TESTS="$(BASE_POWERUP_FAIL)" \
	  $(ECO_BENCH) --netlist $(FINAL_DIR)/$(DESIGN_TOP).v $(ACK_BENCH_TB) $(BUILD)/powerup_bad expect_fail

reduced_powerup_netlist: $(ACK_BENCH_TB)/opah_grp_tb.sv $(RED_FINAL_DEF)
	POWERUP_TESTS="$(BASE_POWERUP_PASS)" \
	  $(ECO_BENCH) --netlist $(RED_FINAL_DIR)/$(DESIGN_TOP).v $(ACK_BENCH_TB) $(RED_DIR)/powerup expect_pass
	POWERUP_TESTS="$(BASE_POWERUP_FAIL)" \
	  $(ECO_BENCH) --netlist $(RED_FINAL_DIR)/$(DESIGN_TOP).v $(ACK_BENCH_TB) $(RED_DIR)/powerup_bad expect_fail

# --------------------------------------------------------------
# Port-level arming case of the sign-off bench on the 1.0 RTL
# --------------------------------------------------------------
# test=reset_txreg raises a write at edge 2 of a clk_reg reset; the
# 1.0 RTL performs it, so the run must fail at that check.
eco_arming_release: $(ECO_DESIGN) $(SIM_DIR)/cells.v
	@mkdir -p $(ECO_SRC_DIR)/arming_release
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  print("\n".join(["$(ECO_BENCH_DIR)/tb/models/ICGx1_ASAP7_75t_R.sv"] + d["files"] + \
	  ["$(ECO_BENCH_DIR)/" + f for f in d["bench"]["files"]]))' > $(ECO_SRC_DIR)/arming_release/files.f
	$(NETLIST_SIM) -v $(SIM_DIR)/cells.v -f $(ECO_SRC_DIR)/arming_release/files.f --top opah_grp_tb --seed 1 \
	  +test=reset_txreg > $(ECO_SRC_DIR)/arming_release/reset_txreg.log 2>&1 || true
	@if grep -q "^BENCH FAIL" $(ECO_SRC_DIR)/arming_release/reset_txreg.log && \
	    grep -m 1 "USER_EN\[1\] reads" $(ECO_SRC_DIR)/arming_release/reset_txreg.log; \
	  then echo "eco_arming_release: the 1.0 RTL fails at the arming check as it must"; \
	  else tail -5 $(ECO_SRC_DIR)/arming_release/reset_txreg.log; \
	    echo "eco_arming_release: the 1.0 RTL did not fail at the arming check"; exit 1; fi
