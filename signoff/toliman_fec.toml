# ------------------------------------------------------------------
# toliman_fec.toml    sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/toliman_fec.limits.toml"
design  = "design.json"

[files]
synth = "build/syn/toliman_fec.v"
def   = "build/pnr/11_final.def"
gds   = "build/pnr/11_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# ------------------------------------------------------------------
# Scan, inserted after synthesis
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are swapped in and stitched during placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_aon_n"]
reason = "asynchronous active-low resets, each into the two-flop reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_gate_ctrl.core_idle_q", "u_gate_ctrl.wake_held_q", "u_pm.wake_request_q"]
reason = "single-bit levels between clk_core and clk_aon, each into a sync_2ff"
