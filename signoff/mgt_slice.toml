# =============================================================================
# mgt_slice.toml
# Sign-off configuration of the slice partition
# =============================================================================

include  = "signoff/mgt_slice.limits.toml"
design   = "designs/mgt_slice.json"
patience = 2

[files]
synth = "build/mgt_slice/results/asap7/mgt_slice/base/1_2_yosys.v"
odb   = "build/mgt_slice/final.odb"
gds   = "build/mgt_slice/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/mgt_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mgt_slice.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/constraints/mgt_slice.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement by the project's scan script"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, placed by the project's scan script at partition and clock crossings"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every slice port meets a register on both sides of the boundary. The placed
# top delivers requests and the reset by about 560 ps, and takes copy beats
# 332 ps before the edge (Boulia-MGT Specification, slice port budgets).
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0
