# ==============================================================
# bad_floorplan_settings.mk   Settings the floorplan check must refuse
# ==============================================================
# Signals up to M9 and seven scan chains break two targets.
SIGNAL_LAYERS ?= M2-M9
SCAN_CHAINS   ?= 7
