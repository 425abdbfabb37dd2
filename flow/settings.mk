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
# Standard-cell area after scan at RTL freeze, the base of the
# outline; the netlist's own area is reported beside it.
CELL_AREA_UM2   ?= 6300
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
MAX_FANOUT      ?= 24
SETUP_MARGIN_PS ?= 0

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------
SIGNAL_LAYERS   ?= M2-M7
CLOCK_LAYERS    ?= M4-M7
