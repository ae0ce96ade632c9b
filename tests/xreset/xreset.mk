# ============================================================================
# xreset.mk
# Four-state reset check of the tile and top
# ============================================================================

XRESET_RTL  ?= $(LBS_ROOT)/rtl
XRESET_RUNS ?= tile_netlist tile_rtl top_rtl top_netlist

.PHONY: xreset

# The tile netlist comes from synth-tile and is not rebuilt here
xreset:
	XRESET_RTL='$(XRESET_RTL)' XRESET_RUNS='$(XRESET_RUNS)' FLOW_HOME='$(FLOW_HOME)' \
	  $(LBS_ROOT)/tests/xreset/run.sh
