# ============================================================================
# lbs_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/lbs_top.limits.toml", "signoff/lbs_top_power.toml"]
design   = "designs/lbs_top.json"
patience = 4

[files]
synth = "build/lbs_top/synth.v"
odb   = "build/lbs_top/final.odb"
gds   = "build/lbs_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lbs_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/lbs_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/lbs_top.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "bist"
sdc  = ["constraints/lbs_top.sdc"]
vars = { SIGNOFF_MODE = "bist" }

# ----------------------------------------------------------------------------
# Macros and the hardened tile
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "lbs_tile"
lef  = "build/lbs_tile/views/lbs_tile.lef"
gds  = "build/lbs_tile/views/lbs_tile.gds"
lib  = { slow = "build/lbs_tile/views/lbs_tile_slow.lib", typical = "build/lbs_tile/views/lbs_tile_typical.lib", fast = "build/lbs_tile/views/lbs_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lite_rst_n", "trst_n"]
modes  = ["func", "bist"]
reason = "outside reset pins, each released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lite_rst_n", "trst_n"]
modes  = ["shift", "capture"]
reason = "in the scan modes every reset synchronizer passes its pin straight through, so the tester drives the resets as inputs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.start_toggle*"]
to     = ["u_bist_ctrl.u_start_sync.*"]
reason = "the TAP toggles start_toggle once per accepted start, and the controller takes each new level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_ctrl.bist_done*"]
to     = ["u_bist_ctrl.u_done_sync.*"]
reason = "the done flag is a level that stays until the next start, and reaches the TAP through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bist_ctrl.table_fail*", "u_bist_ctrl.tile_result*"]
reason = "the fail flags and first failing addresses are static while done is 1, and the TAP captures them only when the synchronized done says so"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "lbs_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread, and the top's chains reach the tiles' scan inputs only in the layout; each top scan_out is gated by test_mode there, so it stays 0 outside the scan modes as in the RTL"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches of the scan chains, one where each chain passes from the top's clock tree into a tile's and one where chain 0 passes from lite_clk to core_clk; they open while their launching clock is low and hold shift data across the skew between the branches"
