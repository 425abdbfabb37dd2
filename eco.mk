# ==============================================================
# eco.mk   Release 1.1 functional ECO on both routed blocks
# ==============================================================
# The released RTL, bench and layouts stay as they are. The RTL and
# bench patches in eco/ apply to copies in the build folder, the
# patched RTL is synthesized with the release's script, and one
# edit script changes each routed 1.0 database by instance name.

ECO_SRC_DIR    = $(BUILD)/eco_src
ECO_SYNTH_DIR  = $(BUILD)/eco_synth
ECO_NETLIST    = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_DESIGN     = $(ECO_SRC_DIR)/design.json
ECO_RTL_FILES  = $(addprefix $(ECO_SRC_DIR)/,$(RTL_FILES))
ECO_PATCHES    = eco/rtl.patch eco/bench.patch eco/powerup.patch
ECO_BENCH_DIR  = $(ECO_SRC_DIR)/signoff
ECO_SHIFT_SDC  = constraints/$(DESIGN_TOP)_eco_shift.sdc
ECO_SCRIPTS    = $(addprefix flow/,corners.tcl checks.tcl eco.tcl eco_finish.tcl eco_cone.tcl stage_report.tcl)

ECO_DIR        = $(BUILD)/eco
RED_ECO_DIR    = $(BUILD)/reduced_eco
ECO_CONFIG     = signoff/$(DESIGN_TOP)_eco.toml
RED_ECO_CONFIG = signoff/$(DESIGN_TOP)_reduced_eco.toml

.PHONY: eco eco_src eco_synth eco_base eco_reduced eco_chains eco_bench_release eco_bench_patched eco_bench_ci \
        eco_arming_release eco_powerup_netlist reduced_eco_powerup_netlist eco_powerup_netlist_release eco_rerouted reduced_eco_rerouted eco_rerouted_bad \
        eco_finish_bad eco_checks reduced_eco_checks eco_chain_sync reduced_eco_chain_sync eco_chain_sync_bad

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
# Synthesis of the patched RTL with the release's script
# --------------------------------------------------------------
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_FLAVORS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH_CMD) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/results.rpt

# --------------------------------------------------------------
# Edit, routing and outputs of one block
# --------------------------------------------------------------
# eco_layout ECO_FOLDER START_ROUTE_FOLDER
define eco_layout
$(1)/route/inputs.sha256: FORCE
	$$(call stamp,$(2)/$(DESIGN_TOP).odb $(2)/$(DESIGN_TOP).spef $(SDC_FILES) $(ECO_SHIFT_SDC) $(ECO_SCRIPTS),\
	  $(CLOCK_RC_LAYER) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(1)/route/$(DESIGN_TOP).def: $(2)/$(DESIGN_TOP).def $(1)/route/inputs.sha256
	ECO_START_DB=$(2)/$(DESIGN_TOP).odb ECO_START_SPEF=$(2)/$(DESIGN_TOP).spef ECO_DIR=$(1)/route \
	  $$(LAYOUT_CMD) $(1)/route/eco.log flow/eco.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(1)/route/eco.log | tail -20; exit 1; }
	@grep "^eco:" $(1)/route/eco.log
	ECO_DIR=$(1)/route SHIFT_SDC=$(ECO_SHIFT_SDC) \
	  $$(LAYOUT_CMD) $(1)/route/finish.log flow/eco_finish.tcl > /dev/null 2>&1 || \
	  { grep -E "^eco:|Error|ERROR" $(1)/route/finish.log | tail -20; exit 1; }
	@if grep -E "$$(SDC_FAULTS)" $(1)/route/finish.log; then echo "eco: a constraint matched nothing"; exit 1; fi
	@grep "^eco:" $(1)/route/finish.log
	@cat $(1)/route/route.txt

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

$(eval $(call eco_layout,$(ECO_DIR),$(ROUTE_DIR)))
$(eval $(call eco_layout,$(RED_ECO_DIR),$(RED_ROUTE_DIR)))

eco_base: $(ECO_DIR)/final/$(DESIGN_TOP).gds $(ECO_NETLIST)
eco_reduced: $(RED_ECO_DIR)/final/$(DESIGN_TOP).gds $(ECO_NETLIST)

# Every chain of both ECO blocks equals the 1.0 block's
eco_chains: $(ECO_DIR)/route/chains.txt $(RED_ECO_DIR)/route/chains.txt $(RED_ROUTE_DIR)/chains.txt
	python3 scripts/compare_chains.py $(BASE_CHAINS) $(ECO_DIR)/route/chains.txt
	python3 scripts/compare_chains.py $(RED_ROUTE_DIR)/chains.txt $(RED_ECO_DIR)/route/chains.txt

# Read with the release's shift constraints, the new first stage
# has a hold check from its asynchronous pin, which misses: the
# check of the changed nets must stop the stage.
eco_finish_bad: $(ECO_DIR)/route/$(DESIGN_TOP).def
	@mkdir -p $(ECO_DIR)/finish_bad
	cp $(ECO_DIR)/route/route.odb $(ECO_DIR)/route/changed_nets.txt $(ECO_DIR)/finish_bad/
	@if ECO_DIR=$(ECO_DIR)/finish_bad SHIFT_SDC=$(SHIFT_SDC) \
	    $(LAYOUT_CMD) $(ECO_DIR)/finish_bad/finish.log flow/eco_finish.tcl > /dev/null 2>&1; \
	  then echo "eco_finish_bad: the missed hold passed"; exit 1; \
	  else grep -m 3 "^eco:" $(ECO_DIR)/finish_bad/finish.log; echo "eco_finish_bad: failed as it must"; fi

# --------------------------------------------------------------
# Power-up cases on the released and the patched RTL
# --------------------------------------------------------------
# Both cases must fail on the 1.0 RTL and pass on the patched one.
ECO_BENCH = bash scripts/eco_bench.sh

eco_bench_release: $(ECO_DESIGN)
	$(ECO_BENCH) rtl $(ECO_SRC_DIR)/tb $(ECO_SRC_DIR)/bench_release expect_fail

eco_bench_patched: $(ECO_DESIGN)
	$(ECO_BENCH) $(ECO_SRC_DIR)/rtl $(ECO_SRC_DIR)/tb $(ECO_SRC_DIR)/bench_patched expect_pass

# --------------------------------------------------------------
# Sign-off of the ECO blocks, by group
# --------------------------------------------------------------
eco_signoff_%: $(ECO_DIR)/final/$(DESIGN_TOP).gds $(ECO_NETLIST)
	$(SIGN_TOOL) run $(ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only $* --out $(ECO_DIR)/signoff_$*

reduced_eco_signoff_%: $(RED_ECO_DIR)/final/$(DESIGN_TOP).gds $(ECO_NETLIST)
	$(SIGN_TOOL) run $(RED_ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only $* --out $(RED_ECO_DIR)/signoff_$*

# --------------------------------------------------------------
# Rerouted nets, all on or next to the changed ones
# --------------------------------------------------------------
eco_rerouted: $(ECO_DIR)/final/$(DESIGN_TOP).def $(FINAL_DEF)
	python3 scripts/rerouted_nets.py $(FINAL_DEF) $(ECO_DIR)/final/$(DESIGN_TOP).def $(ECO_DIR)/route/changed_nets.txt

reduced_eco_rerouted: $(RED_ECO_DIR)/final/$(DESIGN_TOP).def $(RED_FINAL_DEF)
	python3 scripts/rerouted_nets.py $(RED_FINAL_DEF) $(RED_ECO_DIR)/final/$(DESIGN_TOP).def \
	  $(RED_ECO_DIR)/route/changed_nets.txt

# The reduced block against the base, with one changed net, has
# thousands of nets routed elsewhere: the comparison must fail.
eco_rerouted_bad: $(RED_FINAL_DEF) $(FINAL_DEF)
	@mkdir -p $(ECO_DIR)
	@if python3 scripts/rerouted_nets.py $(FINAL_DEF) $(RED_FINAL_DEF) tests/cases/changed_nets_bad.txt \
	    > $(ECO_DIR)/rerouted_bad.log 2>&1; then echo "eco_rerouted_bad: the other layout passed"; exit 1; \
	  elif grep "lie further than" $(ECO_DIR)/rerouted_bad.log; then echo "eco_rerouted_bad: failed as it must"; \
	  else tail -3 $(ECO_DIR)/rerouted_bad.log; echo "eco_rerouted_bad: failed for another reason"; exit 1; fi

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
	python3 scripts/chain_sync_check.py $(ECO_DIR)/route/chains.txt $(ECO_DIR)/final/$(DESIGN_TOP).v $(ECO_SYNC)

reduced_eco_chain_sync: $(RED_ECO_DIR)/final/$(DESIGN_TOP).def $(RED_ECO_DIR)/route/chains.txt
	python3 scripts/chain_sync_check.py $(RED_ECO_DIR)/route/chains.txt $(RED_ECO_DIR)/final/$(DESIGN_TOP).v \
	  $(ECO_SYNC)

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
             eco_powerup_netlist_release:eco_powerup_netlist_release \
             eco_powerup_netlist:eco_powerup_netlist \
             eco_scan_shift:eco_scan_shift eco_scan_shift_bad:eco_scan_shift_bad \
             eco_reset_sim:eco_reset_sim eco_reset_sim_bad:eco_reset_sim_bad \
             eco_chain_sync:eco_chain_sync eco_chain_sync_bad:eco_chain_sync_bad eco_chains:eco_chains \
             eco_rerouted:eco_rerouted eco_rerouted_bad:eco_rerouted_bad eco_finish_bad:eco_finish_bad \
             eco_checks:eco_checks
RED_ECO_OWN_CHECKS = reduced_eco_powerup_netlist:reduced_eco_powerup_netlist \
             reduced_eco_scan_shift:reduced_eco_scan_shift reduced_eco_scan_shift_bad:reduced_eco_scan_shift_bad \
             reduced_eco_reset_sim:reduced_eco_reset_sim reduced_eco_reset_sim_bad:reduced_eco_reset_sim_bad \
             reduced_eco_chain_sync:reduced_eco_chain_sync reduced_eco_rerouted:reduced_eco_rerouted \
             reduced_eco_checks:reduced_eco_checks

# The sign-off bench on the patched RTL, as CI runs it
eco_bench_ci: $(ECO_DESIGN)
	$(SIGN_TOOL) run $(ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(ECO_DIR)/signoff_bench_ci

# --------------------------------------------------------------
# Power-up cases on the netlists
# --------------------------------------------------------------
# Both cases must pass on each ECO netlist and fail on each 1.0
# netlist.
eco_powerup_netlist: $(ECO_DESIGN) $(ECO_DIR)/final/$(DESIGN_TOP).def
	$(ECO_BENCH) --netlist $(ECO_DIR)/final/$(DESIGN_TOP).v $(ECO_SRC_DIR)/tb $(ECO_DIR)/powerup expect_pass

reduced_eco_powerup_netlist: $(ECO_DESIGN) $(RED_ECO_DIR)/final/$(DESIGN_TOP).def
	$(ECO_BENCH) --netlist $(RED_ECO_DIR)/final/$(DESIGN_TOP).v $(ECO_SRC_DIR)/tb $(RED_ECO_DIR)/powerup expect_pass

eco_powerup_netlist_release: $(ECO_DESIGN) $(FINAL_DEF) $(RED_FINAL_DEF)
	$(ECO_BENCH) --netlist $(FINAL_DIR)/$(DESIGN_TOP).v $(ECO_SRC_DIR)/tb $(ECO_DIR)/powerup_release expect_fail
	$(ECO_BENCH) --netlist $(RED_FINAL_DIR)/$(DESIGN_TOP).v $(ECO_SRC_DIR)/tb $(RED_ECO_DIR)/powerup_release \
	  expect_fail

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
