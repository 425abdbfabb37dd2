# ==============================================================
# hold_probe.mk   Hold probes of the 1.0 blocks at FF
# ==============================================================
# Every probe opens a 1.0 database in a session of its own and
# writes nothing back. The sessions run four at a time with four
# threads each.

.PHONY: hold_probe

HOLD_PROBE_DIR     ?= $(BUILD)/hold_probe
HOLD_PROBE_THREADS  = 4

# --------------------------------------------------------------
# Databases and parasitics
# --------------------------------------------------------------
PROBE_BASE_CTS       = $(CTS_DIR)/$(DESIGN_TOP).odb
PROBE_BASE_ROUTE     = $(ROUTE_DIR)/$(DESIGN_TOP).odb
PROBE_BASE_SPEF      = $(ROUTE_DIR)/$(DESIGN_TOP).spef
PROBE_BASE_SIGNOFF   = $(BUILD)/signoff/parasitics/FF.spef
PROBE_RED_CTS        = $(RED_CTS_DIR)/$(DESIGN_TOP).odb
PROBE_RED_ROUTE      = $(RED_ROUTE_DIR)/$(DESIGN_TOP).odb
PROBE_RED_SPEF       = $(RED_ROUTE_DIR)/$(DESIGN_TOP).spef
PROBE_RED_SIGNOFF    = $(RED_DIR)/signoff/parasitics/FF.spef
PROBE_INPUTS         = $(PROBE_BASE_CTS) $(PROBE_BASE_ROUTE) $(PROBE_BASE_SPEF) $(PROBE_BASE_SIGNOFF) \
                       $(PROBE_RED_CTS) $(PROBE_RED_ROUTE) $(PROBE_RED_SPEF) $(PROBE_RED_SIGNOFF)

# Transmit-bus reference registers of the clock-tree stage's repair
# (cts/hold_fast.rpt) and of sign-off (effective.sdc) in the 1.0
# build. The routing stage's own choice is read with the constraints.
PROBE_BASE_CTS_REF     = u_txb.stage2_data[256]$$_DFF_P_/CLK
PROBE_BASE_SIGNOFF_REF = u_txb.stage2_data[256]$$_DFF_P_/CLK
PROBE_RED_CTS_REF      = u_txb.stage1_data[268]$$_DFF_P_/CLK
PROBE_RED_SIGNOFF_REF  = u_txb.stage2_data[27]$$_DFF_P_/CLK

PROBE_TREES = $(addprefix $(HOLD_PROBE_DIR)/,tree_base_cts_global.txt tree_reduced_cts_global.txt \
                tree_base_route.txt tree_reduced_route.txt)

# --------------------------------------------------------------
# Sessions
# --------------------------------------------------------------
# probe_session NAME,SCRIPT,ENVIRONMENT starts one session in the
# background; it writes NAME.txt and NAME.log.
probe_session = rm -f $(HOLD_PROBE_DIR)/$(1).txt; \
  $(3) $(LAYOUT_CMD) $(HOLD_PROBE_DIR)/$(1).log $(2) > /dev/null 2>&1 & started="$$started $$!:$(1)";

# probe SCRIPT,NAME,DB,WIRES[,SPEF[,OTHER_REF]]
probe = $(call probe_session,$(2),scripts/hold_probe/probe_$(1).tcl,PROBE_OUT=$(HOLD_PROBE_DIR)/$(2).txt \
  PROBE_DB=$(3) PROBE_WIRES=$(4) PROBE_SPEF=$(5) $(if $(6),PROBE_OTHER_REF='$(6)'))

# hold_ends BLOCK_STAGE,DB
hold_ends = $(call probe_session,hold_ends_$(1),scripts/hold_ends.tcl,HOLD_DB=$(2) \
  HOLD_OUT=$(HOLD_PROBE_DIR)/hold_ends_$(1).txt)

# A session that exits non-zero or leaves no output fails the line.
probe_wait = status=0; \
  for job in $$started; do \
    name=$${job\#*:}; \
    if wait $${job%%:*} && test -s $(HOLD_PROBE_DIR)/$$name.txt; then echo "hold_probe: $$name"; \
    else echo "hold_probe: $$name failed, see $(HOLD_PROBE_DIR)/$$name.log"; status=1; fi; \
  done; \
  test $$status = 0 || exit 1

# --------------------------------------------------------------
# Probes, summaries and hold buffer counts
# --------------------------------------------------------------
hold_probe: THREADS = $(HOLD_PROBE_THREADS)
hold_probe:
	@missing=0; \
	for file in $(PROBE_INPUTS); do test -f $$file || { echo "hold_probe: $$file is missing"; missing=1; }; done; \
	exit $$missing
	@mkdir -p $(HOLD_PROBE_DIR)

# SRAM leads and input hold
	@$(foreach wires,placement global, \
	  started=""; \
	  $(call probe,sram,sram_base_cts_$(wires),$(PROBE_BASE_CTS),$(wires)) \
	  $(call probe,sram,sram_reduced_cts_$(wires),$(PROBE_RED_CTS),$(wires)) \
	  $(call probe,leads,leads_base_cts_$(wires),$(PROBE_BASE_CTS),$(wires)) \
	  $(call probe,leads,leads_reduced_cts_$(wires),$(PROBE_RED_CTS),$(wires)) \
	  $(probe_wait);)
	@started=""; \
	$(call probe,sram,sram_base_route,$(PROBE_BASE_ROUTE),spef,$(PROBE_BASE_SPEF)) \
	$(call probe,sram,sram_reduced_route,$(PROBE_RED_ROUTE),spef,$(PROBE_RED_SPEF)) \
	$(call probe,leads,leads_base_route,$(PROBE_BASE_ROUTE),spef,$(PROBE_BASE_SPEF)) \
	$(call probe,leads,leads_reduced_route,$(PROBE_RED_ROUTE),spef,$(PROBE_RED_SPEF)) \
	$(probe_wait)
	@started=""; \
	$(call probe,cells,cells_base_cts_global,$(PROBE_BASE_CTS),global) \
	$(call probe,cells,cells_reduced_cts_global,$(PROBE_RED_CTS),global) \
	$(call probe,cells,cells_base_route,$(PROBE_BASE_ROUTE),spef,$(PROBE_BASE_SPEF)) \
	$(call probe,cells,cells_reduced_route,$(PROBE_RED_ROUTE),spef,$(PROBE_RED_SPEF)) \
	$(probe_wait)

# Clock tree shapes
	@started=""; \
	$(call probe,tree,tree_base_cts_global,$(PROBE_BASE_CTS),global) \
	$(call probe,tree,tree_reduced_cts_global,$(PROBE_RED_CTS),global) \
	$(call probe,tree,tree_base_route,$(PROBE_BASE_ROUTE),spef,$(PROBE_BASE_SPEF)) \
	$(call probe,tree,tree_reduced_route,$(PROBE_RED_ROUTE),spef,$(PROBE_RED_SPEF)) \
	$(probe_wait)

# Transmit-bus inputs against the stage's and sign-off's references
	@started=""; \
	$(call probe,txb,txb_base_cts_tree,$(PROBE_BASE_CTS),tree,,$(PROBE_BASE_CTS_REF)) \
	$(call probe,txb,txb_reduced_cts_tree,$(PROBE_RED_CTS),tree,,$(PROBE_RED_CTS_REF)) \
	$(call probe,txb,txb_base_cts_global,$(PROBE_BASE_CTS),global) \
	$(call probe,txb,txb_reduced_cts_global,$(PROBE_RED_CTS),global) \
	$(probe_wait)
	@started=""; \
	$(call probe,txb,txb_base_route,$(PROBE_BASE_ROUTE),spef,$(PROBE_BASE_SPEF),$(PROBE_BASE_SIGNOFF_REF)) \
	$(call probe,txb,txb_reduced_route,$(PROBE_RED_ROUTE),spef,$(PROBE_RED_SPEF),$(PROBE_RED_SIGNOFF_REF)) \
	$(call probe,txb,txb_base_route_signoff_spef,$(PROBE_BASE_ROUTE),spef,$(PROBE_BASE_SIGNOFF),$(PROBE_BASE_SIGNOFF_REF)) \
	$(call probe,txb,txb_reduced_route_signoff_spef,$(PROBE_RED_ROUTE),spef,$(PROBE_RED_SIGNOFF),$(PROBE_RED_SIGNOFF_REF)) \
	$(probe_wait)

# Row taps and cells tried in memory, on global routes
	@started=""; \
	$(call probe,whatif,whatif_base_cts,$(PROBE_BASE_CTS),global) \
	$(call probe,whatif,whatif_reduced_cts,$(PROBE_RED_CTS),global) \
	$(probe_wait)

# Hold buffers by the pin they end at
	@started=""; \
	$(call hold_ends,base_cts,$(PROBE_BASE_CTS)) \
	$(call hold_ends,reduced_cts,$(PROBE_RED_CTS)) \
	$(call hold_ends,base_route,$(PROBE_BASE_ROUTE)) \
	$(call hold_ends,reduced_route,$(PROBE_RED_ROUTE)) \
	$(probe_wait)

# Summaries of the tree lists
	python3 scripts/hold_probe/regions.py clk_core $(PROBE_TREES) > $(HOLD_PROBE_DIR)/regions.txt
	python3 scripts/hold_probe/subtrees.py clk_core clk_core_trunk $(PROBE_TREES) > $(HOLD_PROBE_DIR)/subtrees.txt
