# ==============================================================
# verify.mk   Simulation, equivalence and sign-off commands
# ==============================================================

# --------------------------------------------------------------
# Netlist simulation
# --------------------------------------------------------------
# Four-state, from unknown register contents, with the cell models
# that scripts/sim_cells.sh writes from Liberty.
NETLIST_SIM = poppy sim --threads 4

# --------------------------------------------------------------
# Equivalence with the RTL
# --------------------------------------------------------------
EQUIV_CMD = EQ_THREADS=8 EQ_WALL_S=3600 bash tools/eqcheck.sh

# A clock-gated unit against its ungated release, unit by unit
CG_EQUIV_CMD = EQ_THREADS=8 EQ_WALL_S=2400 bash tools/cg_equiv.sh

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------
SIGNOFF_CMD = signoff run signoff/$(DESIGN_TOP).toml -j 8
