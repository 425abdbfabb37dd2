# ==============================================================
# decap.mk   Leakage estimate of the tapeout block's decap cells
# ==============================================================
# The kit has no Liberty view of the decap cells, so the block's
# power leaves them out. The target reads the routing stage's
# counts and has no rule behind them, so it never rebuilds layout.

.PHONY: a0_decap_leakage

PDK_ROOT            ?= /opt/pdk
DECAP_CORNER        ?= TT
DECAP_NETLIST       ?= $(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_R.cdl
DECAP_MODELS        ?= $(PDK_ROOT)/asap7/models/ngspice/7nm_$(DECAP_CORNER).pm
DECAP_OSDI          ?= $(PDK_ROOT)/asap7/models/osdi/bsimcmg.osdi
DECAP_LIBERTY       ?= $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(DECAP_CORNER)_nldm_220122.lib.gz
DECAP_CHECK_CELL    ?= INVx1_ASAP7_75t_R
# Masters of the decap stage
DECAP_CELLS          = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R \
                       DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R

# Recorded sign-off power of the tapeout block at the typical corner
A0_SIGNOFF_POWER_MW ?= 57.21

A0_DECAP_COUNTS      = $(BUILD)/a0/route/decap.txt
A0_DECAP_LEAK_DIR    = $(BUILD)/a0/decap_leakage

a0_decap_leakage: $(A0_DECAP_COUNTS)
	python3 scripts/decap_leakage.py $(A0_DECAP_COUNTS) --cells "$(DECAP_CELLS)" \
	  --netlist $(DECAP_NETLIST) --models $(DECAP_MODELS) --osdi $(DECAP_OSDI) \
	  --liberty $(DECAP_LIBERTY) --check-cell $(DECAP_CHECK_CELL) \
	  --work $(A0_DECAP_LEAK_DIR) --block-mw $(A0_SIGNOFF_POWER_MW)
