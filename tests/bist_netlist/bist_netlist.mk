# ============================================================================
# bist_netlist.mk
# Netlist BIST simulation through the TAP
# ============================================================================

LBS_ROOT     ?= $(CURDIR)
BUILD        ?= $(LBS_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
TILE_NETLIST ?= $(BUILD)/lbs_tile/synth.v
TOP_NETLIST  ?= $(BUILD)/lbs_top/synth.v

.PHONY: bist-netlist

# The netlists are read as they stand and are not rebuilt here
bist-netlist:
	TILE_NETLIST='$(TILE_NETLIST)' TOP_NETLIST='$(TOP_NETLIST)' FLOW_HOME='$(FLOW_HOME)' \
	  BIST_NETLIST_BUILD='$(BUILD)/bistnet' $(LBS_ROOT)/tests/bist_netlist/run.sh
