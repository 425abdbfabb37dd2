# ==============================================================
# flow.mk   Tools and their command lines, by stage
# ==============================================================

SYNTH_TOOL  = gatesyn
LAYOUT_TOOL = laypnr
VIEW_TOOL   = openroad
SIGN_TOOL   = signoff

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
SYNTH_CMD     = $(SYNTH_TOOL) tools/synth.tcl
# Reference for the equivalence check; the clock gate and the SRAMs
# come from their Liberty views.
SYNTH_REF_CMD = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) -o $(SYNTH_DIR)/reference.v \
                --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
                --findings $(SYNTH_DIR)/reference_findings.txt --remove-port scan_out $(RTL_FILES)

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------
# Every stage is one script in one session; its log goes to LOG.
LAYOUT_CMD = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log
VIEW_CMD   = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_splash -no_init

# Log lines of a constraint that matched nothing or did nothing
SDC_FAULTS = STA-0(349|354|363|366|471)\]|not found\.|does nothing

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------
EARLY_CMD   = $(SIGN_TOOL) run signoff/$(DESIGN_TOP).toml --early
SIGNOFF_JOBS  = 12
SIGNOFF_FLAGS ?=
SIGN_CMD      = $(SIGN_TOOL) run signoff/$(DESIGN_TOP).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
RED_SIGN_CMD  = $(SIGN_TOOL) run signoff/$(DESIGN_TOP)_reduced.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
RELEASE_CMD   = $(SIGN_TOOL) run signoff/$(DESIGN_TOP).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --release
RED_RELEASE_CMD = $(SIGN_TOOL) run signoff/$(DESIGN_TOP)_reduced.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --release

# Any configuration by name: CONFIG_CMD(NAME,JOBS)
CONFIG_CMD    = $(SIGN_TOOL) run signoff/$(1).toml -D build=$(BUILD) -j $(2)

# --------------------------------------------------------------
# GDS merge
# --------------------------------------------------------------
# KLayout's Python module, as the platform's Python holds it
MERGE_CMD = $(PYTHON_EXE) flow/gds_merge.py
