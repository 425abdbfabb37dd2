# ==============================================================
# a0_verify.mk   REVISION metal edits simulated on the netlist
# ==============================================================
# Each bit's loads are moved to its partner tie in a copy of the
# netlist, and the copy must read 1 << k at REVISION; the netlist
# as it is must read 0. A0_REV_NETLIST may name another netlist
# with the partners, such as the placed one.

A0_REV_NETLIST ?= $(A0_FINAL_DIR)/$(DESIGN_TOP).v
A0_REV_DIR      = $(A0_DIR)/revision_netlist
A0_REV_BAD_DIR  = $(A0_DIR)/revision_netlist_bad
A0_REV_CHECK    = python3 scripts/revision_netlist.py check --sim "$(NETLIST_SIM)" --cells $(SIM_DIR)/cells.v \
                  $(foreach model,$(MACRO_MODELS),--model $(model))

.PHONY: a0_revision_netlist a0_revision_netlist_bad

# The netlist is taken as it is, so these targets never start a
# layout stage
a0_revision_netlist: $(A0_REV_NETLIST) $(SIM_DIR)/cells.v
	$(A0_REV_CHECK) $(A0_REV_NETLIST) $(A0_REV_DIR)

# Loads of bits 0 and 1 exchanged: the edit of bit 0 must read bit 1
a0_revision_netlist_bad: $(A0_REV_NETLIST) $(SIM_DIR)/cells.v
	@mkdir -p $(A0_REV_BAD_DIR)
	python3 scripts/revision_netlist.py swap $(A0_REV_NETLIST) $(A0_REV_BAD_DIR)/$(DESIGN_TOP).v 0 1
	@status=0; \
	$(A0_REV_CHECK) $(A0_REV_BAD_DIR)/$(DESIGN_TOP).v $(A0_REV_BAD_DIR) > $(A0_REV_BAD_DIR)/check.txt || status=$$?; \
	grep -E "^bit [01]: |^REVISION NETLIST|cannot run|^revision_netlist: " $(A0_REV_BAD_DIR)/check.txt || true; \
	if [ $$status -eq 0 ]; then echo "a0_revision_netlist_bad: the exchanged loads passed"; exit 1; \
	elif [ $$status -ne 1 ]; then echo "a0_revision_netlist_bad: the check did not run (exit $$status)"; exit 1; \
	elif ! grep -q "^bit 0: REVISION reads 00000002, expected 00000001" $(A0_REV_BAD_DIR)/check.txt; then \
	  echo "a0_revision_netlist_bad: failed, but not by bit 0 reading bit 1"; exit 1; \
	else echo "a0_revision_netlist_bad: failed as it must"; fi
