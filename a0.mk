# ==============================================================
# a0.mk   Tapeout block of the reduced slot (base layers A, metal 0)
# ==============================================================
# The low-power block's patched RTL with the REVISION patch on top,
# synthesized at the base core period and laid out by the base's
# stage scripts as the low-power block is, with two more stages:
# spare cell groups and the REVISION ties' partners between global
# and detailed placement, decap in the row gaps between global and
# detailed routing. Folders of its own under $(BUILD)/a0.

A0_NAME            = $(DESIGN_TOP)_lp_reduced_a0
A0_DIR             = $(BUILD)/a0
A0_SRC_DIR         = $(BUILD)/a0_src
A0_BENCH_DIR       = $(A0_SRC_DIR)/bench
A0_PATCH           = eco/revision.patch
A0_BENCH_PATCH     = eco/revision_bench.patch
A0_QUEUE_PATCH     = eco/queue_bench.patch
A0_CONFIG          = signoff/$(A0_NAME).toml
A0_SHIFT_SDC       = $(LP_SHIFT_SDC)
A0_SDC_FILES       = $(LP_SDC_FILES)

# Layout settings of the block; the rest are the low-power block's
A0_EAST_CUT_PCT     ?= $(LP_EAST_CUT_PCT)
A0_PLACE_DENSITY    ?= $(LP_PLACE_DENSITY)
A0_SETUP_MARGIN_PS  ?= $(LP_SETUP_MARGIN_PS)
A0_HOLD_MARGIN_PS   ?= $(LP_HOLD_MARGIN_PS)
A0_SRAM_LEAD_PS     ?= $(LP_SRAM_LEAD_PS)
A0_LEAD_REFERENCE   ?= $(LP_LEAD_REFERENCE)
# Spare groups: tile pitch, and the reach that every logic cell must
# have to a spare of each type (specification, tapeout block section)
SPARE_TILE_UM       ?= 20
SPARE_REACH_UM      ?= 15
# Revision ties: the partner of the other value within this distance
REV_PARTNER_UM      ?= 5

A0_DESIGN          = $(A0_SRC_DIR)/design.json
A0_RTL_FILES       = $(patsubst $(A0_SRC_DIR)/rtl/reg_if.sv,$(A0_SRC_DIR)/rtl/rev_tie.sv $(A0_SRC_DIR)/rtl/reg_if.sv,$(patsubst \
                     $(LP_SRC_DIR)/%,$(A0_SRC_DIR)/%,$(LP_RTL_FILES)))
A0_SYNTH_DIR       = $(A0_DIR)/synth
A0_FLOORPLAN_DIR   = $(A0_DIR)/floorplan
A0_PLACE_DIR       = $(A0_DIR)/place
A0_CTS_DIR         = $(A0_DIR)/cts
A0_ROUTE_DIR       = $(A0_DIR)/route
A0_FINAL_DIR       = $(A0_DIR)/final

A0_NETLIST         = $(A0_SYNTH_DIR)/$(DESIGN_TOP).v
A0_FLOORPLAN_DB    = $(A0_FLOORPLAN_DIR)/$(DESIGN_TOP).odb
A0_PLACE_DEF       = $(A0_PLACE_DIR)/$(DESIGN_TOP).def
A0_CTS_DB          = $(A0_CTS_DIR)/$(DESIGN_TOP).odb
A0_ROUTE_DEF       = $(A0_ROUTE_DIR)/$(DESIGN_TOP).def
A0_FINAL_DEF       = $(A0_FINAL_DIR)/$(DESIGN_TOP).def
A0_FINAL_GDS       = $(A0_FINAL_DIR)/$(DESIGN_TOP).gds
A0_SPARE_SCRIPTS   = flow/spares.tcl
A0_DECAP_SCRIPTS   = flow/decap.tcl

# Environment of the base's stage scripts in the block's stages
A0_ENV = NETLIST=$(A0_NETLIST) SYNTH_DIR=$(A0_SYNTH_DIR) FLOORPLAN_DIR=$(A0_FLOORPLAN_DIR) \
         PLACE_DIR=$(A0_PLACE_DIR) CTS_DIR=$(A0_CTS_DIR) ROUTE_DIR=$(A0_ROUTE_DIR) \
         SHIFT_SDC=$(A0_SHIFT_SDC) EAST_CUT_PCT=$(A0_EAST_CUT_PCT) \
         PLACE_DENSITY=$(A0_PLACE_DENSITY) SETUP_MARGIN_PS=$(A0_SETUP_MARGIN_PS) \
         HOLD_MARGIN_PS=$(A0_HOLD_MARGIN_PS) SRAM_CLOCK_LEAD_PS=$(A0_SRAM_LEAD_PS) \
         SRAM_LEAD_REFERENCE=$(A0_LEAD_REFERENCE) SYNC_STAGES=10 \
         SPARE_STAGE=1 SPARE_TILE_UM=$(SPARE_TILE_UM) DECAP_STAGE=1

.PHONY: a0 a0_src a0_synth a0_floorplan a0_place a0_cts a0_route a0_early a0_equiv a0_check a0_image a0_paths \
        a0_bench_ci

# The frozen comparison reads the released reduced block's layout
a0: $(A0_FINAL_GDS) $(A0_DESIGN) $(RED_FINAL_DEF)
a0_src: $(A0_DESIGN)
a0_synth: $(A0_NETLIST)
a0_floorplan: $(A0_FLOORPLAN_DB)
a0_place: $(A0_PLACE_DEF)
a0_cts: $(A0_CTS_DB)
a0_route: $(A0_ROUTE_DEF)

# --------------------------------------------------------------
# Patched sources: the low-power block's RTL with the REVISION
# patch, and the release 1.1 bench with the revision and queue cases
# --------------------------------------------------------------
$(A0_SRC_DIR)/rtl.sha256: $(LP_DESIGN) FORCE
	$(call stamp,$(LP_RTL_FILES) $(A0_PATCH))

$(A0_SRC_DIR)/rtl/reg_if.sv: $(A0_SRC_DIR)/rtl.sha256
	rm -rf $(A0_SRC_DIR)/rtl
	cp -r $(LP_SRC_DIR)/rtl $(A0_SRC_DIR)/
	patch -d $(A0_SRC_DIR) -p1 --no-backup-if-mismatch -s < $(A0_PATCH)
	@test -f $(A0_SRC_DIR)/rtl/rev_tie.sv || { echo "a0: the patch wrote no rev_tie.sv"; exit 1; }
	@touch $@

$(A0_BENCH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(wildcard tb/*.sv tb/models/*.sv) eco/bench.patch $(A0_BENCH_PATCH) $(A0_QUEUE_PATCH))

$(A0_BENCH_DIR)/tb/opah_grp_tb.sv: $(A0_BENCH_DIR)/inputs.sha256
	rm -rf $(A0_BENCH_DIR)/tb
	cp -r tb $(A0_BENCH_DIR)/
	patch -d $(A0_BENCH_DIR) -p1 --no-backup-if-mismatch -s < eco/bench.patch
	patch -d $(A0_BENCH_DIR) -p1 --no-backup-if-mismatch -s < $(A0_BENCH_PATCH)
	patch -d $(A0_BENCH_DIR) -p1 --no-backup-if-mismatch -s < $(A0_QUEUE_PATCH)
	@touch $@

$(A0_DESIGN): $(A0_SRC_DIR)/rtl/reg_if.sv $(A0_BENCH_DIR)/tb/opah_grp_tb.sv scripts/a0_design.py
	python3 scripts/a0_design.py $(LP_DESIGN) $(LP_SRC_DIR) $(A0_SRC_DIR) $(A0_BENCH_DIR) > $@.new
	mv $@.new $@

# --------------------------------------------------------------
# Synthesis at 943.3 ps with the release's script and cell set
# --------------------------------------------------------------
$(A0_SYNTH_DIR)/inputs.sha256: $(A0_SRC_DIR)/rtl/reg_if.sv FORCE
	$(call stamp,$(A0_RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_FLAVORS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(A0_NETLIST): $(A0_SYNTH_DIR)/inputs.sha256
	$(A0_ENV) RTL_FILES="$(A0_RTL_FILES)" $(SYNTH_CMD) > $(A0_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(A0_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(A0_SYNTH_DIR)/results.rpt
	python3 scripts/slvt_share.py $@ $(SLVT_LIMIT_PCT)
	python3 scripts/rev_ties.py $@

# --------------------------------------------------------------
# Floorplan: the released reduced block's die, macros, grid, pins
# --------------------------------------------------------------
$(A0_FLOORPLAN_DIR)/inputs.sha256: FORCE
	$(call stamp,$(A0_NETLIST) $(FLOORPLAN_SCRIPTS),$(CELL_AREA_UM2) $(CORE_UTIL_PCT) $(CORE_ASPECT) \
	  $(A0_EAST_CUT_PCT) $(EAST_CLEAR_PCT) $(PIN_CHANNEL_UM) $(PAIR_GAP_UM) $(SNR_IN_ROW_MIN_UM) $(MACRO_HALO_UM) \
	  $(CHANNEL_ROWS_UM) $(TAP_DISTANCE_UM) $(PDN_M5_PITCH_UM) $(PDN_M6_PITCH_UM) $(PDN_M7_WIDTH_UM) \
	  $(PDN_M7_PITCH_UM) $(PDN_M7_OFFSET_UM) 8)

$(A0_FLOORPLAN_DB): $(A0_NETLIST) $(A0_FLOORPLAN_DIR)/inputs.sha256
	$(A0_ENV) $(LAYOUT_CMD) $(A0_FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(A0_FLOORPLAN_DIR)/floorplan.log | tail -20; exit 1; }
	@cat $(A0_FLOORPLAN_DIR)/floorplan.txt

# --------------------------------------------------------------
# Placement with new chains, spare groups and revision partners
# --------------------------------------------------------------
$(A0_PLACE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(A0_FLOORPLAN_DB) $(A0_SDC_FILES) $(PLACE_SCRIPTS) $(A0_SPARE_SCRIPTS),\
	  $(A0_PLACE_DENSITY) $(TXB_STRIP_UM) $(SCAN_CHAINS) 1 $(MAX_FANOUT) $(A0_SETUP_MARGIN_PS) \
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SPARE_TILE_UM))

$(A0_PLACE_DEF): $(A0_FLOORPLAN_DB) $(A0_PLACE_DIR)/inputs.sha256
	$(A0_ENV) $(LAYOUT_CMD) $(A0_PLACE_DIR)/place.log flow/place.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(A0_PLACE_DIR)/place.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(A0_PLACE_DIR)/place.log; then echo "a0 place: a constraint matched nothing"; exit 1; fi
	@cat $(A0_PLACE_DIR)/place.txt $(A0_PLACE_DIR)/spares.txt
	python3 scripts/slvt_share.py $(A0_PLACE_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)

# --------------------------------------------------------------
# Clock trees, gated SRAM leads against their launching registers
# --------------------------------------------------------------
$(A0_CTS_DIR)/inputs.sha256: FORCE
	$(call stamp,$(A0_PLACE_DEF) $(A0_SDC_FILES) $(CTS_SCRIPTS),$(CLOCK_RC_LAYER) $(TRUNK_BUFFER) \
	  $(CTS_MAX_SKEW_PS) $(A0_SRAM_LEAD_PS) $(A0_LEAD_REFERENCE) $(SRAM_CLOCK_BUFFER) $(SRAM_GATE_CELL) $(PORT_BUFFER) \
	  $(A0_HOLD_MARGIN_PS) $(A0_SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT) $(CHANNEL_ROWS_UM))

$(A0_CTS_DB): $(A0_PLACE_DEF) $(A0_CTS_DIR)/inputs.sha256
	$(A0_ENV) $(LAYOUT_CMD) $(A0_CTS_DIR)/cts.log flow/cts.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(A0_CTS_DIR)/cts.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(A0_CTS_DIR)/cts.log; then echo "a0 cts: a constraint matched nothing"; exit 1; fi
	@cat $(A0_CTS_DIR)/cts.txt $(A0_CTS_DIR)/sram_clocks.txt

# --------------------------------------------------------------
# Routing, decap before detailed routing, and fill
# --------------------------------------------------------------
$(A0_ROUTE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(A0_CTS_DB) $(A0_SDC_FILES) $(ROUTE_SCRIPTS) $(A0_DECAP_SCRIPTS),$(CLOCK_RC_LAYER) \
	  $(A0_HOLD_MARGIN_PS) $(A0_SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_FANOUT))

$(A0_ROUTE_DEF): $(A0_CTS_DB) $(A0_ROUTE_DIR)/inputs.sha256
	$(A0_ENV) $(LAYOUT_CMD) $(A0_ROUTE_DIR)/route.log flow/route.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(A0_ROUTE_DIR)/route.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(A0_ROUTE_DIR)/route.log; then echo "a0 route: a constraint matched nothing"; exit 1; fi
	@cat $(A0_ROUTE_DIR)/global.txt $(A0_ROUTE_DIR)/decap.txt $(A0_ROUTE_DIR)/route.txt

# --------------------------------------------------------------
# Final layout: DEF, netlist and merged GDS
# --------------------------------------------------------------
$(A0_FINAL_DEF): $(A0_ROUTE_DEF)
	@mkdir -p $(@D)
	cp $(A0_ROUTE_DEF) $@
	cp $(A0_ROUTE_DIR)/$(DESIGN_TOP).v $(A0_FINAL_DIR)/$(DESIGN_TOP).v

$(A0_FINAL_GDS): $(A0_FINAL_DEF) flow/gds_merge.py
	$(MERGE_CMD) $(PLATFORM_DIR)/KLayout/asap7.lyt $(A0_FINAL_DEF) $@ $(DESIGN_TOP) \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEF_FILES) $(MACRO_LEFS) -- $(GDS_FILES)

# The routed chains, traced again
$(A0_ROUTE_DIR)/chains.txt: $(A0_ROUTE_DEF) flow/scan_chains.tcl scripts/list_chains.tcl
	CHECK_DB=$(A0_ROUTE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(A0_ROUTE_DIR) \
	  $(LAYOUT_CMD) $(A0_ROUTE_DIR)/chains.log scripts/list_chains.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(A0_ROUTE_DIR)/chains.log | tail -20; exit 1; }

# --------------------------------------------------------------
# Early checks of the placed block, as CI runs them
# --------------------------------------------------------------
a0_early: $(A0_PLACE_DEF) $(A0_DESIGN)
	$(SIGN_TOOL) run $(A0_CONFIG) -D build=$(BUILD) --early $(A0_PLACE_DEF) --out $(A0_DIR)/signoff_early

a0_equiv: $(A0_PLACE_DEF) $(A0_DESIGN)
	EQ_DESIGN=$(A0_DESIGN) $(EQUIV_CMD) $(A0_PLACE_DIR)/$(DESIGN_TOP).v $(A0_SYNTH_DIR)/stages $(A0_DIR)/equiv

a0_check: $(A0_PLACE_DEF)
	PLACE_DIR=$(A0_PLACE_DIR) EAST_CUT_PCT=$(A0_EAST_CUT_PCT) \
	  $(LAYOUT_CMD) $(A0_PLACE_DIR)/check.log scripts/check_floorplan.tcl

a0_image: $(A0_PLACE_DEF)
	IMAGE_DEF=$(A0_PLACE_DEF) IMAGE_PNG=$(A0_PLACE_DIR)/placed.png IMAGE_RESOLUTION=0.25 \
	  $(VIEW_CMD) flow/image.tcl > $(A0_PLACE_DIR)/image.log 2>&1

# The sign-off bench, coverage and mutants on the patched RTL
a0_bench_ci: $(A0_DESIGN)
	$(SIGN_TOOL) run $(A0_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(A0_DIR)/signoff_bench_ci

# --------------------------------------------------------------
# Sign-off by group
# --------------------------------------------------------------
a0_signoff_%: $(A0_FINAL_GDS) $(A0_DESIGN)
	$(SIGN_TOOL) run $(A0_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only $* --out $(A0_DIR)/signoff_$*

# --------------------------------------------------------------
# Worst setup endpoints by unit, read only (STAGE = place or route)
# --------------------------------------------------------------
A0_PATHS_STAGE ?= route
a0_paths:
	CHECK_DB=$(A0_DIR)/$(A0_PATHS_STAGE)/$(DESIGN_TOP).odb FUNC_SDC=$(FUNC_SDC) CHECK_COUNT=100 \
	  CHECK_SPEF=$(if $(filter route,$(A0_PATHS_STAGE)),$(A0_ROUTE_DIR)/$(DESIGN_TOP).spef) \
	  CHECK_OUT=$(A0_DIR)/$(A0_PATHS_STAGE)/worst_paths.rpt \
	  $(LAYOUT_CMD) $(A0_DIR)/$(A0_PATHS_STAGE)/worst_paths.log scripts/path_units.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(A0_DIR)/$(A0_PATHS_STAGE)/worst_paths.log | tail -20; exit 1; }
	python3 scripts/path_units.py $(A0_DIR)/$(A0_PATHS_STAGE)/worst_paths.rpt | tee $(A0_DIR)/$(A0_PATHS_STAGE)/worst_units.txt

# --------------------------------------------------------------
# East pins and abstract against the released reduced block
# --------------------------------------------------------------
.PHONY: a0_pins a0_abstract a0_abstract_bad a0_checks a0_checks_bad a0_chain_sync a0_powerup_netlist \
        a0_sram_gating a0_readme_image

a0_pins: $(RED_FINAL_DEF) $(A0_FINAL_DEF)
	python3 scripts/east_pins.py $(RED_FINAL_DEF) $(A0_FINAL_DEF)

a0_abstract a0_abstract_bad: a0_abstract_files
a0_abstract_files:
	@for file in views/$(A0_NAME).lef views/$(DESIGN_TOP)_reduced.lef views/$(DESIGN_TOP).lef; do \
	  grep -q "^  PIN " $$file || { echo "a0_abstract: no abstract in $$file"; exit 1; }; done

a0_abstract:
	@if $(call ABSTRACT_SAME,views/$(A0_NAME).lef,views/$(DESIGN_TOP)_reduced.lef); \
	  then echo "a0_abstract: equal to the released reduced block's beyond the first line"; \
	  else echo "a0_abstract: differs from the released reduced block's"; exit 1; fi

# The base block's abstract has the base outline: it must fail
a0_abstract_bad:
	@if $(call ABSTRACT_SAME,views/$(DESIGN_TOP).lef,views/$(DESIGN_TOP)_reduced.lef); \
	  then echo "a0_abstract_bad: the base outline's abstract passed"; exit 1; \
	  else echo "a0_abstract_bad: failed as it must"; fi

# --------------------------------------------------------------
# Checks of the layout, as for the other blocks
# --------------------------------------------------------------
a0_checks: $(A0_FINAL_GDS) a0_pins
	CHECK_DB=$(A0_ROUTE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(A0_ROUTE_DIR)/clock_skew.txt \
	  $(LAYOUT_CMD) $(A0_ROUTE_DIR)/clock_skew.log scripts/clock_skew.tcl
	python3 scripts/def_check.py $(A0_FINAL_DEF) --lef $(LEF_FILES) $(MACRO_LEFS) \
	  --layers M1-M7 --max-util 70
	python3 scripts/slvt_share.py $(A0_FINAL_DIR)/$(DESIGN_TOP).v $(SLVT_LIMIT_PCT)
	PLACE_DIR=$(A0_ROUTE_DIR) EAST_CUT_PCT=$(A0_EAST_CUT_PCT) \
	  $(LAYOUT_CMD) $(A0_ROUTE_DIR)/check.log scripts/check_floorplan.tcl

# The placed block has no clock tree, and SLVT exceeds 5%: both
# cases must fail.
a0_checks_bad: $(A0_FINAL_DEF) a0_abstract_bad
	@if CHECK_DB=$(A0_PLACE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(A0_PLACE_DIR)/clock_skew_bad.txt \
	    $(LAYOUT_CMD) $(A0_PLACE_DIR)/clock_skew_bad.log scripts/clock_skew.tcl \
	    > /dev/null 2>&1; then echo "a0_checks_bad: clock check passed without a tree"; exit 1; fi
	@if python3 scripts/slvt_share.py $(A0_FINAL_DIR)/$(DESIGN_TOP).v 5 > /dev/null; \
	  then echo "a0_checks_bad: SLVT check passed at 5%"; exit 1; fi
	@echo "a0_checks_bad: every bad case failed as it must"

# --------------------------------------------------------------
# Netlist simulations on the final netlist
# --------------------------------------------------------------
A0_SIM = SIM_NETLIST=$(A0_FINAL_DIR)/$(DESIGN_TOP).v SIM_CHAINS=$(A0_ROUTE_DIR)/chains.txt \
         SCAN_DIR=$(A0_DIR)/scan

a0_scan_shift a0_scan_shift_bad a0_reset_sim a0_reset_sim_bad: \
  a0_%: $(A0_FINAL_DEF) $(A0_ROUTE_DIR)/chains.txt
	$(MAKE) --no-print-directory $* $(A0_SIM)

a0_chain_sync: $(A0_FINAL_DEF) $(A0_ROUTE_DIR)/chains.txt
	python3 scripts/chain_sync_check.py $(A0_ROUTE_DIR)/chains.txt $(A0_FINAL_DIR)/$(DESIGN_TOP).v $(ACK_SYNC)

a0_powerup_netlist: $(ACK_BENCH_TB)/opah_grp_tb.sv $(A0_FINAL_DEF) $(SIM_DIR)/cells.v
	$(ECO_BENCH) --netlist $(A0_FINAL_DIR)/$(DESIGN_TOP).v $(ACK_BENCH_TB) $(A0_DIR)/powerup expect_pass

# --------------------------------------------------------------
# SRAM gating from the sign-off's per-instance power
# --------------------------------------------------------------
A0_POWER_DIR = $(A0_DIR)/signoff_power

$(A0_POWER_DIR)/power/instances.tsv: $(A0_FINAL_GDS) $(A0_DESIGN)
	$(SIGN_TOOL) run $(A0_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only power --out $(A0_POWER_DIR)

a0_sram_gating: $(A0_POWER_DIR)/power/instances.tsv
	python3 scripts/sram_gating_check.py $(A0_POWER_DIR)

# The released reduced ECO block's macros are clocked on every cycle
a0_sram_gating_bad: lp_reduced_sram_gating_bad

A0_OWN_CHECKS = a0_powerup_netlist:a0_powerup_netlist \
             a0_scan_shift:a0_scan_shift a0_scan_shift_bad:a0_scan_shift_bad \
             a0_reset_sim:a0_reset_sim a0_reset_sim_bad:a0_reset_sim_bad \
             a0_chain_sync:a0_chain_sync a0_abstract:a0_abstract \
             a0_checks:a0_checks a0_checks_bad:a0_checks_bad a0_check_bad:a0_check_bad \
             a0_sram_gating:a0_sram_gating a0_sram_gating_bad:a0_sram_gating_bad \
             a0_spares:a0_spares a0_spares_bad:a0_spares_bad \
             a0_digest:a0_digest a0_digest_bad:a0_digest_bad \
             a0_revision_netlist:a0_revision_netlist a0_revision_netlist_bad:a0_revision_netlist_bad \
             a0_cg_proof:a0_cg_proof a0_cg_proof_bad:a0_cg_proof_bad \
             macro_ce_proof:macro_ce_proof macro_ce_proof_bad:macro_ce_proof_bad \
             a0_queue_bench:a0_queue_bench a0_queue_bench_bad:a0_queue_bench_bad \
             a0_noreset_table:a0_noreset_table a0_noreset_table_bad:a0_noreset_table_bad \
             a0_reset_margin:a0_reset_margin a0_reset_margin_bad:a0_reset_margin_bad

# --------------------------------------------------------------
# Small layout picture
# --------------------------------------------------------------
a0_readme_image: $(A0_FINAL_DEF)
	mkdir -p $(A0_DIR)/img doc/images
	IMAGE_DEF=$(A0_FINAL_DEF) IMAGE_PNG=$(A0_DIR)/img/layout_a0_small.png IMAGE_RESOLUTION=0.7 \
	  $(VIEW_CMD) flow/image.tcl > $(A0_DIR)/img/image.log 2>&1
	cp $(A0_DIR)/img/layout_a0_small.png doc/images/layout_a0_small.png

# Revision read path, spare and base-layer checks
include a0_verify.mk
include a0_checks.mk
