# =============================================================================
# mgt_top.toml
# Sign-off configuration of the top level
# =============================================================================

include  = ["signoff/mgt_top.limits.toml", "signoff/mgt_top.sources.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/mgt_top/results/asap7/mgt_top/base/1_2_yosys.v"
odb   = "build/mgt_top/final.odb"
gds   = "build/mgt_top/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/mgt_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mgt_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/constraints/mgt_top.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "mgt_slice"
lef  = "build/mgt_slice/mgt_slice.lef"
gds  = "build/mgt_slice/final.gds"
lib  = { slow = "build/mgt_slice/mgt_slice_slow.lib", typical = "build/mgt_slice/mgt_slice_typical.lib", fast = "build/mgt_slice/mgt_slice_fast.lib" }

# -----------------------------------------------------------------------------
# Test port budgets
# -----------------------------------------------------------------------------
# Test control and the scan inputs come from the tester through the TAP's
# pins, so they take the TAP's 8 ns in every mode where the SDC times them.
[[timing.port]]
name     = ["test_mode", "scan_enable"]
input_ns = [0.0, 8.0]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func", "bist"]
input_ns = [0.0, 8.0]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The scan script also drives each slice's scan_in pins from lockup latches,
# where the RTL ties them low. A slice reads scan_in only with scan_enable
# at 1: its own rtl check (whole run of slice-final-2) proves its registers'
# next states with scan_enable at 0 equal to the RTL's, which reads no
# scan_in. So the top compares them held at 0, as the RTL has them.
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0, "mgt_slice/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement by the project's scan script, which also drives the slices' scan inputs"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, placed by the project's scan script at partition and clock crossings"

# -----------------------------------------------------------------------------
# Coverage exclusions
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "mgt_bist_control"
text   = ["default: begin"]
reason = "the state register only ever holds its six coded states, so no input sequence reaches the default item"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# The ring node and the TAP reach the core register file through a four-phase
# handshake: each request and acknowledge crosses through a two-stage
# mgt_sync. The request's address, data and write flag are loaded a cycle of
# the sender's clock before the request rises and held, with no reset, until
# the acknowledge falls. The read data coming back is held in the same way
# around the acknowledge (Boulia-MGT Specification, section Clock domain
# crossings).
[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.ring_acknowledge", "u_regfile.tap_acknowledge", "u_ring_node.request", "u_tap.request"]
reason = "request and acknowledge of the ring and TAP handshakes, each through a two-stage mgt_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n", "trst_n"]
reason = "each reset is asserted asynchronously and released through the reset synchronizers of the domains that it resets"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_data", "u_tap.request_address", "u_tap.request_write", "u_tap.request_data"]
reason = "request fields loaded by the ring node and the TAP a cycle of their own clock before the request, with no reset, and held until the acknowledge falls; taken by the register file only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.tap_read_data", "u_regfile.ring_read_data"]
reason = "read data held by the register file from before the acknowledge until the next request, taken by the TAP and the ring node only on the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Registers renamed by synthesis
# -----------------------------------------------------------------------------
[[retimed]]
registers = ["u_dispatcher.credit*", "slice_update_valid*", "slice_lookup_valid*", "u_lookup_skid.tail_older*", "lookup_head_older*"]
reason    = "synthesis flattens the dispatcher's two-dimensional credit array into credit[0][n], and names the slices' valid registers and the lookup skid buffer's age flags after the nets that they drive, so they have no partner by name"
