# ============================================================================
# lbs_tile.toml
# Sign-off configuration of the tile partition
# ============================================================================

include = "signoff/lbs_tile.limits.toml"
design  = "designs/lbs_tile.json"

[files]
synth = "build/lbs_tile/synth.v"
odb   = "build/lbs_tile/final.odb"
gds   = "build/lbs_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lbs_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/lbs_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/lbs_tile.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "bist"
sdc  = ["constraints/lbs_tile.sdc"]
vars = { SIGNOFF_MODE = "bist" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# tile_id feeds compare logic without a boundary register. The top ties it to
# tie cells beside the pins, so its outside delay is a tie cell and a short
# wire.
[[timing.port]]
name       = "tile_id*"
input_ns   = [0.0, 0.1]

# Every tile port is registered at the boundary and meets a top stage one
# wire hop away. The top's side carries that hop and the skew between the
# two trees, so it gets 60% of the cycle and the tile keeps 40%.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Group table of the top, which the bench simulates around the tile
[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchronizer or clock mux, and keeps the port so that every level has the same test interface"

[[allow]]
what   = "constant_output"
names  = ["bist_fail_addr[6]", "bist_fail_addr[7]", "bist_fail_addr[14]", "bist_fail_addr[15]",
          "bist_fail_addr[22]", "bist_fail_addr[23]", "bist_fail_addr[30]", "bist_fail_addr[31]",
          "bist_fail_addr[38]", "bist_fail_addr[39]", "bist_fail_addr[46]", "bist_fail_addr[47]",
          "bist_fail_addr[55]"]
reason = "each macro's first failing address is zero-extended to eight bits, and these bits lie above the macro's address width"
