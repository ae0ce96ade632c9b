# ============================================================================
# platform.mk
# ORFS settings shared by both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM               = asap7
export LBS_ROOT

include $(LBS_ROOT)/flow/common/sources.mk

export VERILOG_FILES          = $(LBS_RTL_FILES) $(LBS_SYNTH_FILES)
export SDC_FILE              ?= $(strip $(call lbs_sdc,$(DESIGN_NAME)))
export SIGNOFF_MODE          ?= func

# The fakeregfile has no GDS
export GDS_ALLOW_EMPTY        = fake.*

# Our own reports follow each stage, so the stock metrics are skipped
export SKIP_REPORT_METRICS    = 1

# Repair and reports see both corners. Macros carry one typical view, which
# serves both lists.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LBS_SLOW_BLOCK_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LBS_FAST_BLOCK_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The platform maps at its fast corner unless told otherwise
export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LVT is named first, so flops, clock buffers and ties are LVT. ABC and
# repair may take SLVT where a path needs it. A 20,000-cell ASAP7 block
# synthesized this way held SLVT to 16% of its cells at 800 ps, under the
# 25% that the leakage budget allows per level. The check script counts it.
export ASAP7_USE_VT           = LVT RVT SLVT

# No adder map and no generic ABC pass inside synth. The stock map (FAx1,
# HAxp5) gave adders that missed the period by 160 ps at this size, and
# the speed script then maps every adder from gates.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# Wrappers kept as modules, and listed by instance path for later stages
export SYNTH_CANONICALIZE_TCL = $(LBS_ROOT)/flow/synth/canonicalize.tcl
export LBS_HIERARCHY_MODULES  = lbs_sync lbs_reset_sync lbs_tap lbs_keep_reg

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Flops that stay plain: synchronizer stages, reset synchronizers and the TAP
export LBS_SCAN_EXCLUDE_MODULES = lbs_sync lbs_reset_sync lbs_tap

export POST_FLOORPLAN_TCL     = $(LBS_ROOT)/flow/$(DESIGN_NAME)/floorplan.tcl
export FOOTPRINT_TCL          = $(LBS_ROOT)/flow/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL    = $(LBS_ROOT)/flow/$(DESIGN_NAME)/macros.tcl
export PDN_TCL                = $(LBS_ROOT)/flow/$(DESIGN_NAME)/pdn.tcl

# Tap distance of the platform script is 25 um, inside the 30 um rule
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# Design repair buffers the scan enable network. Timing repair reads the
# SDC afresh, with scan_en held, and cells added by repair get their
# supply pins connected.
export PRE_GLOBAL_PLACE_TCL              = $(LBS_ROOT)/flow/common/scan_enable.tcl
export PRE_RESIZE_TCL                    = $(LBS_ROOT)/flow/common/scan_enable.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LBS_ROOT)/flow/common/supplies.tcl
# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's own repair is skipped. The post-tree hook reads the SDC again,
# so that port budgets count from the built tree, and then repairs.
export PRE_CTS_TCL            = $(LBS_ROOT)/flow/cts/cts_pre.tcl
export POST_CTS_TCL           = $(LBS_ROOT)/flow/cts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LBS_SDC_FILE           = $(strip $(call lbs_sdc,$(DESIGN_NAME)))

# Margin in ps over both corners. Blocks lose 4 to 6 ps of hold in flat
# timing against their own. Every scan input is a hold endpoint, so repair
# may add buffers up to 40% of the instances.
export HOLD_SLACK_MARGIN      = 10
export LBS_MAX_BUFFER_PERCENT = 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export SKIP_INCREMENTAL_REPAIR = 0

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Typical views for power and hand-off
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LBS_TYPICAL_BLOCK_LIBS)
