# ==============================================================
# lp_reduced.mk   Low-power block for the reduced slot
# ==============================================================
# The release 1.1 RTL with the register acknowledge and clock gating
# patches on top, synthesized at the base core period and laid out
# anew with the reduced east edge by the base's stage scripts, in
# folders of its own under $(BUILD)/lp_reduced.

LP_DIR             = $(BUILD)/lp_reduced
LP_SRC_DIR         = $(BUILD)/lp_src
LP_PATCH           = eco/clock_gating.patch
LP_CONFIG          = signoff/$(DESIGN_TOP)_lp_reduced.toml
LP_SHIFT_SDC       = $(ECO_SHIFT_SDC)
LP_SDC_FILES       = $(FUNC_SDC) $(LP_SHIFT_SDC) constraints/$(DESIGN_TOP)_crossings.sdc

# Layout settings of the block; the rest are the base's
LP_EAST_CUT_PCT     ?= $(RED_EAST_CUT_PCT)
LP_PLACE_DENSITY    ?= $(PLACE_DENSITY)
LP_SETUP_MARGIN_PS  ?= $(SETUP_MARGIN_PS)
LP_HOLD_MARGIN_PS   ?= $(HOLD_MARGIN_PS)
LP_SRAM_LEAD_PS     ?= $(SRAM_CLOCK_LEAD_PS)
LP_LEAD_REFERENCE   ?= launchers

LP_DESIGN          = $(LP_SRC_DIR)/design.json
LP_RTL_FILES       = $(patsubst $(ACK_SRC_DIR)/%,$(LP_SRC_DIR)/%,$(ACK_RTL_FILES))
LP_SYNTH_DIR       = $(LP_DIR)/synth
LP_FLOORPLAN_DIR   = $(LP_DIR)/floorplan
LP_PLACE_DIR       = $(LP_DIR)/place
LP_CTS_DIR         = $(LP_DIR)/cts
LP_ROUTE_DIR       = $(LP_DIR)/route
LP_FINAL_DIR       = $(LP_DIR)/final

LP_NETLIST         = $(LP_SYNTH_DIR)/$(DESIGN_TOP).v
LP_FLOORPLAN_DB    = $(LP_FLOORPLAN_DIR)/$(DESIGN_TOP).odb
LP_PLACE_DEF       = $(LP_PLACE_DIR)/$(DESIGN_TOP).def
LP_CTS_DB          = $(LP_CTS_DIR)/$(DESIGN_TOP).odb
LP_ROUTE_DEF       = $(LP_ROUTE_DIR)/$(DESIGN_TOP).def
LP_FINAL_DEF       = $(LP_FINAL_DIR)/$(DESIGN_TOP).def
LP_FINAL_GDS       = $(LP_FINAL_DIR)/$(DESIGN_TOP).gds

# Environment of the base's stage scripts in the block's stages
LP_ENV = NETLIST=$(LP_NETLIST) SYNTH_DIR=$(LP_SYNTH_DIR) FLOORPLAN_DIR=$(LP_FLOORPLAN_DIR) \
         PLACE_DIR=$(LP_PLACE_DIR) CTS_DIR=$(LP_CTS_DIR) ROUTE_DIR=$(LP_ROUTE_DIR) \
         SHIFT_SDC=$(LP_SHIFT_SDC) EAST_CUT_PCT=$(LP_EAST_CUT_PCT) \
         PLACE_DENSITY=$(LP_PLACE_DENSITY) SETUP_MARGIN_PS=$(LP_SETUP_MARGIN_PS) \
         HOLD_MARGIN_PS=$(LP_HOLD_MARGIN_PS) SRAM_CLOCK_LEAD_PS=$(LP_SRAM_LEAD_PS) \
         SRAM_LEAD_REFERENCE=$(LP_LEAD_REFERENCE) SYNC_STAGES=10

.PHONY: lp_reduced lp_reduced_src lp_reduced_synth lp_reduced_floorplan lp_reduced_place lp_reduced_cts \
        lp_reduced_route lp_reduced_early lp_reduced_equiv lp_reduced_check lp_reduced_image lp_reduced_paths \
        lp_reduced_bench_ci lp_reduced_pins lp_reduced_abstract lp_reduced_abstract_bad lp_reduced_checks \
        lp_reduced_checks_bad lp_reduced_chain_sync lp_reduced_powerup_netlist lp_reduced_sram_gating \
        lp_reduced_sram_gating_bad lp_reduced_readme_image

# The frozen comparison reads the released reduced block's layout
lp_reduced: $(LP_FINAL_GDS) $(LP_DESIGN) $(RED_FINAL_DEF)
lp_reduced_src: $(LP_DESIGN)
lp_reduced_synth: $(LP_NETLIST)
lp_reduced_floorplan: $(LP_FLOORPLAN_DB)
lp_reduced_place: $(LP_PLACE_DEF)
lp_reduced_cts: $(LP_CTS_DB)
lp_reduced_route: $(LP_ROUTE_DEF)

# --------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------
$(LP_SRC_DIR)/inputs.sha256: $(ACK_DESIGN) FORCE
	$(call stamp,$(ACK_RTL_FILES) $(ACK_DESIGN) $(LP_PATCH))

$(LP_DESIGN): $(LP_SRC_DIR)/inputs.sha256
	rm -rf $(LP_SRC_DIR)/rtl
	cp -r $(ACK_SRC_DIR)/rtl $(LP_SRC_DIR)/
	patch -d $(LP_SRC_DIR) -p1 --no-backup-if-mismatch -s < $(LP_PATCH)
	sed 's|"$(ACK_SRC_DIR)/rtl/|"$(LP_SRC_DIR)/rtl/|' $(ACK_DESIGN) > $@.new
	@grep -q '"$(LP_SRC_DIR)/rtl/' $@.new || { echo "lp_reduced: no RTL file moved"; exit 1; }
	mv $@.new $@

# --------------------------------------------------------------
# Synthesis at 943.3 ps with the release's script and cell set
# --------------------------------------------------------------
$(LP_SYNTH_DIR)/inputs.sha256: $(LP_DESIGN) FORCE
	$(call stamp,$(LP_RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_FLAVORS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(LP_NETLIST): $(LP_SYNTH_DIR)/inputs.sha256
	$(LP_ENV) RTL_FILES="$(LP_RTL_FILES)" $(SYNTH_CMD) > $(LP_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(LP_SYNTH_DIR)/results.rpt
	python3 scripts/slvt_share.py $@ $(SLVT_LIMIT_PCT)

# --------------------------------------------------------------
# Floorplan: the released reduced block's die, macros, grid, pins
# --------------------------------------------------------------
$(LP_FLOORPLAN_DIR)/inputs.sha256: FORCE
	$(call stamp,$(LP_NETLIST) $(FLOORPLAN_SCRIPTS),$(CELL_AREA_UM2) $(CORE_UTIL_PCT) $(CORE_ASPECT) \
	  $(LP_EAST_CUT_PCT) $(EAST_CLEAR_PCT) $(PIN_CHANNEL_UM) $(PAIR_GAP_UM) $(SNR_IN_ROW_MIN_UM) $(MACRO_HALO_UM) \
	  $(CHANNEL_ROWS_UM) $(TAP_DISTANCE_UM) $(PDN_M5_PITCH_UM) $(PDN_M6_PITCH_UM) $(PDN_M7_WIDTH_UM) \
	  $(PDN_M7_PITCH_UM) $(PDN_M7_OFFSET_UM) 8)

$(LP_FLOORPLAN_DB): $(LP_NETLIST) $(LP_FLOORPLAN_DIR)/inputs.sha256
	$(LP_ENV) $(LAYOUT_CMD) $(LP_FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(LP_FLOORPLAN_DIR)/floorplan.log | tail -20; exit 1; }
	@cat $(LP_FLOORPLAN_DIR)/floorplan.txt

# --------------------------------------------------------------
# Placement with new chains
# --------------------------------------------------------------
$(LP_PLACE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(LP_FLOORPLAN_DB) $(LP_SDC_FILES) $(PLACE_SCRIPTS),\
	  $(LP_PLACE_DENSITY) $(TXB_STRIP_UM) $(SCAN_CHAINS) 1 $(MAX_FANOUT) $(LP_SETUP_MARGIN_PS) \
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(LP_PLACE_DEF): $(LP_FLOORPLAN_DB) $(LP_PLACE_DIR)/inputs.sha256
	$(LP_ENV) $(LAYOUT_CMD) $(LP_PLACE_DIR)/place.log flow/place.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(LP_PLACE_DIR)/place.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(LP_PLACE_DIR)/place.log; then echo "lp_reduced place: a constraint matched nothing"; exit 1; fi
	@cat $(LP_PLACE_DIR)/place.txt
	python3 scripts/slvt_share.py $(LP_PLACE_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)

# --------------------------------------------------------------
# Clock trees, gated SRAM leads against their launching registers
# --------------------------------------------------------------
$(LP_CTS_DIR)/inputs.sha256: FORCE
	$(call stamp,$(LP_PLACE_DEF) $(LP_SDC_FILES) $(CTS_SCRIPTS),$(CLOCK_RC_LAYER) $(TRUNK_BUFFER) \
	  $(CTS_MAX_SKEW_PS) $(LP_SRAM_LEAD_PS) $(LP_LEAD_REFERENCE) $(SRAM_CLOCK_BUFFER) $(SRAM_GATE_CELL) $(PORT_BUFFER) \
	  $(LP_HOLD_MARGIN_PS) $(LP_SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT) $(CHANNEL_ROWS_UM))

$(LP_CTS_DB): $(LP_PLACE_DEF) $(LP_CTS_DIR)/inputs.sha256
	$(LP_ENV) $(LAYOUT_CMD) $(LP_CTS_DIR)/cts.log flow/cts.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(LP_CTS_DIR)/cts.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(LP_CTS_DIR)/cts.log; then echo "lp_reduced cts: a constraint matched nothing"; exit 1; fi
	@cat $(LP_CTS_DIR)/cts.txt $(LP_CTS_DIR)/sram_clocks.txt

# --------------------------------------------------------------
# Routing and fill
# --------------------------------------------------------------
$(LP_ROUTE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(LP_CTS_DB) $(LP_SDC_FILES) $(ROUTE_SCRIPTS),$(CLOCK_RC_LAYER) $(LP_HOLD_MARGIN_PS) \
	  $(LP_SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT))

$(LP_ROUTE_DEF): $(LP_CTS_DB) $(LP_ROUTE_DIR)/inputs.sha256
	$(LP_ENV) $(LAYOUT_CMD) $(LP_ROUTE_DIR)/route.log flow/route.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(LP_ROUTE_DIR)/route.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(LP_ROUTE_DIR)/route.log; then echo "lp_reduced route: a constraint matched nothing"; exit 1; fi
	@cat $(LP_ROUTE_DIR)/global.txt $(LP_ROUTE_DIR)/route.txt

# --------------------------------------------------------------
# Final layout: DEF, netlist and merged GDS
# --------------------------------------------------------------
$(LP_FINAL_DEF): $(LP_ROUTE_DEF)
	@mkdir -p $(@D)
	cp $(LP_ROUTE_DEF) $@
	cp $(LP_ROUTE_DIR)/$(DESIGN_TOP).v $(LP_FINAL_DIR)/$(DESIGN_TOP).v

$(LP_FINAL_GDS): $(LP_FINAL_DEF) flow/gds_merge.py
	$(MERGE_CMD) $(PLATFORM_DIR)/KLayout/asap7.lyt $(LP_FINAL_DEF) $@ $(DESIGN_TOP) \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEF_FILES) $(MACRO_LEFS) -- $(GDS_FILES)

# The routed chains, traced again
$(LP_ROUTE_DIR)/chains.txt: $(LP_ROUTE_DEF) flow/scan_chains.tcl scripts/list_chains.tcl
	CHECK_DB=$(LP_ROUTE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(LP_ROUTE_DIR) \
	  $(LAYOUT_CMD) $(LP_ROUTE_DIR)/chains.log scripts/list_chains.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(LP_ROUTE_DIR)/chains.log | tail -20; exit 1; }

# --------------------------------------------------------------
# Early checks of the placed block, as CI runs them
# --------------------------------------------------------------
lp_reduced_early: $(LP_PLACE_DEF) $(LP_DESIGN)
	$(SIGN_TOOL) run $(LP_CONFIG) -D build=$(BUILD) --early $(LP_PLACE_DEF) --out $(LP_DIR)/signoff_early

lp_reduced_equiv: $(LP_PLACE_DEF) $(LP_DESIGN)
	EQ_DESIGN=$(LP_DESIGN) $(EQUIV_CMD) $(LP_PLACE_DIR)/$(DESIGN_TOP).v $(LP_SYNTH_DIR)/stages $(LP_DIR)/equiv

lp_reduced_check: $(LP_PLACE_DEF)
	PLACE_DIR=$(LP_PLACE_DIR) EAST_CUT_PCT=$(LP_EAST_CUT_PCT) \
	  $(LAYOUT_CMD) $(LP_PLACE_DIR)/check.log scripts/check_floorplan.tcl

lp_reduced_image: $(LP_PLACE_DEF)
	IMAGE_DEF=$(LP_PLACE_DEF) IMAGE_PNG=$(LP_PLACE_DIR)/placed.png IMAGE_RESOLUTION=0.25 \
	  $(VIEW_CMD) flow/image.tcl > $(LP_PLACE_DIR)/image.log 2>&1

# The sign-off bench, coverage and mutants on the patched RTL
lp_reduced_bench_ci: $(LP_DESIGN)
	$(SIGN_TOOL) run $(LP_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(LP_DIR)/signoff_bench_ci

# --------------------------------------------------------------
# East pins and abstract against the released reduced block
# --------------------------------------------------------------
lp_reduced_pins: $(RED_FINAL_DEF) $(LP_FINAL_DEF)
	python3 scripts/east_pins.py $(RED_FINAL_DEF) $(LP_FINAL_DEF)

lp_reduced_abstract lp_reduced_abstract_bad: lp_reduced_abstract_files
lp_reduced_abstract_files:
	@for file in views/$(DESIGN_TOP)_lp_reduced.lef views/$(DESIGN_TOP)_reduced.lef views/$(DESIGN_TOP).lef; do \
	  grep -q "^  PIN " $$file || { echo "lp_reduced_abstract: no abstract in $$file"; exit 1; }; done

lp_reduced_abstract:
	@if $(call ABSTRACT_SAME,views/$(DESIGN_TOP)_lp_reduced.lef,views/$(DESIGN_TOP)_reduced.lef); \
	  then echo "lp_reduced_abstract: equal to the released reduced block's beyond the first line"; \
	  else echo "lp_reduced_abstract: differs from the released reduced block's"; exit 1; fi

# The base block's abstract has the base outline: it must fail
lp_reduced_abstract_bad:
	@if $(call ABSTRACT_SAME,views/$(DESIGN_TOP).lef,views/$(DESIGN_TOP)_reduced.lef); \
	  then echo "lp_reduced_abstract_bad: the base outline's abstract passed"; exit 1; \
	  else echo "lp_reduced_abstract_bad: failed as it must"; fi

# --------------------------------------------------------------
# Checks of the layout, as for the other blocks
# --------------------------------------------------------------
lp_reduced_checks: $(LP_FINAL_GDS) lp_reduced_pins
	CHECK_DB=$(LP_ROUTE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(LP_ROUTE_DIR)/clock_skew.txt \
	  $(LAYOUT_CMD) $(LP_ROUTE_DIR)/clock_skew.log scripts/clock_skew.tcl
	python3 scripts/def_check.py $(LP_FINAL_DEF) --lef $(LEF_FILES) $(MACRO_LEFS) \
	  --layers M1-M7 --max-util 70
	python3 scripts/slvt_share.py $(LP_FINAL_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)
	PLACE_DIR=$(LP_ROUTE_DIR) EAST_CUT_PCT=$(LP_EAST_CUT_PCT) \
	  $(LAYOUT_CMD) $(LP_ROUTE_DIR)/check.log scripts/check_floorplan.tcl

# The placed block has no clock tree, and SLVT exceeds 5%: both
# cases must fail.
lp_reduced_checks_bad: $(LP_FINAL_DEF) lp_reduced_abstract_bad
	@if CHECK_DB=$(LP_PLACE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(LP_PLACE_DIR)/clock_skew_bad.txt \
	    $(LAYOUT_CMD) $(LP_PLACE_DIR)/clock_skew_bad.log scripts/clock_skew.tcl \
	    > /dev/null 2>&1; then echo "lp_reduced_checks_bad: clock check passed without a tree"; exit 1; fi
	@if python3 scripts/slvt_share.py $(LP_FINAL_DIR)/$(DESIGN_TOP).v 5 > /dev/null; \
	  then echo "lp_reduced_checks_bad: SLVT check passed at 5%"; exit 1; fi
	@echo "lp_reduced_checks_bad: every bad case failed as it must"

# --------------------------------------------------------------
# Netlist simulations on the final netlist
# --------------------------------------------------------------
LP_SIM = SIM_NETLIST=$(LP_FINAL_DIR)/$(DESIGN_TOP).v SIM_CHAINS=$(LP_ROUTE_DIR)/chains.txt \
         SCAN_DIR=$(LP_DIR)/scan

lp_reduced_scan_shift lp_reduced_scan_shift_bad lp_reduced_reset_sim lp_reduced_reset_sim_bad: \
  lp_reduced_%: $(LP_FINAL_DEF) $(LP_ROUTE_DIR)/chains.txt
	$(MAKE) --no-print-directory $* $(LP_SIM)

lp_reduced_chain_sync: $(LP_FINAL_DEF) $(LP_ROUTE_DIR)/chains.txt
	python3 scripts/chain_sync_check.py $(LP_ROUTE_DIR)/chains.txt $(LP_FINAL_DIR)/$(DESIGN_TOP).v $(ACK_SYNC)

lp_reduced_powerup_netlist: $(ACK_BENCH_TB)/opah_grp_tb.sv $(LP_FINAL_DEF) $(SIM_DIR)/cells.v
	$(ECO_BENCH) --netlist $(LP_FINAL_DIR)/$(DESIGN_TOP).v $(ACK_BENCH_TB) $(LP_DIR)/powerup expect_pass

# --------------------------------------------------------------
# SRAM gating from the sign-off's per-instance power
# --------------------------------------------------------------
# The power group of the block's own sign-off, and that of the
# released reduced ECO block, whose macros are clocked on every
# cycle and must fail. Each runs in a folder of its own, so that the
# check does not depend on which whole run (make signoff or make
# release) wrote the block's sign-off folder.
LP_POWER_DIR      = $(LP_DIR)/signoff_power
RED_ECO_POWER_DIR = $(RED_ECO_DIR)/signoff_power

$(LP_POWER_DIR)/power/instances.tsv: $(LP_FINAL_GDS) $(LP_DESIGN)
	$(SIGN_TOOL) run $(LP_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only power --out $(LP_POWER_DIR)

lp_reduced_sram_gating: $(LP_POWER_DIR)/power/instances.tsv
	python3 scripts/sram_gating_check.py $(LP_POWER_DIR)

$(RED_ECO_POWER_DIR)/power/instances.tsv: $(RED_ECO_DIR)/final/$(DESIGN_TOP).gds $(ECO_DESIGN)
	$(SIGN_TOOL) run $(RED_ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only power --out $(RED_ECO_POWER_DIR)

lp_reduced_sram_gating_bad: $(RED_ECO_POWER_DIR)/power/instances.tsv
	@mkdir -p $(LP_DIR)
	@if python3 scripts/sram_gating_check.py $(RED_ECO_POWER_DIR) > $(LP_DIR)/sram_gating_bad.txt; \
	  then echo "lp_reduced_sram_gating_bad: the ungated block passed"; exit 1; \
	  else tail -3 $(LP_DIR)/sram_gating_bad.txt; echo "lp_reduced_sram_gating_bad: failed as it must"; fi

LP_OWN_CHECKS = lp_reduced_powerup_netlist:lp_reduced_powerup_netlist \
             lp_reduced_scan_shift:lp_reduced_scan_shift lp_reduced_scan_shift_bad:lp_reduced_scan_shift_bad \
             lp_reduced_reset_sim:lp_reduced_reset_sim lp_reduced_reset_sim_bad:lp_reduced_reset_sim_bad \
             lp_reduced_chain_sync:lp_reduced_chain_sync lp_reduced_abstract:lp_reduced_abstract \
             lp_reduced_checks:lp_reduced_checks lp_reduced_checks_bad:lp_reduced_checks_bad \
             lp_reduced_sram_gating:lp_reduced_sram_gating lp_reduced_sram_gating_bad:lp_reduced_sram_gating_bad \
             lp_reduced_cg_proof:lp_reduced_cg_proof macro_ce_proof:macro_ce_proof

# --------------------------------------------------------------
# Sign-off by group
# --------------------------------------------------------------
lp_reduced_signoff_%: $(LP_FINAL_GDS) $(LP_DESIGN)
	$(SIGN_TOOL) run $(LP_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only $* --out $(LP_DIR)/signoff_$*

# --------------------------------------------------------------
# Worst setup endpoints by unit, read only (STAGE = place or route)
# --------------------------------------------------------------
LP_PATHS_STAGE ?= route
lp_reduced_paths:
	CHECK_DB=$(LP_DIR)/$(LP_PATHS_STAGE)/$(DESIGN_TOP).odb FUNC_SDC=$(FUNC_SDC) CHECK_COUNT=100 \
	  CHECK_SPEF=$(if $(filter route,$(LP_PATHS_STAGE)),$(LP_ROUTE_DIR)/$(DESIGN_TOP).spef) \
	  CHECK_OUT=$(LP_DIR)/$(LP_PATHS_STAGE)/worst_paths.rpt \
	  $(LAYOUT_CMD) $(LP_DIR)/$(LP_PATHS_STAGE)/worst_paths.log scripts/path_units.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(LP_DIR)/$(LP_PATHS_STAGE)/worst_paths.log | tail -20; exit 1; }
	python3 scripts/path_units.py $(LP_DIR)/$(LP_PATHS_STAGE)/worst_paths.rpt | tee $(LP_DIR)/$(LP_PATHS_STAGE)/worst_units.txt

# --------------------------------------------------------------
# Small layout picture for the README
# --------------------------------------------------------------
lp_reduced_readme_image: $(LP_FINAL_DEF)
	mkdir -p $(LP_DIR)/img doc/images
	IMAGE_DEF=$(LP_FINAL_DEF) IMAGE_PNG=$(LP_DIR)/img/layout_lp_reduced_small.png IMAGE_RESOLUTION=0.7 \
	  $(VIEW_CMD) flow/image.tcl > $(LP_DIR)/img/image.log 2>&1
	cp $(LP_DIR)/img/layout_lp_reduced_small.png doc/images/layout_lp_reduced_small.png
