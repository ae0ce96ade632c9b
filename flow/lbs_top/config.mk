# ============================================================================
# config.mk
# ORFS settings of the lbs_top level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

LBS_ROOT                     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME            = lbs_top
export DESIGN_NICKNAME        = lbs_top

# The tile enters as its abstract, written after its clock tree
TILE_ABSTRACT                ?= $(LBS_ROOT)/build/lbs_tile/abstract
export ADDITIONAL_LEFS        = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
                                $(TILE_ABSTRACT)/lbs_tile.lef
# The tile's RTL is parsed with the rest, so its macros need their views
export ADDITIONAL_LIBS        = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
                                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export LBS_SLOW_BLOCK_LIBS    = $(TILE_ABSTRACT)/lbs_tile_slow.lib
export LBS_FAST_BLOCK_LIBS    = $(TILE_ABSTRACT)/lbs_tile_fast.lib

# The tiles' clock pins are hung on the top's tree ahead of its registers
# by the tile tree's insertion delay
export LBS_BLOCK_INSERTION_FILE = $(TILE_ABSTRACT)/lbs_tile_slow_insertion.txt

# The GDS takes in the routed tile
export ADDITIONAL_GDS         = $(LBS_ROOT)/build/lbs_tile/final.gds

# Signals route on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

include $(LBS_ROOT)/flow/common/platform.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_BLACKBOXES       = lbs_tile

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The clock divider stays a plain flop
export LBS_SCAN_EXCLUDE_PATTERNS = u_clock_reset.lite_divider*

# Outline
# The bands carry the east-west nets. At the cut between tiles 1 and 2 the
# north band takes crossbar A (4 links of 292 bits), the flag broadcast
# (4 x 5) and the lookups of tiles 2 and 3 (2 x 26), with resets and the
# rotation reference about 1,250 nets. The south band takes crossbar B
# (4 x 270), the credits (4 x 4), and the BIST results, scan chains and
# counter pulses of tiles 2 and 3 (2 x 90), about 1,280 nets. With 20%
# spare at 30 usable tracks per um on M2, M4 and M6 each band needs 50 to
# 51 um: 50.76 um (188 rows). The west region is 40.4 um wide for the two
# group-table copies (8.36 x 42 um) and about 1,500 um2 of AXI4-Lite,
# BIST, TAP, clock and reset logic. Four tiles of 299.376 um and three
# channels of 11.664 um follow. The core is then 1,272.9 x 214.7 um and the
# die 1,275.0 x 216.8 um, a 5.9:1 strip.
export DIE_AREA               = 0 0 1275.048 216.81
export CORE_AREA              = 1.08 1.08 1273.968 215.73

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# The placer's own congestion estimate counts the tiles, over which the
# top has only M7, and inflated cells for 40% overflowed tiles. Global
# routing after placement showed no overflow in any band or channel.
export GPL_ROUTABILITY_DRIVEN = 0

# Placement repair fixes setup only
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LBS_ROOT)/flow/common/setup_repair.tcl

# Tile pins on channels are led to a band before design repair, which then
# sizes and repeats the leads
export PRE_RESIZE_TCL         = $(LBS_ROOT)/flow/place/top_resize.tcl
# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The port drives a trunk of planned buffers to the centre channel, which
# feeds the tile pins and an H-tree of 16 leaves over both bands. The tree
# builder builds only below the leaves, and the post-tree step balances
# leaves and tile pins at the slow corner.
export PRE_CTS_TCL            = $(LBS_ROOT)/flow/cts/top_cts_pre.tcl
export POST_CTS_TCL           = $(LBS_ROOT)/flow/cts/top_cts_post.tcl
# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The global router blocks every layer over a tile, M7 too, and searches
# near each net's pins. Scan nets between the bands across a tile were
# routed through the tile, 199 gcells of overflow each: 25 nets after 10
# rounds, one after 30 (run 11). They are led through the channels by a
# buffer before the global route, as are nets that reach a tile pin on a
# channel from afar without a band in their box (test_mode). The clock
# tree's branches across a tile are led through the channels after the
# tree. The global route may still go on with overflow and leave it to the
# detailed router.
export PRE_GLOBAL_ROUTE_TCL   = $(LBS_ROOT)/flow/route/top_global_route.tcl
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 \
                                -allow_congestion -verbose

# Design, setup and per-mode hold repair run in the global-route hook on
# placement parasitics, ahead of the route (top_global_route.tcl gives the
# reasons), so the flow's own repair after the route is skipped. Hold
# repair in each mode keeps the first margin in ps for setup, and the
# second for hold.
export SKIP_INCREMENTAL_REPAIR = 1
export LBS_MODE_SETUP_MARGIN  = 20
export LBS_ROUTE_HOLD_MARGIN  = 40
# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(LBS_ROOT)/flow/route/final_rc.tcl
# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

# Hold margins in ps of the repair on extracted parasitics (top_eco.tcl),
# by corner. Its timer reads the routed wires as sign-off does, but the
# stage routes every signal net again, clock nets too: in run 21 hold at
# the 19 and 17 worst endpoints came out 24 ps (SS) and 48 ps (FF) below
# the repair's 10 ps margin.
export LBS_ECO_HOLD_MARGIN_SLOW = 15
export LBS_ECO_HOLD_MARGIN_FAST = 20
