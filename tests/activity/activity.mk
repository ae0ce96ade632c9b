# ============================================================================
# activity.mk
# Switching activity of the IR loads from netlist simulation
# ============================================================================

LBS_ROOT     ?= $(CURDIR)
BUILD        ?= $(LBS_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
TILE_NETLIST ?= $(BUILD)/lbs_tile/final.v
TOP_NETLIST  ?= $(BUILD)/lbs_top/final.v

.PHONY: activity

# The netlists are read as they stand and are not rebuilt here
activity:
	TILE_NETLIST='$(TILE_NETLIST)' TOP_NETLIST='$(TOP_NETLIST)' FLOW_HOME='$(FLOW_HOME)' \
	  ACTIVITY_BUILD='$(BUILD)/activity' $(LBS_ROOT)/tests/activity/run.sh
