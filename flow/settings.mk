# ==============================================================
# settings.mk   Flow settings, by stage
# ==============================================================

DESIGN_TOP      ?= opah_grp
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
THREADS         ?= 8

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
SYNTH_FLAVORS   ?= RVT LVT SLVT
SYNTH_EFFORT    ?= medium
SYNTH_DONT_USE  ?=
SLVT_LIMIT_PCT  ?= 25

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------
# Placed standard-cell area of the frozen RTL (runs/rtl_freeze.rst),
# the base of the outline at 50% utilization.
CELL_AREA_UM2   ?= 6939
CORE_UTIL_PCT   ?= 50
CORE_ASPECT     ?= 1.5
# East edge cut as a share of the base width (4 for the reduced block)
EAST_CUT_PCT    ?= 0
# Banks end this share of the base width short of the east edge
EAST_CLEAR_PCT  ?= 6
PIN_CHANNEL_UM  ?= 10
PAIR_GAP_UM     ?= 2
# Base width below which the SNR memory leaves the south row
SNR_IN_ROW_MIN_UM ?= 240
MACRO_HALO_UM   ?= 1.0
# Channel rows kept within this distance of the channel mouth
CHANNEL_ROWS_UM ?= 30
TAP_DISTANCE_UM ?= 25
# Tool script sourced after linking, whose settings the design keeps
FLOORPLAN_HOOK  ?=

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------
PDN_M5_PITCH_UM ?= 5.4
PDN_M6_PITCH_UM ?= 5.4
PDN_M7_WIDTH_UM ?= 0.544
PDN_M7_PITCH_UM ?= 21.6
PDN_M7_OFFSET_UM ?= 5.4

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------
PLACE_DENSITY   ?= 0.62
# Height of the strips that hold the two transmit stages
TXB_STRIP_UM    ?= 6
SCAN_CHAINS     ?= 8
# 0 for a netlist swapped and stitched before: the floorplan swaps
# nothing, and placement keeps its chains and their order
SCAN_STITCH     ?= 1
MAX_FANOUT      ?= 24
SETUP_MARGIN_PS ?= 0

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------
# Clock wires are priced on the layer that carries most of the tree
# above the leaves (routed: M6 1,687 um, M7 954, M5 481, M4 364)
CLOCK_RC_LAYER  ?= M6
TRUNK_BUFFER    ?= BUFx16f_ASAP7_75t_R
CTS_MAX_SKEW_PS ?= 20
# The SRAMs lead their registers by this much at the fast corner
SRAM_CLOCK_LEAD_PS ?= 40
SRAM_CLOCK_BUFFER  ?= BUFx24_ASAP7_75t_SL
# Cell of a clock gate between a channel buffer and its macro
SRAM_GATE_CELL     ?= ICGx4DC_ASAP7_75t_R
HOLD_MARGIN_PS  ?= 5
# Buffer between a port and the logic it meets
PORT_BUFFER     ?= BUFx4_ASAP7_75t_R
# Port registers within this share of the period or these ps of
# their clock's mean arrival, whichever is less
PORT_WINDOW_PCT ?= 5
PORT_WINDOW_PS  ?= 30

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------
SIGNAL_LAYERS   ?= M2-M7
CLOCK_LAYERS    ?= M4-M7
