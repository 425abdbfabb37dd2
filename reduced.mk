# ==============================================================
# reduced.mk   Reduced outline from the frozen base netlist
# ==============================================================
# Every stage runs the base's script in its own folder under
# $(BUILD)/reduced, with the settings below in its environment.

RED_DIR            = $(BUILD)/reduced
RED_EAST_CUT_PCT  ?= 4
RED_PLACE_DENSITY ?= $(PLACE_DENSITY)

RED_FLOORPLAN_DIR  = $(RED_DIR)/floorplan
RED_PLACE_DIR      = $(RED_DIR)/place
RED_CTS_DIR        = $(RED_DIR)/cts
RED_ROUTE_DIR      = $(RED_DIR)/route
RED_FINAL_DIR      = $(RED_DIR)/final

BASE_NETLIST      := $(FINAL_DIR)/$(DESIGN_TOP).v
BASE_CHAINS       := $(PLACE_DIR)/chains.txt
RED_NETLIST        = $(RED_FLOORPLAN_DIR)/start.v
RED_FLOORPLAN_DB   = $(RED_FLOORPLAN_DIR)/$(DESIGN_TOP).odb
RED_PLACE_DEF      = $(RED_PLACE_DIR)/$(DESIGN_TOP).def
RED_CTS_DB         = $(RED_CTS_DIR)/$(DESIGN_TOP).odb
RED_ROUTE_DEF      = $(RED_ROUTE_DIR)/$(DESIGN_TOP).def
RED_FINAL_DEF      = $(RED_FINAL_DIR)/$(DESIGN_TOP).def
RED_FINAL_GDS      = $(RED_FINAL_DIR)/$(DESIGN_TOP).gds
RED_CONFIG         = signoff/$(DESIGN_TOP)_reduced.toml

# Environment of the base's stage scripts in the reduced stages
RED_HOOK           = tools/keep_logic.tcl
RED_ENV = NETLIST=$(RED_NETLIST) FLOORPLAN_DIR=$(RED_FLOORPLAN_DIR) PLACE_DIR=$(RED_PLACE_DIR) \
          CTS_DIR=$(RED_CTS_DIR) ROUTE_DIR=$(RED_ROUTE_DIR) EAST_CUT_PCT=$(RED_EAST_CUT_PCT) \
          PLACE_DENSITY=$(RED_PLACE_DENSITY) SCAN_STITCH=0 FLOORPLAN_HOOK=$(RED_HOOK)

.PHONY: reduced reduced_floorplan reduced_place reduced_cts reduced_route reduced_checks reduced_checks_bad \
        reduced_chains reduced_chains_bad reduced_pins reduced_pins_bad reduced_signoff_frozen reduced_signoff_timing \
        readme_image_reduced

reduced: $(RED_FINAL_GDS)
reduced_floorplan: $(RED_FLOORPLAN_DB)
reduced_place: $(RED_PLACE_DEF)
reduced_cts: $(RED_CTS_DB)
reduced_route: $(RED_ROUTE_DEF)

# --------------------------------------------------------------
# Start netlist and floorplan
# --------------------------------------------------------------
# The start is the logic of the routed base, which the frozen
# comparison takes as its reference. Its scan flops are swapped and
# stitched, and the base's repairs after the clock tree rebuilt some
# of its cones, so the placed netlist would differ from it. Buffers,
# trees, taps and fill go, and every repair keeps the logic (RED_HOOK).
$(RED_NETLIST): $(FINAL_DEF) flow/frozen_start.tcl flow/libs.tcl
	@mkdir -p $(@D)
	START_NETLIST=$(BASE_NETLIST) NETLIST=$@ \
	  $(LAYOUT_CMD) $(RED_FLOORPLAN_DIR)/start.log flow/frozen_start.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(RED_FLOORPLAN_DIR)/start.log | tail -20; exit 1; }
	@grep "frozen_start:" $(RED_FLOORPLAN_DIR)/start.log

$(RED_FLOORPLAN_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RED_NETLIST) $(FLOORPLAN_SCRIPTS) $(RED_HOOK),$(CELL_AREA_UM2) $(CORE_UTIL_PCT) $(CORE_ASPECT) \
	  $(RED_EAST_CUT_PCT) $(EAST_CLEAR_PCT) $(PIN_CHANNEL_UM) $(PAIR_GAP_UM) $(SNR_IN_ROW_MIN_UM) $(MACRO_HALO_UM) \
	  $(CHANNEL_ROWS_UM) $(TAP_DISTANCE_UM) $(PDN_M5_PITCH_UM) $(PDN_M6_PITCH_UM) $(PDN_M7_WIDTH_UM) \
	  $(PDN_M7_PITCH_UM) $(PDN_M7_OFFSET_UM) 0)

$(RED_FLOORPLAN_DB): $(RED_NETLIST) $(RED_FLOORPLAN_DIR)/inputs.sha256
	$(RED_ENV) $(LAYOUT_CMD) $(RED_FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(RED_FLOORPLAN_DIR)/floorplan.log | tail -20; exit 1; }
	@cat $(RED_FLOORPLAN_DIR)/floorplan.txt

# --------------------------------------------------------------
# Placement without stitching
# --------------------------------------------------------------
$(RED_PLACE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RED_FLOORPLAN_DB) $(FUNC_SDC) constraints/opah_grp_crossings.sdc $(PLACE_SCRIPTS) flow/scan_chains.tcl,\
	  $(RED_PLACE_DENSITY) $(TXB_STRIP_UM) $(SCAN_CHAINS) 0 $(MAX_FANOUT) $(SETUP_MARGIN_PS) \
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(RED_PLACE_DEF): $(RED_FLOORPLAN_DB) $(RED_PLACE_DIR)/inputs.sha256
	$(RED_ENV) $(LAYOUT_CMD) $(RED_PLACE_DIR)/place.log flow/place.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(RED_PLACE_DIR)/place.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(RED_PLACE_DIR)/place.log; then echo "reduced place: a constraint matched nothing"; exit 1; fi
	@cat $(RED_PLACE_DIR)/place.txt
	python3 scripts/slvt_share.py $(RED_PLACE_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)

# --------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------
$(RED_CTS_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RED_PLACE_DEF) $(SDC_FILES) $(CTS_SCRIPTS),$(CLOCK_RC_LAYER) $(TRUNK_BUFFER) \
	  $(CTS_MAX_SKEW_PS) $(SRAM_CLOCK_LEAD_PS) $(SRAM_CLOCK_BUFFER) $(PORT_BUFFER) $(HOLD_MARGIN_PS) $(SETUP_MARGIN_PS) \
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT) $(CHANNEL_ROWS_UM))

$(RED_CTS_DB): $(RED_PLACE_DEF) $(RED_CTS_DIR)/inputs.sha256
	$(RED_ENV) $(LAYOUT_CMD) $(RED_CTS_DIR)/cts.log flow/cts.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(RED_CTS_DIR)/cts.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(RED_CTS_DIR)/cts.log; then echo "reduced cts: a constraint matched nothing"; exit 1; fi
	@cat $(RED_CTS_DIR)/cts.txt $(RED_CTS_DIR)/sram_clocks.txt

# --------------------------------------------------------------
# Routing and fill
# --------------------------------------------------------------
$(RED_ROUTE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RED_CTS_DB) $(SDC_FILES) $(ROUTE_SCRIPTS),$(CLOCK_RC_LAYER) $(HOLD_MARGIN_PS) \
	  $(SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT))

$(RED_ROUTE_DEF): $(RED_CTS_DB) $(RED_ROUTE_DIR)/inputs.sha256
	$(RED_ENV) $(LAYOUT_CMD) $(RED_ROUTE_DIR)/route.log flow/route.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(RED_ROUTE_DIR)/route.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(RED_ROUTE_DIR)/route.log; then echo "reduced route: a constraint matched nothing"; exit 1; fi
	@cat $(RED_ROUTE_DIR)/global.txt $(RED_ROUTE_DIR)/route.txt

# --------------------------------------------------------------
# Final layout: DEF, netlist and merged GDS
# --------------------------------------------------------------
$(RED_FINAL_DEF): $(RED_ROUTE_DEF)
	@mkdir -p $(@D)
	cp $(RED_ROUTE_DEF) $@
	cp $(RED_ROUTE_DIR)/$(DESIGN_TOP).v $(RED_FINAL_DIR)/$(DESIGN_TOP).v

$(RED_FINAL_GDS): $(RED_FINAL_DEF) flow/gds_merge.py
	$(MERGE_CMD) $(PLATFORM_DIR)/KLayout/asap7.lyt $(RED_FINAL_DEF) $@ $(DESIGN_TOP) \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEF_FILES) $(MACRO_LEFS) -- $(GDS_FILES)

# --------------------------------------------------------------
# Chains and east pins against the base
# --------------------------------------------------------------
# The routed list is traced again, since repair after placement
# may buffer the chains.
$(RED_ROUTE_DIR)/chains.txt: $(RED_ROUTE_DEF) flow/scan_chains.tcl scripts/list_chains.tcl
	CHECK_DB=$(RED_ROUTE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(RED_ROUTE_DIR) \
	  $(LAYOUT_CMD) $(RED_ROUTE_DIR)/chains.log scripts/list_chains.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(RED_ROUTE_DIR)/chains.log | tail -20; exit 1; }

reduced_chains: $(PLACE_DEF) $(RED_PLACE_DEF) $(RED_ROUTE_DIR)/chains.txt
	python3 scripts/compare_chains.py $(BASE_CHAINS) $(RED_PLACE_DIR)/chains.txt
	python3 scripts/compare_chains.py $(BASE_CHAINS) $(RED_ROUTE_DIR)/chains.txt

# Two flops of one chain trade places: the comparison must fail.
reduced_chains_bad:
	@if python3 scripts/compare_chains.py tests/cases/chains_base_excerpt.txt tests/cases/chains_swapped.txt; \
	  then echo "reduced_chains_bad: the swapped chain passed"; exit 1; \
	  else echo "reduced_chains_bad: failed as it must"; fi

reduced_pins: $(FINAL_DEF) $(RED_FINAL_DEF)
	python3 scripts/east_pins.py $(FINAL_DEF) $(RED_FINAL_DEF)

# The reduced east pins with chw_data[64] moved from M4 to M6
reduced_pins_bad: $(FINAL_DEF)
	@if python3 scripts/east_pins.py $(FINAL_DEF) tests/cases/east_pins_bad.def; \
	  then echo "reduced_pins_bad: the pin on another layer passed"; exit 1; \
	  else echo "reduced_pins_bad: failed as it must"; fi

# --------------------------------------------------------------
# Checks of the layout, as for the base
# --------------------------------------------------------------
reduced_checks: $(RED_FINAL_GDS) reduced_chains reduced_pins
	CHECK_DB=$(RED_ROUTE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(RED_ROUTE_DIR)/clock_skew.txt \
	  $(LAYOUT_CMD) $(RED_ROUTE_DIR)/clock_skew.log scripts/clock_skew.tcl
	python3 scripts/def_check.py $(RED_FINAL_DEF) --lef $(LEF_FILES) $(MACRO_LEFS) \
	  --layers M1-M7 --max-util 70
	python3 scripts/slvt_share.py $(RED_FINAL_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)
	PLACE_DIR=$(RED_ROUTE_DIR) EAST_CUT_PCT=$(RED_EAST_CUT_PCT) \
	  $(LAYOUT_CMD) $(RED_ROUTE_DIR)/check.log scripts/check_floorplan.tcl

reduced_checks_bad: reduced_chains_bad reduced_pins_bad

# --------------------------------------------------------------
# Sign-off of the reduced block, by group
# --------------------------------------------------------------
reduced_signoff_frozen reduced_signoff_timing: reduced_signoff_%: $(RED_FINAL_GDS) $(FINAL_DEF)
	$(SIGN_TOOL) run $(RED_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only $* --out $(RED_DIR)/signoff_$*

# --------------------------------------------------------------
# Netlist simulations on the reduced final netlist
# --------------------------------------------------------------
RED_SIM = SIM_NETLIST=$(RED_FINAL_DIR)/$(DESIGN_TOP).v SIM_CHAINS=$(RED_ROUTE_DIR)/chains.txt SCAN_DIR=$(RED_DIR)/scan

reduced_scan_shift reduced_scan_shift_bad reduced_reset_sim reduced_reset_sim_bad reduced_chain_sync: \
  reduced_%: $(RED_FINAL_DEF) $(RED_ROUTE_DIR)/chains.txt
	$(MAKE) --no-print-directory $* $(RED_SIM)

# --------------------------------------------------------------
# Small layout picture of the reduced block for the README
# --------------------------------------------------------------
readme_image_reduced: $(RED_FINAL_DEF)
	mkdir -p $(RED_DIR)/img doc/images
	IMAGE_DEF=$(RED_FINAL_DEF) IMAGE_PNG=$(RED_DIR)/img/layout_reduced_small.png IMAGE_RESOLUTION=0.7 \
	  $(VIEW_CMD) flow/image.tcl > $(RED_DIR)/img/image.log 2>&1
	cp $(RED_DIR)/img/layout_reduced_small.png doc/images/layout_reduced_small.png
