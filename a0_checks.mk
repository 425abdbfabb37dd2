# ==============================================================
# a0_checks.mk   Spare, REVISION tie and base-layer checks
# ==============================================================

A0_CHECK_DIR = $(A0_DIR)/checks
A0_CHAINS    = $(A0_ROUTE_DIR)/chains.txt
A0_DIGEST    = views/$(A0_NAME).base_layers.txt

# SPARE_CHECK(DEF)
SPARE_CHECK = python3 scripts/spare_check.py $(1) --lef $(LEF_FILES) $(MACRO_LEFS) --chains $(A0_CHAINS) \
              --summary $(A0_PLACE_DIR)/spares.txt --reach $(SPARE_REACH_UM) --partner $(REV_PARTNER_UM)

# Each faulty copy and the miss it must raise
A0_SPARE_CASES = drop-group:"spare groups in the layout" open-input:"/A is open" drop-partner:"has no partner"

.PHONY: a0_spares a0_spares_bad a0_digest a0_digest_write a0_digest_bad a0_check_bad

# --------------------------------------------------------------
# Spare groups, their ties and reach, REVISION partners
# --------------------------------------------------------------
a0_spares: $(A0_FINAL_DEF) $(A0_CHAINS)
	$(call SPARE_CHECK,$(A0_FINAL_DEF))

# Each faulty copy must fail with the miss of its own fault
a0_spares_bad: $(A0_FINAL_DEF) $(A0_CHAINS)
	@mkdir -p $(A0_CHECK_DIR)
	@for entry in $(A0_SPARE_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; copy=$(A0_CHECK_DIR)/$$case.def; \
	  python3 scripts/def_cases.py $$case $(A0_FINAL_DEF) $$copy; \
	  if $(call SPARE_CHECK,$$copy) > $(A0_CHECK_DIR)/$$case.txt 2>&1; \
	    then echo "a0_spares_bad: the $$case copy passed"; exit 1; fi; \
	  grep -F -m 2 "$$expected" $(A0_CHECK_DIR)/$$case.txt || \
	    { tail -3 $(A0_CHECK_DIR)/$$case.txt; echo "a0_spares_bad: $$case failed without the expected miss"; exit 1; }; \
	  tail -1 $(A0_CHECK_DIR)/$$case.txt; \
	done
	@echo "a0_spares_bad: every bad case failed as it must"

# --------------------------------------------------------------
# Base-layer digest against the committed one
# --------------------------------------------------------------
a0_digest: $(A0_FINAL_DEF)
	python3 scripts/base_digest.py check $(A0_FINAL_DEF) $(A0_DIGEST)

a0_digest_write: $(A0_FINAL_DEF)
	python3 scripts/base_digest.py write $(A0_FINAL_DEF) $(A0_DIGEST) --target a0_digest_write

# One cell moved by one site, checked against a digest of the
# unchanged DEF, so that a stale committed digest cannot make it fail.
a0_digest_bad: $(A0_FINAL_DEF)
	@mkdir -p $(A0_CHECK_DIR)
	python3 scripts/base_digest.py write $(A0_FINAL_DEF) $(A0_CHECK_DIR)/base_layers.txt
	python3 scripts/def_cases.py move-cell $(A0_FINAL_DEF) $(A0_CHECK_DIR)/move-cell.def
	@if python3 scripts/base_digest.py check $(A0_CHECK_DIR)/move-cell.def $(A0_CHECK_DIR)/base_layers.txt; \
	  then echo "a0_digest_bad: the moved cell passed"; exit 1; \
	  else echo "a0_digest_bad: failed as it must"; fi

# --------------------------------------------------------------
# Scan check on an unchained flop without the spare prefix
# --------------------------------------------------------------
a0_check_bad: $(A0_PLACE_DEF)
	@mkdir -p $(A0_CHECK_DIR)
	CHECK_DB=$(A0_PLACE_DIR)/$(DESIGN_TOP).odb CHECK_OUT=$(A0_CHECK_DIR)/unchained \
	  $(LAYOUT_CMD) $(A0_CHECK_DIR)/unchained_flop.log tests/cases/unchained_flop.tcl > /dev/null 2>&1 || \
	  { grep -E "Error|ERROR" $(A0_CHECK_DIR)/unchained_flop.log | tail -5; exit 1; }
	@if PLACE_DIR=$(A0_CHECK_DIR)/unchained EAST_CUT_PCT=$(A0_EAST_CUT_PCT) $(LAYOUT_CMD) \
	    $(A0_CHECK_DIR)/check_bad.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  then echo "a0_check_bad: the unchained flop passed"; exit 1; fi
	@grep -E "^MISS|^spares:" $(A0_CHECK_DIR)/check_bad.log
	@grep -q "^MISS: scan flop unchained_spare_.* is in no chain" $(A0_CHECK_DIR)/check_bad.log || \
	  { echo "a0_check_bad: failed without naming the unchained flop"; exit 1; }
	@echo "a0_check_bad: failed as it must"
