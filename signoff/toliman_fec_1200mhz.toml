# ------------------------------------------------------------------
# toliman_fec_1200mhz.toml    sign-off of the 1.2 GHz grade
# ------------------------------------------------------------------

# The grade is judged in function only: the bench lines and seeds of
# design.json run with clk_core at 0.833 ns. It has no layout, timing
# constraints or power view of its own yet, so the files below are
# those of the 1.0625 GHz layout, and only the groups lock, design,
# bench, mutants and coverage are run on this configuration.
include = "signoff/toliman_fec_1200mhz.limits.toml"
design  = "designs/toliman_fec_1200mhz.json"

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
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_gate_ctrl.core_idle_q", "u_gate_ctrl.wake_held_q", "u_pm.wake_request_q"]
reason = "single-bit levels between clk_core and clk_aon, each into a sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_aon_n"]
reason = "asynchronous active-low resets, each into the two-flop reset_sync of its own domain"
