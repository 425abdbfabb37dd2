# ==============================================================
# Makefile   Opah-GRP from synthesis to GDS and sign-off
# ==============================================================
# A stage runs again when the content of its inputs changes: each
# stage keeps a stamp of their sha256 sums and its settings, and
# the stamp file is rewritten only when that text differs.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/flow.mk
include flow/settings.mk

BUILD   ?= build
SYNTH_DIR     = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR     = $(BUILD)/place
CTS_DIR       = $(BUILD)/cts
ROUTE_DIR     = $(BUILD)/route
FINAL_DIR     = $(BUILD)/final
EARLY_DIR     = $(BUILD)/signoff_early

# Sources: the design description's list, else every file in rtl/
RTL_FILES ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv 2>/dev/null; fi)
# The 1.0 blocks (the base and the reduced block) take the released
# RTL with the register acknowledge patch for the release 1.0 function,
# in a copy under the build folder; rtl/ stays as released.
BASE_ACK_PATCH = eco/reg_ack_1_0.patch
BASE_SRC_DIR   = $(BUILD)/base_src
BASE_DESIGN    = $(BASE_SRC_DIR)/design.json
BASE_RTL_FILES = $(addprefix $(BASE_SRC_DIR)/,$(RTL_FILES))
# Synchronizers of the patch that stay out of the chains, besides the
# reset synchronizers, and the kept plain stages in all
BASE_SYNC        = u_reg.u_sync_core_reset
BASE_SYNC_STAGES = 8
export SYNC_STAGES = $(BASE_SYNC_STAGES)

FUNC_SDC   = constraints/opah_grp_func.sdc
SHIFT_SDC  = constraints/opah_grp_shift.sdc
SDC_FILES  = $(FUNC_SDC) $(SHIFT_SDC) constraints/opah_grp_crossings.sdc

MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LEF_FILES  = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

export DESIGN_TOP PLATFORM_DIR THREADS SYNTH_FLAVORS SYNTH_EFFORT SYNTH_DONT_USE
export CELL_AREA_UM2 CORE_UTIL_PCT CORE_ASPECT EAST_CUT_PCT EAST_CLEAR_PCT PIN_CHANNEL_UM PAIR_GAP_UM
export SNR_IN_ROW_MIN_UM MACRO_HALO_UM CHANNEL_ROWS_UM TAP_DISTANCE_UM FLOORPLAN_HOOK
export PDN_M5_PITCH_UM PDN_M6_PITCH_UM PDN_M7_WIDTH_UM PDN_M7_PITCH_UM PDN_M7_OFFSET_UM
export PLACE_DENSITY TXB_STRIP_UM SCAN_CHAINS SCAN_STITCH MAX_FANOUT SETUP_MARGIN_PS SIGNAL_LAYERS CLOCK_LAYERS
export CLOCK_RC_LAYER TRUNK_BUFFER CTS_MAX_SKEW_PS SRAM_CLOCK_LEAD_PS SRAM_CLOCK_BUFFER HOLD_MARGIN_PS SRAM_GATE_CELL
export PORT_WINDOW_PCT PORT_WINDOW_PS PORT_BUFFER
export SYNTH_DIR FLOORPLAN_DIR PLACE_DIR CTS_DIR ROUTE_DIR FUNC_SDC SHIFT_SDC MACRO_LIBS
export RTL_FILES
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export SYNTH_THREADS = $(THREADS)
export SYNTH_SDC = $(FUNC_SDC)
export SIGNOFF_SDC_DIR = /opt/signoff
export NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

# stamp FILES, WORDS: sums of the files and the words, one a line
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: all base_src synth synth_units synth_ref floorplan place early image check check_bad slvt check_constraints_bad \
        cts route final gds checks checks_bad signoff_timing signoff_layout signoff_decks signoff own_checks release \
        clean FORCE

all: place early image check

# --------------------------------------------------------------
# Patched sources of the 1.0 blocks
# --------------------------------------------------------------
$(BASE_SRC_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) design.json $(BASE_ACK_PATCH))

$(BASE_DESIGN): $(BASE_SRC_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "base_src: no RTL files"; exit 1; }
	rm -rf $(BASE_SRC_DIR)/rtl
	cp -r rtl $(BASE_SRC_DIR)/
	patch -d $(BASE_SRC_DIR) -p1 --no-backup-if-mismatch -s < $(BASE_ACK_PATCH)
	sed 's|"rtl/|"$(BASE_SRC_DIR)/rtl/|' design.json > $@.new
	@grep -q '"$(BASE_SRC_DIR)/rtl/' $@.new || { echo "base_src: no RTL file moved"; exit 1; }
	mv $@.new $@

base_src: $(BASE_DESIGN)

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
synth: $(NETLIST) slvt

$(SYNTH_DIR)/inputs.sha256: $(BASE_DESIGN) FORCE
	$(call stamp,$(BASE_RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_FLAVORS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	RTL_FILES="$(BASE_RTL_FILES)" $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/results.rpt

slvt: $(NETLIST)
	python3 scripts/slvt_share.py $(NETLIST) $(SLVT_LIMIT_PCT)

synth_units: $(SYNTH_DIR)/inputs.sha256
	SYNTH_BY_UNIT=1 RTL_FILES="$(BASE_RTL_FILES)" $(SYNTH_CMD) > $(SYNTH_DIR)/units.log 2>&1
	python3 scripts/unit_cells.py $(SYNTH_DIR)/units_cell_usage.rpt $(DESIGN_TOP) | tee $(SYNTH_DIR)/units.txt

# The reference reads the 1.0 blocks' patched copy
synth_ref: $(SYNTH_DIR)/inputs.sha256
	$(subst $(RTL_FILES),$(BASE_RTL_FILES),$(SYNTH_REF_CMD)) > $(SYNTH_DIR)/reference.log 2>&1

# --------------------------------------------------------------
# Floorplan: outline, macros, taps, grid, pins, scan flops
# --------------------------------------------------------------
FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb
FLOORPLAN_SCRIPTS = $(addprefix flow/,libs.tcl floorplan.tcl macros.tcl pdn.tcl pins.tcl scan_swap.tcl checks.tcl)

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/inputs.sha256: FORCE
	$(call stamp,$(NETLIST) $(FLOORPLAN_SCRIPTS),$(CELL_AREA_UM2) $(CORE_UTIL_PCT) $(CORE_ASPECT) \
	  $(EAST_CUT_PCT) $(EAST_CLEAR_PCT) $(PIN_CHANNEL_UM) $(PAIR_GAP_UM) $(SNR_IN_ROW_MIN_UM) $(MACRO_HALO_UM) \
	  $(CHANNEL_ROWS_UM) $(TAP_DISTANCE_UM) $(PDN_M5_PITCH_UM) $(PDN_M6_PITCH_UM) $(PDN_M7_WIDTH_UM) \
	  $(PDN_M7_PITCH_UM) $(PDN_M7_OFFSET_UM) $(BASE_SYNC_STAGES))

$(FLOORPLAN_DB): $(NETLIST) $(FLOORPLAN_DIR)/inputs.sha256
	$(LAYOUT_CMD) $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(FLOORPLAN_DIR)/floorplan.log | tail -20; exit 1; }
	@cat $(FLOORPLAN_DIR)/floorplan.txt

# --------------------------------------------------------------
# Placement: global, scan stitch, repair, detailed
# --------------------------------------------------------------
PLACE_DEF = $(PLACE_DIR)/$(DESIGN_TOP).def
PLACE_SCRIPTS = $(addprefix flow/,libs.tcl place.tcl guides.tcl scan_stitch.tcl checks.tcl report.tcl)

place: $(PLACE_DEF)

$(PLACE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FUNC_SDC) constraints/opah_grp_crossings.sdc $(PLACE_SCRIPTS),\
	  $(PLACE_DENSITY) $(TXB_STRIP_UM) $(SCAN_CHAINS) $(SCAN_STITCH) $(MAX_FANOUT) $(SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(PLACE_DEF): $(FLOORPLAN_DB) $(PLACE_DIR)/inputs.sha256
	$(LAYOUT_CMD) $(PLACE_DIR)/place.log flow/place.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(PLACE_DIR)/place.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(PLACE_DIR)/place.log; then echo "place: a constraint matched nothing"; exit 1; fi
	@cat $(PLACE_DIR)/place.txt
	python3 scripts/slvt_share.py $(PLACE_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)

# --------------------------------------------------------------
# Checks, early sign-off and picture
# --------------------------------------------------------------
check: $(PLACE_DEF)
	$(LAYOUT_CMD) $(PLACE_DIR)/check.log scripts/check_floorplan.tcl

# The bad case must fail the check; this target fails if it passes.
check_bad: $(PLACE_DEF)
	@if CHECK_SETTINGS=tests/cases/bad_floorplan_settings.mk $(LAYOUT_CMD) $(PLACE_DIR)/check_bad.log \
	    scripts/check_floorplan.tcl; then echo "check_bad: the bad case passed"; exit 1; \
	  else echo "check_bad: the bad case failed as it must"; fi

# Without the bound on the reset pins, the first synchronizer stages
# are unconstrained endpoints: the constraint check must fail.
check_constraints_bad: $(PLACE_DEF)
	grep -v "^set_max_delay .* -from \$$resets" $(FUNC_SDC) > $(PLACE_DIR)/func_no_reset_bound.sdc
	@if CHECK_DB=$(PLACE_DIR)/$(DESIGN_TOP).odb CHECK_SDC=$(PLACE_DIR)/func_no_reset_bound.sdc \
	    CHECK_REPORT=$(PLACE_DIR)/check_setup_bad.rpt $(LAYOUT_CMD) $(PLACE_DIR)/check_constraints_bad.log \
	    scripts/check_constraints.tcl > /dev/null 2>&1; then echo "check_constraints_bad: the bad case passed"; exit 1; \
	  else grep -A4 "unconstrained endpoints" $(PLACE_DIR)/check_setup_bad.rpt; \
	  echo "check_constraints_bad: failed as it must"; fi

early: $(PLACE_DEF)
	$(EARLY_CMD) $(PLACE_DEF) --out $(EARLY_DIR)

image: $(PLACE_DEF)
	IMAGE_DEF=$(PLACE_DEF) IMAGE_PNG=$(PLACE_DIR)/placed.png IMAGE_RESOLUTION=0.25 \
	  $(VIEW_CMD) flow/image.tcl > $(PLACE_DIR)/image.log 2>&1
	mkdir -p doc/images
	cp $(PLACE_DIR)/placed.png doc/images/placed.png

# --------------------------------------------------------------
# Clock trees: trunk, SRAM clocks, repair in both modes
# --------------------------------------------------------------
CTS_DB      = $(CTS_DIR)/$(DESIGN_TOP).odb
CTS_SCRIPTS = $(addprefix flow/,corners.tcl cts.tcl checks.tcl stage_report.tcl)

cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha256: FORCE
	$(call stamp,$(PLACE_DEF) $(SDC_FILES) $(CTS_SCRIPTS),$(CLOCK_RC_LAYER) $(TRUNK_BUFFER) \
	  $(CTS_MAX_SKEW_PS) $(SRAM_CLOCK_LEAD_PS) $(SRAM_CLOCK_BUFFER) $(PORT_BUFFER) $(HOLD_MARGIN_PS) $(SETUP_MARGIN_PS) \
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT) $(CHANNEL_ROWS_UM))

$(CTS_DB): $(PLACE_DEF) $(CTS_DIR)/inputs.sha256
	$(LAYOUT_CMD) $(CTS_DIR)/cts.log flow/cts.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(CTS_DIR)/cts.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(CTS_DIR)/cts.log; then echo "cts: a constraint matched nothing"; exit 1; fi
	@cat $(CTS_DIR)/cts.txt $(CTS_DIR)/sram_clocks.txt

# --------------------------------------------------------------
# Routing: global, antennas, detailed, fill
# --------------------------------------------------------------
ROUTE_DEF     = $(ROUTE_DIR)/$(DESIGN_TOP).def
ROUTE_SCRIPTS = $(addprefix flow/,corners.tcl route.tcl checks.tcl stage_report.tcl)

route: $(ROUTE_DEF)

$(ROUTE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(CTS_DB) $(SDC_FILES) $(ROUTE_SCRIPTS),$(CLOCK_RC_LAYER) $(HOLD_MARGIN_PS) \
	  $(SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT))

$(ROUTE_DEF): $(CTS_DB) $(ROUTE_DIR)/inputs.sha256
	$(LAYOUT_CMD) $(ROUTE_DIR)/route.log flow/route.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(ROUTE_DIR)/route.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(ROUTE_DIR)/route.log; then echo "route: a constraint matched nothing"; exit 1; fi
	@cat $(ROUTE_DIR)/global.txt $(ROUTE_DIR)/route.txt

# --------------------------------------------------------------
# Final layout: DEF, netlist and merged GDS
# --------------------------------------------------------------
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_TOP).gds
GDS_FILES = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
MACRO_LEFS = $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

final gds: $(FINAL_GDS)

$(FINAL_DEF): $(ROUTE_DEF)
	@mkdir -p $(@D)
	cp $(ROUTE_DEF) $@
	cp $(ROUTE_DIR)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP).v

$(FINAL_GDS): $(FINAL_DEF) flow/gds_merge.py
	$(MERGE_CMD) $(PLATFORM_DIR)/KLayout/asap7.lyt $(FINAL_DEF) $@ $(DESIGN_TOP) \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEF_FILES) $(MACRO_LEFS) -- $(GDS_FILES)

# --------------------------------------------------------------
# Checks of the layout, each with a case that must fail
# --------------------------------------------------------------
checks: $(FINAL_DEF)
	CHECK_DB=$(ROUTE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(ROUTE_DIR)/clock_skew.txt \
	  $(LAYOUT_CMD) $(ROUTE_DIR)/clock_skew.log scripts/clock_skew.tcl
	python3 scripts/def_check.py $(FINAL_DEF) --lef $(LEF_FILES) $(MACRO_LEFS) \
	  --layers M1-M7 --max-util 70
	python3 scripts/slvt_share.py $(FINAL_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)
	PLACE_DIR=$(ROUTE_DIR) $(LAYOUT_CMD) $(ROUTE_DIR)/check.log scripts/check_floorplan.tcl

# The placed design has no clock tree, the routed one uses M6 and
# M7 and fills far more than 40%, and SLVT exceeds 5%: every case
# must fail.
checks_bad: $(FINAL_DEF)
	@if CHECK_DB=$(PLACE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(PLACE_DIR)/clock_skew_bad.txt \
	    $(LAYOUT_CMD) $(PLACE_DIR)/clock_skew_bad.log scripts/clock_skew.tcl > /dev/null 2>&1; \
	  then echo "checks_bad: clock check passed without a tree"; exit 1; fi
	@if python3 scripts/def_check.py $(FINAL_DEF) --lef $(LEF_FILES) $(MACRO_LEFS) --layers M1-M5 \
	    --max-util 70 > /dev/null; then echo "checks_bad: layer check passed on M1-M5"; exit 1; fi
	@if python3 scripts/def_check.py $(FINAL_DEF) --lef $(LEF_FILES) $(MACRO_LEFS) --layers M1-M7 \
	    --max-util 40 > /dev/null; then echo "checks_bad: utilization check passed at 40%"; exit 1; fi
	@if python3 scripts/slvt_share.py $(FINAL_DIR)/$(DESIGN_TOP).v 5 > /dev/null; \
	  then echo "checks_bad: SLVT check passed at 5%"; exit 1; fi
	@echo "checks_bad: every bad case failed as it must"

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------
signoff_timing signoff_layout signoff_decks: signoff_%: $(FINAL_GDS)
	$(SIGN_CMD) --only $* --out $(BUILD)/signoff_$*

# The 1.0 blocks, their ECO blocks and the 1.12 GHz grade in both
# outlines to GDS with their views, then the whole sign-off of each
# configuration and the project's own checks on each final netlist.
# A miss of any fails unless tb/pending, the project's one list of
# open items, lists it.
# SIGNOFF_CONFIGS picks configurations by name (all eight unless set).
OWN_CHECKS = scan_shift:scan_shift_final scan_shift_bad:scan_shift_final_bad \
             reset_sim:reset_sim_final reset_sim_bad:reset_sim_final_bad \
             chain_sync:chain_sync_final chain_sync_bad:chain_sync_bad \
             checks:checks checks_bad:checks_bad base_powerup_netlist:base_powerup_netlist
RED_OWN_CHECKS = reduced_scan_shift:reduced_scan_shift reduced_scan_shift_bad:reduced_scan_shift_bad \
             reduced_reset_sim:reduced_reset_sim reduced_reset_sim_bad:reduced_reset_sim_bad \
             reduced_chain_sync:reduced_chain_sync reduced_checks:reduced_checks \
             reduced_checks_bad:reduced_checks_bad reduced_powerup_netlist:reduced_powerup_netlist

# One whole sign-off at a time: two side by side ran out of memory
# (48 GB), each run's own process holding about 8 GB.
SIGNOFF_RUNS = $(DESIGN_TOP):$(BUILD)/signoff $(DESIGN_TOP)_reduced:$(RED_DIR)/signoff \
               $(DESIGN_TOP)_eco:$(ECO_DIR)/signoff $(DESIGN_TOP)_reduced_eco:$(RED_ECO_DIR)/signoff \
               $(DESIGN_TOP)_fast:$(FAST_DIR)/signoff $(DESIGN_TOP)_fast_reduced:$(FRED_DIR)/signoff \
               $(DESIGN_TOP)_lp_reduced:$(LP_DIR)/signoff $(DESIGN_TOP)_lp_reduced_a0:$(A0_DIR)/signoff
SIGNOFF_CONFIGS ?= $(DESIGN_TOP) $(DESIGN_TOP)_reduced $(DESIGN_TOP)_eco $(DESIGN_TOP)_reduced_eco $(DESIGN_TOP)_fast \
                   $(DESIGN_TOP)_fast_reduced $(DESIGN_TOP)_lp_reduced $(DESIGN_TOP)_lp_reduced_a0
SIGNOFF_PICKED = $(foreach entry,$(SIGNOFF_RUNS),$(if $(filter $(firstword $(subst :, ,$(entry))),$(SIGNOFF_CONFIGS)),$(entry)))
# Own checks of each configuration
CHECKS_$(DESIGN_TOP)             = $(OWN_CHECKS)
CHECKS_$(DESIGN_TOP)_reduced     = $(RED_OWN_CHECKS)
CHECKS_$(DESIGN_TOP)_eco         = $(ECO_OWN_CHECKS)
CHECKS_$(DESIGN_TOP)_reduced_eco = $(RED_ECO_OWN_CHECKS)
CHECKS_$(DESIGN_TOP)_fast        = $(FAST_OWN_CHECKS)
CHECKS_$(DESIGN_TOP)_fast_reduced = $(FRED_OWN_CHECKS)
CHECKS_$(DESIGN_TOP)_lp_reduced  = $(LP_OWN_CHECKS)
CHECKS_$(DESIGN_TOP)_lp_reduced_a0 = $(A0_OWN_CHECKS)

# Layouts and views of the picked configurations
LAYOUTS_$(DESIGN_TOP)             = $(FINAL_GDS) views
LAYOUTS_$(DESIGN_TOP)_reduced     = reduced views:reduced
LAYOUTS_$(DESIGN_TOP)_eco         = eco_base views:eco
LAYOUTS_$(DESIGN_TOP)_reduced_eco = eco_reduced views:reduced_eco
LAYOUTS_$(DESIGN_TOP)_fast        = fast views:fast
LAYOUTS_$(DESIGN_TOP)_fast_reduced = fast_reduced views:fast_reduced
LAYOUTS_$(DESIGN_TOP)_lp_reduced  = lp_reduced views:lp_reduced
LAYOUTS_$(DESIGN_TOP)_lp_reduced_a0 = a0 views:lp_reduced_a0

signoff:
	@for config in $(SIGNOFF_CONFIGS); do \
	  case " $(foreach entry,$(SIGNOFF_RUNS),$(firstword $(subst :, ,$(entry)))) " in *" $$config "*) ;; \
	    *) echo "signoff: no configuration $$config"; exit 1;; esac; done
	@for step in $(foreach config,$(SIGNOFF_CONFIGS),$(LAYOUTS_$(config))); do \
	  case $$step in views:*) $(MAKE) --no-print-directory views VIEWS_BLOCK=$${step#views:} || exit 1;; \
	    *) $(MAKE) --no-print-directory $$step || exit 1;; esac; done
	@status=0; \
	for entry in $(SIGNOFF_PICKED); do \
	  $(call CONFIG_CMD,$${entry%%:*},$(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS) --out $${entry#*:} || status=1; \
	done; \
	$(foreach config,$(SIGNOFF_CONFIGS),bash scripts/own_checks.sh $(CHECKS_$(config)) || status=1;) \
	exit $$status

# The own checks of the picked configurations alone, on blocks that
# are built already
own_checks:
	@status=0; \
	$(foreach config,$(SIGNOFF_CONFIGS),bash scripts/own_checks.sh $(CHECKS_$(config)) || status=1;) \
	exit $$status

# The release bars of the picked configurations on the blocks that
# the whole sign-off judged. The tapeout block must also reproduce
# its committed base-layer digest.
release:
	@for step in $(foreach config,$(SIGNOFF_CONFIGS),$(filter-out views%,$(LAYOUTS_$(config)))); do \
	  $(MAKE) --no-print-directory $$step || exit 1; done
	@status=0; \
	for entry in $(SIGNOFF_PICKED); do \
	  out=$${entry#*:}; \
	  $(call CONFIG_CMD,$${entry%%:*},$(SIGNOFF_JOBS)) --release --out $${out%/signoff}/release || status=1; \
	done; \
	$(if $(filter $(DESIGN_TOP)_lp_reduced_a0,$(SIGNOFF_CONFIGS)),$(MAKE) --no-print-directory a0_digest || status=1;) \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(EARLY_DIR)

FORCE:

# Bench, equivalence, scan and reset checks, CI
include verify.mk
include reduced.mk

# Hand-off views
include views.mk

# Release 1.1 ECO on both blocks
include eco.mk

# Read-only probes of the 1.0 clock arrivals and hold
include hold_probe.mk

# The 1.12 GHz grade of the base block
include fast.mk

# The 1.12 GHz grade in the reduced outline
include fast_reduced.mk

# The low-power block for the reduced slot
include lp_reduced.mk

# The tapeout block of the reduced slot
include a0.mk

# Clock gating proved against release 1.1, the macro models' chip
# enable property and the decap leakage estimate
include cg_proof.mk
include macro_check.mk
include decap.mk

# Registers without reset against the specification's table, and
# the margins of the schedule guards after a core reset
include noreset.mk
include reset_margin.mk

# Register acknowledge cases on the mended RTL and on the releases
# without the mend
include reg_ack.mk

# Tests of mutants that the sign-off bench leaves alive
include mutant_cases.mk
