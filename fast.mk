# ==============================================================
# fast.mk   The 1.12 GHz grade of the base block (opah_grp_fast)
# ==============================================================
# The release 1.1 RTL with the register acknowledge patch (ack_src),
# synthesized at the grade's core period and laid out anew on the
# base floorplan by the base's stage scripts, in folders of its own
# under $(BUILD)/fast, with the settings below in their environment.

FAST_DIR           = $(BUILD)/fast
FAST_PERIOD_NS     = 0.8928
FAST_FUNC_SDC      = constraints/$(DESIGN_TOP)_fast_func.sdc
FAST_SHIFT_SDC     = constraints/$(DESIGN_TOP)_fast_shift.sdc
FAST_SDC_FILES     = $(FAST_FUNC_SDC) $(FAST_SHIFT_SDC) constraints/$(DESIGN_TOP)_fast_crossings.sdc
FAST_CONFIG        = signoff/$(DESIGN_TOP)_fast.toml

# Layout settings of the grade; the rest are the base's
FAST_PLACE_DENSITY    ?= $(PLACE_DENSITY)
FAST_SETUP_MARGIN_PS  ?= $(SETUP_MARGIN_PS)
FAST_HOLD_MARGIN_PS   ?= $(HOLD_MARGIN_PS)
FAST_SRAM_LEAD_PS     ?= $(SRAM_CLOCK_LEAD_PS)
FAST_LEAD_REFERENCE   ?= launchers
FAST_SYNTH_FLAVORS    ?= $(SYNTH_FLAVORS)
FAST_SYNTH_EFFORT     ?= $(SYNTH_EFFORT)

FAST_DESIGN        = $(FAST_DIR)/design.json
FAST_SYNTH_DIR     = $(FAST_DIR)/synth
FAST_FLOORPLAN_DIR = $(FAST_DIR)/floorplan
FAST_PLACE_DIR     = $(FAST_DIR)/place
FAST_CTS_DIR       = $(FAST_DIR)/cts
FAST_ROUTE_DIR     = $(FAST_DIR)/route
FAST_FINAL_DIR     = $(FAST_DIR)/final

FAST_NETLIST       = $(FAST_SYNTH_DIR)/$(DESIGN_TOP).v
FAST_FLOORPLAN_DB  = $(FAST_FLOORPLAN_DIR)/$(DESIGN_TOP).odb
FAST_PLACE_DEF     = $(FAST_PLACE_DIR)/$(DESIGN_TOP).def
FAST_CTS_DB        = $(FAST_CTS_DIR)/$(DESIGN_TOP).odb
FAST_ROUTE_DEF     = $(FAST_ROUTE_DIR)/$(DESIGN_TOP).def
FAST_FINAL_DEF     = $(FAST_FINAL_DIR)/$(DESIGN_TOP).def
FAST_FINAL_GDS     = $(FAST_FINAL_DIR)/$(DESIGN_TOP).gds

# Environment of the base's stage scripts in the grade's stages
FAST_ENV = NETLIST=$(FAST_NETLIST) SYNTH_DIR=$(FAST_SYNTH_DIR) FLOORPLAN_DIR=$(FAST_FLOORPLAN_DIR) \
           PLACE_DIR=$(FAST_PLACE_DIR) CTS_DIR=$(FAST_CTS_DIR) ROUTE_DIR=$(FAST_ROUTE_DIR) \
           FUNC_SDC=$(FAST_FUNC_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) SYNTH_SDC=$(FAST_FUNC_SDC) \
           PLACE_DENSITY=$(FAST_PLACE_DENSITY) SETUP_MARGIN_PS=$(FAST_SETUP_MARGIN_PS) \
           HOLD_MARGIN_PS=$(FAST_HOLD_MARGIN_PS) SRAM_CLOCK_LEAD_PS=$(FAST_SRAM_LEAD_PS) \
           SRAM_LEAD_REFERENCE=$(FAST_LEAD_REFERENCE) SYNC_STAGES=10 \
           SYNTH_FLAVORS="$(FAST_SYNTH_FLAVORS)" SYNTH_EFFORT=$(FAST_SYNTH_EFFORT)

.PHONY: fast fast_src fast_synth fast_floorplan fast_place fast_cts fast_route fast_early fast_equiv \
        fast_check fast_checks fast_checks_bad fast_chain_sync fast_image fast_readme_image \
        fast_powerup_netlist fast_bench_ci

fast: $(FAST_FINAL_GDS) $(FAST_DESIGN)
fast_src: $(FAST_DESIGN)
fast_synth: $(FAST_NETLIST)
fast_floorplan: $(FAST_FLOORPLAN_DB)
fast_place: $(FAST_PLACE_DEF)
fast_cts: $(FAST_CTS_DB)
fast_route: $(FAST_ROUTE_DEF)

# --------------------------------------------------------------
# Design description at the grade's core period
# --------------------------------------------------------------
$(FAST_DESIGN): $(ACK_DESIGN) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ACK_DESIGN) clk_core $(FAST_PERIOD_NS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# --------------------------------------------------------------
# Synthesis at 892.8 ps with the release's script and cell set
# --------------------------------------------------------------
$(FAST_SYNTH_DIR)/inputs.sha256: $(ACK_DESIGN) FORCE
	$(call stamp,$(ACK_RTL_FILES) $(FAST_SDC_FILES) tools/synth.tcl,$(FAST_SYNTH_FLAVORS) $(FAST_SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(FAST_NETLIST): $(FAST_SYNTH_DIR)/inputs.sha256
	$(FAST_ENV) RTL_FILES="$(ACK_RTL_FILES)" $(SYNTH_CMD) > $(FAST_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(FAST_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(FAST_SYNTH_DIR)/results.rpt
	python3 scripts/slvt_share.py $@ $(SLVT_LIMIT_PCT)

# --------------------------------------------------------------
# Floorplan: the base's die, macro field, grid and pins
# --------------------------------------------------------------
$(FAST_FLOORPLAN_DIR)/inputs.sha256: FORCE
	$(call stamp,$(FAST_NETLIST) $(FLOORPLAN_SCRIPTS),$(CELL_AREA_UM2) $(CORE_UTIL_PCT) $(CORE_ASPECT) \
	  $(EAST_CUT_PCT) $(EAST_CLEAR_PCT) $(PIN_CHANNEL_UM) $(PAIR_GAP_UM) $(SNR_IN_ROW_MIN_UM) $(MACRO_HALO_UM) \
	  $(CHANNEL_ROWS_UM) $(TAP_DISTANCE_UM) $(PDN_M5_PITCH_UM) $(PDN_M6_PITCH_UM) $(PDN_M7_WIDTH_UM) \
	  $(PDN_M7_PITCH_UM) $(PDN_M7_OFFSET_UM) 8)

$(FAST_FLOORPLAN_DB): $(FAST_NETLIST) $(FAST_FLOORPLAN_DIR)/inputs.sha256
	$(FAST_ENV) $(LAYOUT_CMD) $(FAST_FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FAST_FLOORPLAN_DIR)/floorplan.log | tail -20; exit 1; }
	@cat $(FAST_FLOORPLAN_DIR)/floorplan.txt

# --------------------------------------------------------------
# Placement with new chains
# --------------------------------------------------------------
$(FAST_PLACE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(FAST_FLOORPLAN_DB) $(FAST_SDC_FILES) $(PLACE_SCRIPTS),\
	  $(FAST_PLACE_DENSITY) $(TXB_STRIP_UM) $(SCAN_CHAINS) 1 $(MAX_FANOUT) $(FAST_SETUP_MARGIN_PS) \
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(FAST_PLACE_DEF): $(FAST_FLOORPLAN_DB) $(FAST_PLACE_DIR)/inputs.sha256
	$(FAST_ENV) $(LAYOUT_CMD) $(FAST_PLACE_DIR)/place.log flow/place.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FAST_PLACE_DIR)/place.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(FAST_PLACE_DIR)/place.log; then echo "fast place: a constraint matched nothing"; exit 1; fi
	@cat $(FAST_PLACE_DIR)/place.txt
	python3 scripts/slvt_share.py $(FAST_PLACE_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)

# --------------------------------------------------------------
# Clock trees, SRAM leads against their launching registers
# --------------------------------------------------------------
$(FAST_CTS_DIR)/inputs.sha256: FORCE
	$(call stamp,$(FAST_PLACE_DEF) $(FAST_SDC_FILES) $(CTS_SCRIPTS),$(CLOCK_RC_LAYER) $(TRUNK_BUFFER) \
	  $(CTS_MAX_SKEW_PS) $(FAST_SRAM_LEAD_PS) $(FAST_LEAD_REFERENCE) $(SRAM_CLOCK_BUFFER) $(PORT_BUFFER) \
	  $(FAST_HOLD_MARGIN_PS) $(FAST_SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT) $(CHANNEL_ROWS_UM))

$(FAST_CTS_DB): $(FAST_PLACE_DEF) $(FAST_CTS_DIR)/inputs.sha256
	$(FAST_ENV) $(LAYOUT_CMD) $(FAST_CTS_DIR)/cts.log flow/cts.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FAST_CTS_DIR)/cts.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(FAST_CTS_DIR)/cts.log; then echo "fast cts: a constraint matched nothing"; exit 1; fi
	@cat $(FAST_CTS_DIR)/cts.txt $(FAST_CTS_DIR)/sram_clocks.txt

# --------------------------------------------------------------
# Routing and fill
# --------------------------------------------------------------
$(FAST_ROUTE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(FAST_CTS_DB) $(FAST_SDC_FILES) $(ROUTE_SCRIPTS),$(CLOCK_RC_LAYER) $(FAST_HOLD_MARGIN_PS) \
	  $(FAST_SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT))

$(FAST_ROUTE_DEF): $(FAST_CTS_DB) $(FAST_ROUTE_DIR)/inputs.sha256
	$(FAST_ENV) $(LAYOUT_CMD) $(FAST_ROUTE_DIR)/route.log flow/route.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FAST_ROUTE_DIR)/route.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(FAST_ROUTE_DIR)/route.log; then echo "fast route: a constraint matched nothing"; exit 1; fi
	@cat $(FAST_ROUTE_DIR)/global.txt $(FAST_ROUTE_DIR)/route.txt

# --------------------------------------------------------------
# Final layout: DEF, netlist and merged GDS
# --------------------------------------------------------------
$(FAST_FINAL_DEF): $(FAST_ROUTE_DEF)
	@mkdir -p $(@D)
	cp $(FAST_ROUTE_DEF) $@
	cp $(FAST_ROUTE_DIR)/$(DESIGN_TOP).v $(FAST_FINAL_DIR)/$(DESIGN_TOP).v

$(FAST_FINAL_GDS): $(FAST_FINAL_DEF) flow/gds_merge.py
	$(MERGE_CMD) $(PLATFORM_DIR)/KLayout/asap7.lyt $(FAST_FINAL_DEF) $@ $(DESIGN_TOP) \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEF_FILES) $(MACRO_LEFS) -- $(GDS_FILES)

# The routed chains, traced again
$(FAST_ROUTE_DIR)/chains.txt: $(FAST_ROUTE_DEF) flow/scan_chains.tcl scripts/list_chains.tcl
	CHECK_DB=$(FAST_ROUTE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(FAST_ROUTE_DIR) \
	  $(LAYOUT_CMD) $(FAST_ROUTE_DIR)/chains.log scripts/list_chains.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FAST_ROUTE_DIR)/chains.log | tail -20; exit 1; }

# --------------------------------------------------------------
# Early checks of the placed grade, as CI runs them
# --------------------------------------------------------------
fast_early: $(FAST_PLACE_DEF) $(FAST_DESIGN)
	$(SIGN_TOOL) run $(FAST_CONFIG) -D build=$(BUILD) --early $(FAST_PLACE_DEF) --out $(FAST_DIR)/signoff_early

fast_equiv: $(FAST_PLACE_DEF) $(FAST_DESIGN)
	EQ_DESIGN=$(FAST_DESIGN) $(EQUIV_CMD) $(FAST_PLACE_DIR)/$(DESIGN_TOP).v $(FAST_SYNTH_DIR)/stages $(FAST_DIR)/equiv

fast_check: $(FAST_PLACE_DEF)
	PLACE_DIR=$(FAST_PLACE_DIR) $(LAYOUT_CMD) $(FAST_PLACE_DIR)/check.log scripts/check_floorplan.tcl

fast_image: $(FAST_PLACE_DEF)
	IMAGE_DEF=$(FAST_PLACE_DEF) IMAGE_PNG=$(FAST_PLACE_DIR)/placed.png IMAGE_RESOLUTION=0.25 \
	  $(VIEW_CMD) flow/image.tcl > $(FAST_PLACE_DIR)/image.log 2>&1

# The sign-off bench on the patched RTL at the grade's clock
fast_bench_ci: $(FAST_DESIGN)
	$(SIGN_TOOL) run $(FAST_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(FAST_DIR)/signoff_bench_ci

# --------------------------------------------------------------
# Checks of the routed grade
# --------------------------------------------------------------
FAST_SIM = SIM_NETLIST=$(FAST_FINAL_DIR)/$(DESIGN_TOP).v SIM_CHAINS=$(FAST_ROUTE_DIR)/chains.txt \
           SCAN_DIR=$(FAST_DIR)/scan

fast_scan_shift fast_scan_shift_bad fast_reset_sim fast_reset_sim_bad: fast_%: $(FAST_FINAL_DEF) \
  $(FAST_ROUTE_DIR)/chains.txt
	$(MAKE) --no-print-directory $* $(FAST_SIM)

fast_chain_sync: $(FAST_FINAL_DEF) $(FAST_ROUTE_DIR)/chains.txt
	python3 scripts/chain_sync_check.py $(FAST_ROUTE_DIR)/chains.txt $(FAST_FINAL_DIR)/$(DESIGN_TOP).v $(ACK_SYNC)

fast_powerup_netlist: $(ACK_BENCH_TB)/opah_grp_tb.sv $(FAST_FINAL_DEF)
	$(ECO_BENCH) --netlist $(FAST_FINAL_DIR)/$(DESIGN_TOP).v $(ACK_BENCH_TB) $(FAST_DIR)/powerup expect_pass

fast_checks: $(FAST_FINAL_GDS)
	CHECK_DB=$(FAST_ROUTE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(FAST_ROUTE_DIR)/clock_skew.txt FUNC_SDC=$(FAST_FUNC_SDC) \
	  $(LAYOUT_CMD) $(FAST_ROUTE_DIR)/clock_skew.log scripts/clock_skew.tcl
	python3 scripts/def_check.py $(FAST_FINAL_DEF) --lef $(LEF_FILES) $(MACRO_LEFS) \
	  --layers M1-M7 --max-util 70
	python3 scripts/slvt_share.py $(FAST_FINAL_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)
	PLACE_DIR=$(FAST_ROUTE_DIR) $(LAYOUT_CMD) $(FAST_ROUTE_DIR)/check.log scripts/check_floorplan.tcl

# The placed grade has no clock tree and SLVT over 5% of its cells:
# both cases must fail.
fast_checks_bad: $(FAST_FINAL_DEF)
	@if CHECK_DB=$(FAST_PLACE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(FAST_PLACE_DIR)/clock_skew_bad.txt \
	    FUNC_SDC=$(FAST_FUNC_SDC) $(LAYOUT_CMD) $(FAST_PLACE_DIR)/clock_skew_bad.log scripts/clock_skew.tcl \
	    > /dev/null 2>&1; then echo "fast_checks_bad: clock check passed without a tree"; exit 1; fi
	@if python3 scripts/slvt_share.py $(FAST_FINAL_DIR)/$(DESIGN_TOP).v 5 > /dev/null; \
	  then echo "fast_checks_bad: SLVT check passed at 5%"; exit 1; fi
	@echo "fast_checks_bad: every bad case failed as it must"

# --------------------------------------------------------------
# Sign-off of the grade, by group
# --------------------------------------------------------------
fast_signoff_%: $(FAST_FINAL_GDS) $(FAST_DESIGN)
	$(SIGN_TOOL) run $(FAST_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only $* --out $(FAST_DIR)/signoff_$*

FAST_OWN_CHECKS = fast_powerup_netlist:fast_powerup_netlist \
             fast_scan_shift:fast_scan_shift fast_scan_shift_bad:fast_scan_shift_bad \
             fast_reset_sim:fast_reset_sim fast_reset_sim_bad:fast_reset_sim_bad \
             fast_chain_sync:fast_chain_sync fast_checks:fast_checks fast_checks_bad:fast_checks_bad

# --------------------------------------------------------------
# Worst setup endpoints by unit, read only (STAGE = place or route)
# --------------------------------------------------------------
FAST_PATHS_STAGE ?= route
fast_paths:
	CHECK_DB=$(FAST_DIR)/$(FAST_PATHS_STAGE)/$(DESIGN_TOP).odb FUNC_SDC=$(FAST_FUNC_SDC) CHECK_COUNT=100 \
	  CHECK_SPEF=$(if $(filter route,$(FAST_PATHS_STAGE)),$(FAST_ROUTE_DIR)/$(DESIGN_TOP).spef) \
	  CHECK_OUT=$(FAST_DIR)/$(FAST_PATHS_STAGE)/worst_paths.rpt \
	  $(LAYOUT_CMD) $(FAST_DIR)/$(FAST_PATHS_STAGE)/worst_paths.log scripts/path_units.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FAST_DIR)/$(FAST_PATHS_STAGE)/worst_paths.log | tail -20; exit 1; }
	python3 scripts/path_units.py $(FAST_DIR)/$(FAST_PATHS_STAGE)/worst_paths.rpt | tee $(FAST_DIR)/$(FAST_PATHS_STAGE)/worst_units.txt

# --------------------------------------------------------------
# Small layout picture of the grade for the README
# --------------------------------------------------------------
fast_readme_image: $(FAST_FINAL_DEF)
	mkdir -p $(FAST_DIR)/img doc/images
	IMAGE_DEF=$(FAST_FINAL_DEF) IMAGE_PNG=$(FAST_DIR)/img/layout_fast_small.png IMAGE_RESOLUTION=0.7 \
	  $(VIEW_CMD) flow/image.tcl > $(FAST_DIR)/img/image.log 2>&1
	cp $(FAST_DIR)/img/layout_fast_small.png doc/images/layout_fast_small.png
