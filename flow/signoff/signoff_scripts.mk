# ============================================================================
# signoff_scripts.mk
# Project sign-off scripts for targets the command does not judge
# ============================================================================

OWN_RESULTS       ?= $(BUILD)/own
OWN_THREADS       ?= 2
OWN_DEVELOPMENT   ?= 0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

OWN_TILE_DB       ?= $(BUILD)/lbs_tile/final.odb
OWN_TOP_DB        ?= $(BUILD)/lbs_top/final.odb
OWN_TILE_NETLIST  ?= $(BUILD)/lbs_tile/final.v
OWN_TOP_NETLIST   ?= $(BUILD)/lbs_top/final.v

# The platform has one set of extraction rules, so each level's SPEF serves
# every corner
OWN_TILE_SPEF     ?= $(BUILD)/lbs_tile/final.spef
OWN_TOP_SPEF      ?= $(BUILD)/lbs_top/final.spef

# Activity of the two IR loads, from netlist simulations of the bench
OWN_IR_LOADS                ?= broadcast bist
OWN_IR_ACTIVITY_broadcast   ?= $(BUILD)/activity/broadcast.vcd
OWN_IR_ACTIVITY_bist        ?= $(BUILD)/activity/bist.vcd
OWN_IR_SCOPE_lbs_tile       ?= lbs_tb/dut/u_tile0
OWN_IR_SCOPE_lbs_top        ?= lbs_tb/dut

OWN_FLAT_MODES    ?= func shift capture bist
OWN_FLAT_CORNERS  ?= slow fast

# The flat check reads one SPEF, stitched from the two levels' files
OWN_FLAT_FOLDER   ?= $(OWN_RESULTS)/flat
OWN_FLAT_SPEF      = $(OWN_FLAT_FOLDER)/lbs_top.spef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One OpenROAD session per level and check, inside that level's ORFS
# environment. Thread counts are pinned on the command line.
own_run = $(call orfs_run,$(1),flow/signoff/$(2).tcl,own_$(3), \
            NUM_CORES=$(OWN_THREADS) LBS_DEVELOPMENT=$(OWN_DEVELOPMENT) $(4))

# IR drop of a level under a load, tile before top
own_ir = $(call own_run,$(1),ir_drop,ir_$(2), \
           LBS_DATABASE=$(3) LBS_IR_LOAD=$(2) LBS_IR_RESULTS=$(OWN_RESULTS)/ir \
           LBS_IR_SPEF=$(4) LBS_IR_ACTIVITY=$(OWN_IR_ACTIVITY_$(2)) \
           LBS_IR_SCOPE=$(OWN_IR_SCOPE_$(1)))

# Flat timing runs in OpenSTA, which keeps the tile as a module of the
# netlist. The ORFS run target starts sta in place of openroad, so that the
# session still gets the top's library lists.
own_flat = $(call own_run,lbs_top,flat_timing,flat_$(1)_$(2), \
             OPENROAD_EXE=$(shell command -v sta) SIGNOFF_MODE=$(1) LBS_FLAT_CORNER=$(2) \
             LBS_FLAT_TILE_NETLIST=$(OWN_TILE_NETLIST) LBS_FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) \
             LBS_FLAT_SPEF=$(OWN_FLAT_SPEF))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: own-signoff own-utilization own-vt own-hold own-ir own-flat \
        own-utilization-tile own-vt-tile own-vt-top own-hold-tile own-hold-top \
        own-ir-tile own-ir-top

OWN_CHECKS = own-utilization own-vt own-hold own-ir own-flat

# Every check runs, and the target fails if any of them failed
own-signoff:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The top's utilization follows from the tiles and has no target
own-utilization: own-utilization-tile

own-utilization-tile:
	$(call own_run,lbs_tile,utilization,utilization,LBS_DATABASE=$(OWN_TILE_DB))

own-vt: own-vt-tile own-vt-top

own-vt-tile:
	$(call own_run,lbs_tile,vt_share,vt_share,LBS_DATABASE=$(OWN_TILE_DB))

own-vt-top:
	$(call own_run,lbs_top,vt_share,vt_share,LBS_DATABASE=$(OWN_TOP_DB))

own-hold: own-hold-tile own-hold-top

own-hold-tile:
	$(call own_run,lbs_tile,hold_buffers,hold_buffers,LBS_DATABASE=$(OWN_TILE_DB))

own-hold-top:
	$(call own_run,lbs_top,hold_buffers,hold_buffers,LBS_DATABASE=$(OWN_TOP_DB))

# The top adds the tile's drop of the same load to its own and judges both
own-ir: own-ir-top

own-ir-tile:
	$(foreach load,$(OWN_IR_LOADS),$(call own_ir,lbs_tile,$(load),$(OWN_TILE_DB),$(OWN_TILE_SPEF)) && ) true

own-ir-top: own-ir-tile
	status=0; \
	$(foreach load,$(OWN_IR_LOADS),$(call own_ir,lbs_top,$(load),$(OWN_TOP_DB),$(OWN_TOP_SPEF)) || status=1; ) \
	exit $$status

# A development run goes on without parasitics when the stitch fails. The
# old stitched file goes first, so that no run reads it.
own-flat:
	status=0; \
	rm -f $(OWN_FLAT_SPEF); \
	mkdir -p $(OWN_FLAT_FOLDER); \
	python3 $(LBS_ROOT)/flow/signoff/spef_stitch.py --top $(OWN_TOP_SPEF) --tile $(OWN_TILE_SPEF) \
	  --tile-netlist $(OWN_TILE_NETLIST) $(OWN_FLAT_FOLDER) || [ $(OWN_DEVELOPMENT) = 1 ] || status=1; \
	$(foreach mode,$(OWN_FLAT_MODES),$(foreach corner,$(OWN_FLAT_CORNERS), \
	  $(call own_flat,$(mode),$(corner)) || status=1; )) \
	exit $$status

# ----------------------------------------------------------------------------
# IR maps
# ----------------------------------------------------------------------------

IR_MAP_SOURCE          ?= $(BUILD)/signoff
IR_MAP_OUTPUT          ?= $(LBS_ROOT)/runs/pictures
IR_MAP_LEVELS          ?= lbs_tile lbs_top
IR_MAP_WIDTH_lbs_tile  ?= 600
IR_MAP_WIDTH_lbs_top   ?= 800

.PHONY: ir-maps

# Drop of each rail from the last sign-off run of each level
ir-maps:
	mkdir -p $(IR_MAP_OUTPUT)
	$(foreach level,$(IR_MAP_LEVELS),$(foreach net,VDD VSS, \
	  python3 $(LBS_ROOT)/flow/scripts/ir_map.py --net $(net) --width $(IR_MAP_WIDTH_$(level)) \
	    $(IR_MAP_SOURCE)/$(level)/ir/$(net).voltage.csv $(IR_MAP_OUTPUT)/ir_$(level)_$(net).png && )) true
