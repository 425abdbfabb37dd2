# ==============================================================
# views.mk   Hand-off views of the routed block
# ==============================================================
# The views are made from a finished layout and never start a
# stage of the flow. VIEWS_BLOCK=reduced takes the layout in
# $(BUILD)/reduced and names the views after it; the tapeout block's
# layout is in $(BUILD)/a0.

.PHONY: views views_reduced views_bad

VIEWS_BLOCK ?= base
ifeq ($(VIEWS_BLOCK),base)
VIEWS_LAYOUT = $(BUILD)
VIEWS_NAME   = $(DESIGN_TOP)
VIEWS_MAKE   = views
else ifeq ($(VIEWS_BLOCK),lp_reduced_a0)
VIEWS_LAYOUT = $(BUILD)/a0
VIEWS_NAME   = $(DESIGN_TOP)_lp_reduced_a0
VIEWS_MAKE   = views VIEWS_BLOCK=lp_reduced_a0
else
VIEWS_LAYOUT = $(BUILD)/$(VIEWS_BLOCK)
VIEWS_NAME   = $(DESIGN_TOP)_$(VIEWS_BLOCK)
VIEWS_MAKE   = views VIEWS_BLOCK=$(VIEWS_BLOCK)
endif

# The ECO and low-power blocks have shift constraints of their own,
# the grade in either outline both modes' and its crossing file
VIEWS_FUNC_SDC  = $(FUNC_SDC)
VIEWS_SDC_FILES = $(SDC_FILES)
ifneq ($(filter eco reduced_eco lp_reduced lp_reduced_a0,$(VIEWS_BLOCK)),)
VIEWS_SHIFT_SDC = $(ECO_SHIFT_SDC)
else ifneq ($(filter fast fast_reduced,$(VIEWS_BLOCK)),)
VIEWS_FUNC_SDC  = $(FAST_FUNC_SDC)
VIEWS_SHIFT_SDC = $(FAST_SHIFT_SDC)
VIEWS_SDC_FILES = $(FAST_SDC_FILES)
else
VIEWS_SHIFT_SDC = $(SHIFT_SDC)
endif

VIEWS_DIR     = $(VIEWS_LAYOUT)/views
VIEWS_BASE    = $(VIEWS_DIR)/$(VIEWS_NAME)
VIEWS_LAYOUTS = $(VIEWS_LAYOUT)/route/$(DESIGN_TOP).odb $(VIEWS_LAYOUT)/final/$(DESIGN_TOP).v \
                $(VIEWS_LAYOUT)/final/$(DESIGN_TOP).gds
VIEWS_SCRIPTS = $(addprefix flow/,corners.tcl views.tcl abstract.tcl)
VIEWS_FILES   = $(VIEWS_BASE).lef $(VIEWS_BASE)_ss.lib $(VIEWS_BASE)_ff.lib $(VIEWS_BASE)_ss.spef \
                $(VIEWS_BASE)_ff.spef $(VIEWS_BASE)_func.sdc $(VIEWS_BASE)_shift.sdc $(VIEWS_BASE).v \
                $(VIEWS_BASE).gds

export VIEWS_DIR VIEWS_NAME VIEWS_MAKE
export VIEWS_DB   = $(VIEWS_LAYOUT)/route/$(DESIGN_TOP).odb
export VIEWS_SDC  = $(VIEWS_DIR)/timing_model.sdc
export VIEWS_SPEF = $(VIEWS_BASE)_ss.spef

views: $(VIEWS_FILES)
	@echo "views: $$(awk '/^  SIZE/ {print $$2 " x " $$4 " um"; exit}' $(VIEWS_BASE).lef), $$(grep -c '^  PIN ' $(VIEWS_BASE).lef) pins, in $(VIEWS_DIR)"

views_reduced:
	$(MAKE) views VIEWS_BLOCK=reduced

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------
$(VIEWS_DIR)/inputs.sha256: FORCE
	@for file in $(VIEWS_LAYOUTS); do \
	  test -f $$file || { echo "views: no $$file; the layout must be finished first"; exit 1; }; done
	$(call stamp,$(VIEWS_LAYOUTS) $(VIEWS_SDC_FILES) $(VIEWS_SHIFT_SDC) $(VIEWS_SCRIPTS),$(VIEWS_NAME) $(SYNTH_FLAVORS))

# The timing model counts the clock ports' driving cell into every
# arc, so the model is written from a copy without it. A driving
# cell that the copy keeps, such as one set inside a loop, stops the
# views.
VIEWS_STRIP = sed '/^set_driving_cell/{:a;/\\$$/{N;ba};d}'
VIEWS_KEPT  = grep -n '^[^\#]*set_driving_cell'

$(VIEWS_SDC): $(VIEWS_DIR)/inputs.sha256
	$(VIEWS_STRIP) $(VIEWS_FUNC_SDC) > $@
	@if $(VIEWS_KEPT) $@; then echo "views: a driving cell is left in $@"; exit 1; fi

# The bad case sets its driving cells in a loop; this target fails
# if the copy passes.
views_bad:
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_STRIP) tests/cases/views_driving_cell.sdc > $(VIEWS_DIR)/timing_model_bad.sdc
	@if $(VIEWS_KEPT) $(VIEWS_DIR)/timing_model_bad.sdc; then echo "views_bad: the kept driving cell stopped the copy as it must"; \
	  else echo "views_bad: the copy passed with a driving cell"; exit 1; fi

# --------------------------------------------------------------
# Parasitics and timing models, a session for each corner
# --------------------------------------------------------------
$(VIEWS_BASE)_%.lib $(VIEWS_BASE)_%.spef: $(VIEWS_SDC) $(VIEWS_DIR)/inputs.sha256
	VIEWS_CORNER=$* $(LAYOUT_CMD) $(VIEWS_DIR)/$*.log flow/views.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(VIEWS_DIR)/$*.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(VIEWS_DIR)/$*.log; then echo "views: a constraint matched nothing"; exit 1; fi

# --------------------------------------------------------------
# Abstract, constraints of each mode, netlist and GDS
# --------------------------------------------------------------
$(VIEWS_BASE).lef $(VIEWS_BASE)_func.sdc $(VIEWS_BASE)_shift.sdc &: $(VIEWS_SPEF)
	FUNC_SDC=$(VIEWS_FUNC_SDC) SHIFT_SDC=$(VIEWS_SHIFT_SDC) $(LAYOUT_CMD) $(VIEWS_DIR)/abstract.log flow/abstract.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(VIEWS_DIR)/abstract.log | tail -20; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(VIEWS_DIR)/abstract.log; then echo "views: a constraint matched nothing"; exit 1; fi

$(VIEWS_BASE).v $(VIEWS_BASE).gds: $(VIEWS_BASE).%: $(VIEWS_DIR)/inputs.sha256
	cp $(VIEWS_LAYOUT)/final/$(DESIGN_TOP).$* $@
