# ============================================================================
# config.mk
# ORFS settings of the lbs_tile partition
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

LBS_ROOT                     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME            = lbs_tile
export DESIGN_NICKNAME        = lbs_tile

export ADDITIONAL_LEFS        = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                                $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS        = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Signals route on M2 to M6, so the top may cross on M7
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6

include $(LBS_ROOT)/flow/common/platform.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The RTL default of QUEUE_DEPTH applies unless make is given one
ifneq ($(QUEUE_DEPTH),)
export VERILOG_TOP_PARAMS     = QUEUE_DEPTH $(QUEUE_DEPTH)
endif

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline
# The first synthesis (QUEUE_DEPTH 32) gave 5,680 um2 of standard cells,
# 9,196 of them flops. Their scan twins add 9,196 x 0.073 = 670 um2, and
# repair and the clock tree about 15% more, so 7,300 um2 of cells are
# planned, with 170 um2 of taps and 9,618 um2 of macros (six 33.25 x 46.8
# SRAMs and one 8.36 x 33.6 register file). At 52% that needs 32,900 um2
# of core. A core 297.216 um wide (5,504 sites) makes the four tiles, their
# channels, the west region and both bands a 6:1 strip, and leaves 18 um of
# logic east of the macro row (geometry.tcl). It is then 411 rows high
# (110.97 um, 32,982 um2). The die adds 1.08 um for the pins, and its width
# is a multiple of 0.432 um, so the top can place tiles with their pins on
# its own M5 tracks and sites.
export DIE_AREA               = 0 0 299.376 113.13
export CORE_AREA              = 1.08 1.08 298.296 112.05

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
