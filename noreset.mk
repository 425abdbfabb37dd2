# ==============================================================
# noreset.mk   Registers without reset against the specification
# ==============================================================

NORESET_DIR     = $(A0_DIR)/noreset
NORESET_BAD_DIR = $(NORESET_DIR)/bad
NORESET_DOC     = doc/plan.rst
NORESET_LIST    = $(NORESET_DIR)/registers.txt

# Black boxes of the cells and macros that the RTL instantiates
NORESET_LIBS = $(wildcard $(foreach group,INVBUF AO SIMPLE SEQ,$(LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*)) \
               $(MACRO_LIBS)

.PHONY: a0_noreset_table a0_noreset_table_bad

# Listing of one design description: noreset_list(DESIGN_JSON,WORK_DIR,OUT)
noreset_list = python3 scripts/noreset_regs.py $(1) $(2) $(3) $(NORESET_LIBS)

# --------------------------------------------------------------
# The tapeout RTL and the specification's table
# --------------------------------------------------------------
$(NORESET_LIST): $(A0_DESIGN) scripts/noreset_regs.py
	@mkdir -p $(@D)
	$(call noreset_list,$(A0_DESIGN),$(NORESET_DIR)/work,$@.new)
	mv $@.new $@

a0_noreset_table: $(NORESET_LIST)
	python3 scripts/noreset_table.py $(NORESET_LIST) $(NORESET_DOC)

# --------------------------------------------------------------
# Each case must fail with its own message
# --------------------------------------------------------------
# 1. group_seq with the reset of rd_en taken out, so a register
#    without reset is missing from the table
# 2. the table without its chw_if row
# 3. a row that also names the solver's phase counter, which has a reset
$(NORESET_BAD_DIR)/rtl/group_seq.sv: $(A0_DESIGN)
	@mkdir -p $(@D)
	sed "s/^\( *\)rd_en <= 1'b0;$$/\1rd_en <= read_active \& read_used \& !ctx_invalid[slot];/" \
	  $(A0_SRC_DIR)/rtl/group_seq.sv > $@.new
	@test "$$(diff $(A0_SRC_DIR)/rtl/group_seq.sv $@.new | grep -c '^[<>]')" -eq 2 || \
	  { echo "a0_noreset_table_bad: the reset of rd_en was not taken out as planned"; exit 1; }
	mv $@.new $@

$(NORESET_BAD_DIR)/design.json: $(NORESET_BAD_DIR)/rtl/group_seq.sv
	sed 's|"$(A0_SRC_DIR)/rtl/group_seq.sv"|"$(NORESET_BAD_DIR)/rtl/group_seq.sv"|' $(A0_DESIGN) > $@.new
	@grep -q '"$(NORESET_BAD_DIR)/rtl/group_seq.sv"' $@.new || \
	  { echo "a0_noreset_table_bad: the description still names the tapeout group_seq"; exit 1; }
	mv $@.new $@

a0_noreset_table_bad: $(NORESET_LIST) $(NORESET_BAD_DIR)/design.json
	@$(call noreset_list,$(NORESET_BAD_DIR)/design.json,$(NORESET_BAD_DIR)/work,$(NORESET_BAD_DIR)/registers.txt)
	awk '/^chw_if / { next } { print }' $(NORESET_DOC) > $(NORESET_BAD_DIR)/no_chw_if.rst
	sed 's/^\(ginv_solver  *\)in_\*       /\1in_*, phase/' $(NORESET_DOC) > $(NORESET_BAD_DIR)/phase.rst
	@cmp -s $(NORESET_DOC) $(NORESET_BAD_DIR)/no_chw_if.rst && { echo "a0_noreset_table_bad: no chw_if row to drop"; exit 1; }; \
	cmp -s $(NORESET_DOC) $(NORESET_BAD_DIR)/phase.rst && { echo "a0_noreset_table_bad: no in_* row to extend"; exit 1; }; \
	status=0; \
	for run in "$(NORESET_BAD_DIR)/registers.txt $(NORESET_DOC)|group_seq rd_en (none) has no reset and is not in the table" \
	           "$(NORESET_LIST) $(NORESET_BAD_DIR)/no_chw_if.rst|chw_if word_addr (none) has no reset and is not in the table" \
	           "$(NORESET_LIST) $(NORESET_BAD_DIR)/phase.rst|ginv_solver phase names phase, which has a reset"; do \
	  inputs=$${run%%|*}; message=$${run#*|}; \
	  if python3 scripts/noreset_table.py $$inputs > $(NORESET_BAD_DIR)/bad.log 2>&1; then \
	    echo "a0_noreset_table_bad: $$inputs passed"; status=1; \
	  elif grep -qF "$$message" $(NORESET_BAD_DIR)/bad.log; then grep -m 1 -F "$$message" $(NORESET_BAD_DIR)/bad.log; \
	  else echo "a0_noreset_table_bad: $$inputs failed without \"$$message\""; cat $(NORESET_BAD_DIR)/bad.log; status=1; fi; \
	done; \
	test $$status -eq 0 && echo "a0_noreset_table_bad: every case failed as it must"
