# ============================================================================
# scan.mk
# Scan chain checks and shift simulation of both levels
# ============================================================================

SCAN_TILE_DB      ?= $(BUILD)/lbs_tile/scan.odb
SCAN_TILE_NETLIST ?= $(BUILD)/lbs_tile/scan.v
SCAN_TILE_CHAINS  ?= $(BUILD)/lbs_tile/scan_chains.json
SCAN_TOP_DB       ?= $(BUILD)/lbs_top/scan.odb
SCAN_TOP_NETLIST  ?= $(BUILD)/lbs_top/scan.v
SCAN_TOP_CHAINS   ?= $(BUILD)/lbs_top/scan_chains.json
SCAN_REPORTS      ?= $(BUILD)/scan
SCAN_TILE_HANDOFF ?= $(dir $(SCAN_TILE_DB))scan_handoff
SCAN_TOP_HANDOFF  ?= $(dir $(SCAN_TOP_DB))scan_handoff

SCAN_CHECK = openroad -python -exit -no_init -no_splash -threads 1 \
               $(LBS_ROOT)/tests/scan/check_chains.py

SCAN_HANDOFF = openroad -python -exit -no_init -no_splash -threads 1 \
                 $(LBS_ROOT)/flow/scripts/scan_handoff.py

.PHONY: scan-handoff scan-check scan-sim

# The hand-off files are written anew from the databases on every run, so
# they cannot fall behind them. The databases are no prerequisites here,
# because their own rules would rebuild the flow.
scan-handoff:
	$(SCAN_HANDOFF) lbs_tile $(SCAN_TILE_DB) $(LBS_ROOT)/constraints/lbs_tile.sdc $(SCAN_TILE_HANDOFF)
	$(SCAN_HANDOFF) lbs_top $(SCAN_TOP_DB) $(LBS_ROOT)/constraints/lbs_top.sdc $(SCAN_TOP_HANDOFF) \
	  $(SCAN_TILE_DB)

# The stitched views come from the flow and are not rebuilt here. The top
# check traces the tile's chains again, since the top holds only its
# abstract. Each check also holds its level's hand-off file to the traced
# chains.
scan-check: scan-handoff
	mkdir -p $(SCAN_REPORTS)
	status=0; \
	$(SCAN_CHECK) lbs_tile $(SCAN_TILE_DB) $(SCAN_TILE_CHAINS) $(SCAN_TILE_HANDOFF).json \
	  2>&1 | tee $(SCAN_REPORTS)/check_lbs_tile.txt || status=1; \
	$(SCAN_CHECK) lbs_top $(SCAN_TOP_DB) $(SCAN_TOP_CHAINS) $(SCAN_TILE_DB) $(SCAN_TILE_CHAINS) \
	  $(SCAN_TOP_HANDOFF).json 2>&1 | tee $(SCAN_REPORTS)/check_lbs_top.txt || status=1; \
	exit $$status

scan-sim: scan-handoff
	SCAN_SIM_BUILD='$(SCAN_REPORTS)/sim' FLOW_HOME='$(FLOW_HOME)' \
	  SCAN_TILE_NETLIST='$(SCAN_TILE_NETLIST)' SCAN_TILE_HANDOFF='$(SCAN_TILE_HANDOFF).json' \
	  SCAN_TOP_NETLIST='$(SCAN_TOP_NETLIST)' SCAN_TOP_HANDOFF='$(SCAN_TOP_HANDOFF).json' \
	  $(LBS_ROOT)/tests/scan/shift_sim.sh
