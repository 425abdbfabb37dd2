# ==============================================================
# fast_reduced.mk   The 1.12 GHz grade in the reduced outline
# ==============================================================
# The grade's routed netlist, frozen, laid out again with the east
# edge of the released reduced block (opah_grp_fast_reduced): the
# reduced flow of the outline change, started from the grade instead
# of the base, with the grade's constraints and layout settings.
# Every stage runs the base's script in a folder of its own under
# $(BUILD)/fast_reduced.

FRED_DIR            = $(BUILD)/fast_reduced
FRED_EAST_CUT_PCT  ?= $(RED_EAST_CUT_PCT)
FRED_PLACE_DENSITY ?= $(FAST_PLACE_DENSITY)
FRED_SETUP_MARGIN_PS ?= $(FAST_SETUP_MARGIN_PS)
FRED_HOLD_MARGIN_PS  ?= $(FAST_HOLD_MARGIN_PS)
FRED_SRAM_LEAD_PS    ?= $(FAST_SRAM_LEAD_PS)
FRED_LEAD_REFERENCE  ?= $(FAST_LEAD_REFERENCE)

FRED_FLOORPLAN_DIR  = $(FRED_DIR)/floorplan
FRED_PLACE_DIR      = $(FRED_DIR)/place
FRED_CTS_DIR        = $(FRED_DIR)/cts
FRED_ROUTE_DIR      = $(FRED_DIR)/route
FRED_FINAL_DIR      = $(FRED_DIR)/final

# The grade's routed netlist and the chain list of its stitching
FRED_START          = $(FAST_FINAL_DIR)/$(DESIGN_TOP).v
FRED_GRADE_CHAINS   = $(FAST_PLACE_DIR)/chains.txt
# The grade's hand-off netlist: its final netlist without taps and
# fill, the reference of this block's equivalence (files.synth)
FRED_HANDOFF        = $(FAST_FINAL_DIR)/$(DESIGN_TOP)_handoff.v

FRED_NETLIST        = $(FRED_FLOORPLAN_DIR)/start.v
FRED_FLOORPLAN_DB   = $(FRED_FLOORPLAN_DIR)/$(DESIGN_TOP).odb
FRED_PLACE_DEF      = $(FRED_PLACE_DIR)/$(DESIGN_TOP).def
FRED_CTS_DB         = $(FRED_CTS_DIR)/$(DESIGN_TOP).odb
FRED_ROUTE_DEF      = $(FRED_ROUTE_DIR)/$(DESIGN_TOP).def
FRED_FINAL_DEF      = $(FRED_FINAL_DIR)/$(DESIGN_TOP).def
FRED_FINAL_GDS      = $(FRED_FINAL_DIR)/$(DESIGN_TOP).gds
FRED_CONFIG         = signoff/$(DESIGN_TOP)_fast_reduced.toml

# Environment of the base's stage scripts: the grade's constraints
# and settings, the reduced east edge, the frozen netlist's chains
# and a hook that keeps its logic
FRED_ENV = NETLIST=$(FRED_NETLIST) FLOORPLAN_DIR=$(FRED_FLOORPLAN_DIR) PLACE_DIR=$(FRED_PLACE_DIR) \
           CTS_DIR=$(FRED_CTS_DIR) ROUTE_DIR=$(FRED_ROUTE_DIR) EAST_CUT_PCT=$(FRED_EAST_CUT_PCT) \
           FUNC_SDC=$(FAST_FUNC_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) \
           PLACE_DENSITY=$(FRED_PLACE_DENSITY) SETUP_MARGIN_PS=$(FRED_SETUP_MARGIN_PS) \
           HOLD_MARGIN_PS=$(FRED_HOLD_MARGIN_PS) SRAM_CLOCK_LEAD_PS=$(FRED_SRAM_LEAD_PS) \
           SRAM_LEAD_REFERENCE=$(FRED_LEAD_REFERENCE) SYNC_STAGES=10 \
           SCAN_STITCH=0 FLOORPLAN_HOOK=$(RED_HOOK)

.PHONY: fast_reduced fast_reduced_floorplan fast_reduced_place fast_reduced_cts fast_reduced_route \
        fast_reduced_handoff fast_reduced_chains fast_reduced_chains_bad fast_reduced_pins \
        fast_reduced_abstract fast_reduced_abstract_bad fast_reduced_abstract_files fast_reduced_checks fast_reduced_checks_bad \
        fast_reduced_chain_sync fast_reduced_powerup_netlist fast_reduced_paths \
        fast_reduced_readme_image

# The frozen comparison reads the released reduced block's layout
fast_reduced: $(FRED_FINAL_GDS) $(FRED_HANDOFF) $(FAST_DESIGN) $(RED_FINAL_DEF)
fast_reduced_floorplan: $(FRED_FLOORPLAN_DB)
fast_reduced_place: $(FRED_PLACE_DEF)
fast_reduced_cts: $(FRED_CTS_DB)
fast_reduced_route: $(FRED_ROUTE_DEF)
fast_reduced_handoff: $(FRED_HANDOFF)

# --------------------------------------------------------------
# The grade's hand-off netlist
# --------------------------------------------------------------
$(FRED_HANDOFF): $(FAST_FINAL_DEF) flow/handoff_netlist.tcl flow/libs.tcl
	HANDOFF_IN=$(FAST_FINAL_DIR)/$(DESIGN_TOP).v HANDOFF_OUT=$@ \
	  $(LAYOUT_CMD) $(FAST_FINAL_DIR)/handoff.log flow/handoff_netlist.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FAST_FINAL_DIR)/handoff.log | tail -20; exit 1; }
	@grep "handoff_netlist:" $(FAST_FINAL_DIR)/handoff.log

# --------------------------------------------------------------
# Start netlist and floorplan
# --------------------------------------------------------------
# The start is the logic of the routed grade: buffers, trees, taps
# and fill go, and every repair keeps the logic (RED_HOOK).
$(FRED_NETLIST): $(FAST_FINAL_DEF) flow/frozen_start.tcl flow/libs.tcl
	@mkdir -p $(@D)
	START_NETLIST=$(FRED_START) NETLIST=$@ \
	  $(LAYOUT_CMD) $(FRED_FLOORPLAN_DIR)/start.log flow/frozen_start.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FRED_FLOORPLAN_DIR)/start.log | tail -20; exit 1; }
	@grep "frozen_start:" $(FRED_FLOORPLAN_DIR)/start.log

$(FRED_FLOORPLAN_DIR)/inputs.sha256: FORCE
	$(call stamp,$(FRED_NETLIST) $(FLOORPLAN_SCRIPTS) $(RED_HOOK),$(CELL_AREA_UM2) $(CORE_UTIL_PCT) $(CORE_ASPECT) \
	  $(FRED_EAST_CUT_PCT) $(EAST_CLEAR_PCT) $(PIN_CHANNEL_UM) $(PAIR_GAP_UM) $(SNR_IN_ROW_MIN_UM) $(MACRO_HALO_UM) \
	  $(CHANNEL_ROWS_UM) $(TAP_DISTANCE_UM) $(PDN_M5_PITCH_UM) $(PDN_M6_PITCH_UM) $(PDN_M7_WIDTH_UM) \
	  $(PDN_M7_PITCH_UM) $(PDN_M7_OFFSET_UM) 0 8)

$(FRED_FLOORPLAN_DB): $(FRED_NETLIST) $(FRED_FLOORPLAN_DIR)/inputs.sha256
	$(FRED_ENV) $(LAYOUT_CMD) $(FRED_FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FRED_FLOORPLAN_DIR)/floorplan.log | tail -20; exit 1; }
	@cat $(FRED_FLOORPLAN_DIR)/floorplan.txt

# --------------------------------------------------------------
# Placement, keeping the grade's chains
# --------------------------------------------------------------
$(FRED_PLACE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(FRED_FLOORPLAN_DB) $(FAST_SDC_FILES) $(PLACE_SCRIPTS) flow/scan_chains.tcl,\
	  $(FRED_PLACE_DENSITY) $(TXB_STRIP_UM) $(SCAN_CHAINS) 0 $(MAX_FANOUT) $(FRED_SETUP_MARGIN_PS) \
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(FRED_PLACE_DEF): $(FRED_FLOORPLAN_DB) $(FRED_PLACE_DIR)/inputs.sha256
	$(FRED_ENV) $(LAYOUT_CMD) $(FRED_PLACE_DIR)/place.log flow/place.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FRED_PLACE_DIR)/place.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(FRED_PLACE_DIR)/place.log; then echo "fast_reduced place: a constraint matched nothing"; exit 1; fi
	@cat $(FRED_PLACE_DIR)/place.txt
	python3 scripts/slvt_share.py $(FRED_PLACE_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)

# --------------------------------------------------------------
# Clock trees, SRAM leads against their launching registers
# --------------------------------------------------------------
$(FRED_CTS_DIR)/inputs.sha256: FORCE
	$(call stamp,$(FRED_PLACE_DEF) $(FAST_SDC_FILES) $(CTS_SCRIPTS),$(CLOCK_RC_LAYER) $(TRUNK_BUFFER) \
	  $(CTS_MAX_SKEW_PS) $(FRED_SRAM_LEAD_PS) $(FRED_LEAD_REFERENCE) $(SRAM_CLOCK_BUFFER) $(PORT_BUFFER) \
	  $(FRED_HOLD_MARGIN_PS) $(FRED_SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT) $(CHANNEL_ROWS_UM))

$(FRED_CTS_DB): $(FRED_PLACE_DEF) $(FRED_CTS_DIR)/inputs.sha256
	$(FRED_ENV) $(LAYOUT_CMD) $(FRED_CTS_DIR)/cts.log flow/cts.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FRED_CTS_DIR)/cts.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(FRED_CTS_DIR)/cts.log; then echo "fast_reduced cts: a constraint matched nothing"; exit 1; fi
	@cat $(FRED_CTS_DIR)/cts.txt $(FRED_CTS_DIR)/sram_clocks.txt

# --------------------------------------------------------------
# Routing and fill
# --------------------------------------------------------------
$(FRED_ROUTE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(FRED_CTS_DB) $(FAST_SDC_FILES) $(ROUTE_SCRIPTS),$(CLOCK_RC_LAYER) $(FRED_HOLD_MARGIN_PS) \
	  $(FRED_SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT))

$(FRED_ROUTE_DEF): $(FRED_CTS_DB) $(FRED_ROUTE_DIR)/inputs.sha256
	$(FRED_ENV) $(LAYOUT_CMD) $(FRED_ROUTE_DIR)/route.log flow/route.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FRED_ROUTE_DIR)/route.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(FRED_ROUTE_DIR)/route.log; then echo "fast_reduced route: a constraint matched nothing"; exit 1; fi
	@cat $(FRED_ROUTE_DIR)/global.txt $(FRED_ROUTE_DIR)/route.txt

# --------------------------------------------------------------
# Final layout: DEF, netlist and merged GDS
# --------------------------------------------------------------
$(FRED_FINAL_DEF): $(FRED_ROUTE_DEF)
	@mkdir -p $(@D)
	cp $(FRED_ROUTE_DEF) $@
	cp $(FRED_ROUTE_DIR)/$(DESIGN_TOP).v $(FRED_FINAL_DIR)/$(DESIGN_TOP).v

$(FRED_FINAL_GDS): $(FRED_FINAL_DEF) flow/gds_merge.py
	$(MERGE_CMD) $(PLATFORM_DIR)/KLayout/asap7.lyt $(FRED_FINAL_DEF) $@ $(DESIGN_TOP) \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEF_FILES) $(MACRO_LEFS) -- $(GDS_FILES)

# --------------------------------------------------------------
# Chains against the grade's, east pins, abstract
# --------------------------------------------------------------
$(FRED_ROUTE_DIR)/chains.txt: $(FRED_ROUTE_DEF) flow/scan_chains.tcl scripts/list_chains.tcl
	CHECK_DB=$(FRED_ROUTE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(FRED_ROUTE_DIR) \
	  $(LAYOUT_CMD) $(FRED_ROUTE_DIR)/chains.log scripts/list_chains.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FRED_ROUTE_DIR)/chains.log | tail -20; exit 1; }

fast_reduced_chains: $(FAST_PLACE_DEF) $(FRED_PLACE_DEF) $(FRED_ROUTE_DIR)/chains.txt
	python3 scripts/compare_chains.py $(FRED_GRADE_CHAINS) $(FRED_PLACE_DIR)/chains.txt
	python3 scripts/compare_chains.py $(FRED_GRADE_CHAINS) $(FRED_ROUTE_DIR)/chains.txt

# The released reduced block's chains are not the grade's: the
# comparison must fail.
fast_reduced_chains_bad: $(FAST_PLACE_DEF) $(RED_ROUTE_DIR)/chains.txt
	@if python3 scripts/compare_chains.py $(FRED_GRADE_CHAINS) $(RED_ROUTE_DIR)/chains.txt > /dev/null; \
	  then echo "fast_reduced_chains_bad: the released reduced block's chains passed"; exit 1; \
	  else echo "fast_reduced_chains_bad: failed as it must"; fi

# East pins against the grade in the base outline
fast_reduced_pins: $(FAST_FINAL_DEF) $(FRED_FINAL_DEF)
	python3 scripts/east_pins.py $(FAST_FINAL_DEF) $(FRED_FINAL_DEF)

# The committed abstract equals the released reduced block's but for
# its first line; the grade's abstract in the base outline must fail.
ABSTRACT_SAME = tail -n +2 $(1) | cmp -s - <(tail -n +2 $(2))
ABSTRACT_FILES = views/$(DESIGN_TOP)_fast_reduced.lef views/$(DESIGN_TOP)_reduced.lef views/$(DESIGN_TOP)_fast.lef
fast_reduced_abstract fast_reduced_abstract_bad: fast_reduced_abstract_files
fast_reduced_abstract_files:
	@for file in $(ABSTRACT_FILES); do \
	  grep -q "^  PIN " $$file || { echo "fast_reduced_abstract: no abstract in $$file"; exit 1; }; done

fast_reduced_abstract:
	@if $(call ABSTRACT_SAME,views/$(DESIGN_TOP)_fast_reduced.lef,views/$(DESIGN_TOP)_reduced.lef); \
	  then echo "fast_reduced_abstract: equal to the released reduced block's beyond the first line"; \
	  else echo "fast_reduced_abstract: differs from the released reduced block's"; exit 1; fi

fast_reduced_abstract_bad:
	@if $(call ABSTRACT_SAME,views/$(DESIGN_TOP)_fast.lef,views/$(DESIGN_TOP)_reduced.lef); \
	  then echo "fast_reduced_abstract_bad: the base outline's abstract passed"; exit 1; \
	  else echo "fast_reduced_abstract_bad: failed as it must"; fi

# --------------------------------------------------------------
# Checks of the layout, as for the other blocks
# --------------------------------------------------------------
fast_reduced_checks: $(FRED_FINAL_GDS) fast_reduced_chains fast_reduced_pins
	CHECK_DB=$(FRED_ROUTE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(FRED_ROUTE_DIR)/clock_skew.txt FUNC_SDC=$(FAST_FUNC_SDC) \
	  $(LAYOUT_CMD) $(FRED_ROUTE_DIR)/clock_skew.log scripts/clock_skew.tcl
	python3 scripts/def_check.py $(FRED_FINAL_DEF) --lef $(LEF_FILES) $(MACRO_LEFS) \
	  --layers M1-M7 --max-util 70
	python3 scripts/slvt_share.py $(FRED_FINAL_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)
	PLACE_DIR=$(FRED_ROUTE_DIR) EAST_CUT_PCT=$(FRED_EAST_CUT_PCT) \
	  $(LAYOUT_CMD) $(FRED_ROUTE_DIR)/check.log scripts/check_floorplan.tcl

# The placed block has no clock tree, the chains of the released
# reduced block are not the grade's, and SLVT exceeds 5%: every case
# must fail.
fast_reduced_checks_bad: $(FRED_FINAL_DEF) fast_reduced_chains_bad fast_reduced_abstract_bad
	@if CHECK_DB=$(FRED_PLACE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(FRED_PLACE_DIR)/clock_skew_bad.txt \
	    FUNC_SDC=$(FAST_FUNC_SDC) $(LAYOUT_CMD) $(FRED_PLACE_DIR)/clock_skew_bad.log scripts/clock_skew.tcl \
	    > /dev/null 2>&1; then echo "fast_reduced_checks_bad: clock check passed without a tree"; exit 1; fi
	@if python3 scripts/slvt_share.py $(FRED_FINAL_DIR)/$(DESIGN_TOP).v 5 > /dev/null; \
	  then echo "fast_reduced_checks_bad: SLVT check passed at 5%"; exit 1; fi
	@echo "fast_reduced_checks_bad: every bad case failed as it must"

# --------------------------------------------------------------
# Netlist simulations on the final netlist
# --------------------------------------------------------------
FRED_SIM = SIM_NETLIST=$(FRED_FINAL_DIR)/$(DESIGN_TOP).v SIM_CHAINS=$(FRED_ROUTE_DIR)/chains.txt \
           SCAN_DIR=$(FRED_DIR)/scan

fast_reduced_scan_shift fast_reduced_scan_shift_bad fast_reduced_reset_sim fast_reduced_reset_sim_bad: \
  fast_reduced_%: $(FRED_FINAL_DEF) $(FRED_ROUTE_DIR)/chains.txt
	$(MAKE) --no-print-directory $* $(FRED_SIM)

fast_reduced_chain_sync: $(FRED_FINAL_DEF) $(FRED_ROUTE_DIR)/chains.txt
	python3 scripts/chain_sync_check.py $(FRED_ROUTE_DIR)/chains.txt $(FRED_FINAL_DIR)/$(DESIGN_TOP).v $(ACK_SYNC)

fast_reduced_powerup_netlist: $(ACK_BENCH_TB)/opah_grp_tb.sv $(FRED_FINAL_DEF)
	$(ECO_BENCH) --netlist $(FRED_FINAL_DIR)/$(DESIGN_TOP).v $(ACK_BENCH_TB) $(FRED_DIR)/powerup expect_pass

FRED_OWN_CHECKS = fast_reduced_powerup_netlist:fast_reduced_powerup_netlist \
             fast_reduced_scan_shift:fast_reduced_scan_shift fast_reduced_scan_shift_bad:fast_reduced_scan_shift_bad \
             fast_reduced_reset_sim:fast_reduced_reset_sim fast_reduced_reset_sim_bad:fast_reduced_reset_sim_bad \
             fast_reduced_chain_sync:fast_reduced_chain_sync fast_reduced_abstract:fast_reduced_abstract \
             fast_reduced_checks:fast_reduced_checks fast_reduced_checks_bad:fast_reduced_checks_bad

# --------------------------------------------------------------
# Sign-off by group
# --------------------------------------------------------------
fast_reduced_signoff_%: $(FRED_FINAL_GDS) $(FRED_HANDOFF) $(FAST_DESIGN)
	$(SIGN_TOOL) run $(FRED_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only $* --out $(FRED_DIR)/signoff_$*

# --------------------------------------------------------------
# Worst setup endpoints by unit, read only (STAGE = place or route)
# --------------------------------------------------------------
FRED_PATHS_STAGE ?= route
fast_reduced_paths:
	CHECK_DB=$(FRED_DIR)/$(FRED_PATHS_STAGE)/$(DESIGN_TOP).odb FUNC_SDC=$(FAST_FUNC_SDC) CHECK_COUNT=100 \
	  CHECK_SPEF=$(if $(filter route,$(FRED_PATHS_STAGE)),$(FRED_ROUTE_DIR)/$(DESIGN_TOP).spef) \
	  CHECK_OUT=$(FRED_DIR)/$(FRED_PATHS_STAGE)/worst_paths.rpt \
	  $(LAYOUT_CMD) $(FRED_DIR)/$(FRED_PATHS_STAGE)/worst_paths.log scripts/path_units.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FRED_DIR)/$(FRED_PATHS_STAGE)/worst_paths.log | tail -20; exit 1; }
	python3 scripts/path_units.py $(FRED_DIR)/$(FRED_PATHS_STAGE)/worst_paths.rpt | tee $(FRED_DIR)/$(FRED_PATHS_STAGE)/worst_units.txt

# --------------------------------------------------------------
# Small layout picture for the README
# --------------------------------------------------------------
fast_reduced_readme_image: $(FRED_FINAL_DEF)
	mkdir -p $(FRED_DIR)/img doc/images
	IMAGE_DEF=$(FRED_FINAL_DEF) IMAGE_PNG=$(FRED_DIR)/img/layout_fast_reduced_small.png IMAGE_RESOLUTION=0.7 \
	  $(VIEW_CMD) flow/image.tcl > $(FRED_DIR)/img/image.log 2>&1
	cp $(FRED_DIR)/img/layout_fast_reduced_small.png doc/images/layout_fast_reduced_small.png
