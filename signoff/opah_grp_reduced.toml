# ==============================================================
# opah_grp_reduced.toml   Sign-off configuration of the reduced block
# ==============================================================
# The logic is the base's, so files.synth is the base's netlist.
# Modes, macros, scan and crossings are those of the base block.

include = "signoff/opah_grp.limits.toml"
design  = "$build/base_src/design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/opah_grp.v"
def   = "$build/reduced/final/opah_grp.def"
gds   = "$build/reduced/final/opah_grp.gds"

# --------------------------------------------------------------
# Frozen against the routed base
# --------------------------------------------------------------

[frozen]
start  = "$build/final/opah_grp.def"
keep   = ["logic", "ports", "pin_order", "pins"]
except = ["chw_*"]
reason = "the east edge moves in by 4% of the width, so the channel-write pins stand on the new edge, in their order and on their layers"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/opah_grp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/opah_grp_shift.sdc"]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# --------------------------------------------------------------
# Scan, added in the layout flow
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flip-flops and stitched into eight chains after placement"

# --------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg.request_out"]
reason = "four-phase request, registered in clk_reg, into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg.done", "u_reg.core_ready", "u_reg.engaged"]
reason = "access done, core ready and core engaged levels from clk_core back into clk_reg"

[[crossing]]
scheme = "qualified"
from   = ["u_reg.we_in", "u_reg.addr_in", "u_reg.wdata_in"]
reason = "held from the rise of req_in until after its fall; captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg.read_data"]
reason = "held stable in clk_core while done is high, also through a core reset; captured after the synchronized done"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
to     = ["u_reg.u_sync_core_reset.*"]
reason = "the rst_core_n pin is copied into clk_reg by two plain flip-flops without reset, whose output holds back the register request while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_tx_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset pin is sampled by two plain flip-flops of its own clock, with no asynchronous clear, so assertion and release are both synchronous"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_tx_n", "rst_reg_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift; the resets are held inactive while shifting"

# --------------------------------------------------------------
# Hand-off views, rebuilt by make views VIEWS_BLOCK=reduced
# --------------------------------------------------------------

[[rebuilt]]
committed = "views/opah_grp_reduced.lef"
built     = "$build/reduced/views/opah_grp_reduced.lef"

[[rebuilt]]
committed = "views/opah_grp_reduced_ss.lib"
built     = "$build/reduced/views/opah_grp_reduced_ss.lib"

[[rebuilt]]
committed = "views/opah_grp_reduced_ff.lib"
built     = "$build/reduced/views/opah_grp_reduced_ff.lib"
