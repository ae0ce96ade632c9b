# ============================================================================
# Makefile
# Implementation flow of lbs_tile and lbs_top
# ============================================================================

NUM_CORES    ?= 8
SIGNOFF_MODE ?= func
QUEUE_DEPTH  ?=
FLOW_HOME    ?= /opt/orfs/flow

LBS_ROOT     := $(CURDIR)
BUILD        := $(LBS_ROOT)/build

include flow/common/sources.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.SUFFIXES:
.SECONDARY:
.DELETE_ON_ERROR:

STAMP         = python3 $(LBS_ROOT)/flow/scripts/stamp.py
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null | head -1)/$(shell yosys -V 2>/dev/null)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all synth place scan cts route final views synth-tile synth-top \
        floorplan-tile floorplan-top place-tile place-top scan-tile scan-top \
        cts-tile cts-top route-tile route-top final-tile final-top views-tile \
        eco-tile eco-top eco2-top abstract-tile model ci ci-flow check-floorplan clean-tile clean-top FORCE

all: place

synth: synth-tile synth-top
place: place-tile place-top
scan:  scan-tile scan-top
cts:   cts-tile cts-top
route: route-tile route-top
final: final-tile final-top
views: views-tile views-top

synth-tile:     $(BUILD)/lbs_tile/synth.v
synth-top:      $(BUILD)/lbs_top/synth.v
floorplan-tile: $(BUILD)/lbs_tile/floorplan.odb
floorplan-top:  $(BUILD)/lbs_top/floorplan.odb
place-tile:     $(BUILD)/lbs_tile/place.odb $(BUILD)/lbs_tile/reports/place.txt
place-top:      $(BUILD)/lbs_top/place.odb $(BUILD)/lbs_top/reports/place.txt
scan-tile:      $(BUILD)/lbs_tile/scan.odb
scan-top:       $(BUILD)/lbs_top/scan.odb
cts-tile:       $(BUILD)/lbs_tile/cts.odb
cts-top:        $(BUILD)/lbs_top/cts.odb
route-tile:     $(BUILD)/lbs_tile/route.odb
eco-tile:       $(BUILD)/lbs_tile/eco.odb
eco-top:        $(BUILD)/lbs_top/eco.odb
eco2-top:       $(BUILD)/lbs_top/eco2.odb
route-top:      $(BUILD)/lbs_top/route.odb
final-tile:     $(BUILD)/lbs_tile/final.odb
final-top:      $(BUILD)/lbs_top/final.odb
abstract-tile:  $(BUILD)/lbs_tile/abstract/lbs_tile.lef
views-tile:     $(BUILD)/lbs_tile/views/lbs_tile.lef

model:
	$(MAKE) -C model

clean-tile:
	rm -rf $(BUILD)/lbs_tile

clean-top:
	rm -rf $(BUILD)/lbs_top

FORCE:

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Synthesis and placement of the tile, then its constraints in every mode,
# macros, supplies and floorplan targets. Every step is a target of its own,
# so that .ci/run can start each one as soon as its inputs exist.
CI_MODES       = func shift capture bist
CI_LEVELS      = lbs_tile lbs_top
CI_STEP        = $(LBS_ROOT)/flow/scripts/ci_step.sh
CI_FLOW_CHECKS = $(addprefix ci-checks-,$(CI_MODES)) ci-floorplan ci-place-report

.PHONY: ci-signoff ci-early ci-early-lbs_tile ci-early-lbs_top ci-place ci-views ci-hold-buffers $(CI_FLOW_CHECKS)

ci: ci-signoff ci-flow ci-early

# Bench, coverage and mutants of both levels, one after the other. Side by
# side their eight jobs and the flow's would load every core, and the
# mutant proofs count a time-out as a survivor.
ci-signoff:
	status=0; \
	for level in $(CI_LEVELS); do \
	  $(CI_STEP) signoff-$$level signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff/$$level.ci -j 4 || status=1; \
	done; \
	exit $$status

# Constraints and taps of every level before routing. The top's early run
# needs only its own synthesis.
ci-early: ci-early-lbs_tile ci-early-lbs_top

ci-early-lbs_tile: ci-place
	$(CI_STEP) early-lbs_tile signoff run signoff/lbs_tile.toml --early $(BUILD)/lbs_tile/place.odb \
	  --out $(BUILD)/signoff/lbs_tile.early -j 4

ci-early-lbs_top:
	$(CI_STEP) synth-top $(MAKE) --no-print-directory synth-top
	$(CI_STEP) early-lbs_top signoff run signoff/lbs_top.toml --early $(BUILD)/lbs_top/synth.v \
	  --out $(BUILD)/signoff/lbs_top.early -j 4

ci-flow: $(CI_FLOW_CHECKS) ci-views ci-hold-buffers

# The tile view's slew limit script on a small view and damaged ones
ci-views:
	$(CI_STEP) views-slew-limit tests/views/slew_limit.sh

# The hold-buffer check on small databases of known hold area
ci-hold-buffers:
	$(CI_STEP) hold-buffers tests/hold_buffers/run.sh

ci-place:
	$(CI_STEP) flow-synth-tile $(MAKE) --no-print-directory synth-tile
	$(CI_STEP) flow-place-tile $(MAKE) --no-print-directory $(BUILD)/lbs_tile/place.odb

# Each check only reads the placed database, so they run side by side
$(addprefix ci-checks-,$(CI_MODES)): ci-checks-%: ci-place
	$(CI_STEP) flow-checks-tile-$* \
	  $(call orfs_run,lbs_tile,flow/scripts/ci_checks.tcl,ci_checks_$*,SIGNOFF_MODE=$*)

ci-floorplan: ci-place
	$(CI_STEP) flow-floorplan-tile \
	  $(call orfs_run,lbs_tile,flow/scripts/check_floorplan.tcl,check_floorplan)

ci-place-report: ci-place
	$(CI_STEP) flow-report-tile $(MAKE) --no-print-directory place-tile

check-floorplan: $(BUILD)/lbs_tile/place.odb $(BUILD)/lbs_top/place.odb
	$(call orfs_run,lbs_tile,flow/scripts/check_floorplan.tcl,check_floorplan)
	$(call orfs_run,lbs_top,flow/scripts/check_floorplan.tcl,check_floorplan)

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS without ?=, so it goes on the command
# line. DFFHQx4 has no scan twin. Scan flops stay out of synthesis, and
# after the swap the sizer may pick among them.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
PNR_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------------
# ORFS invocation
# ----------------------------------------------------------------------------

results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# ORFS runs its steps as unordered goals of one make, so it must never
# inherit a parallel job server.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(LBS_ROOT)/flow/$(1)/config.mk \
         WORK_HOME=$(BUILD)/$(1)/orfs FLOW_HOME=$(FLOW_HOME) \
         NUM_CORES=$(NUM_CORES) SIGNOFF_MODE=$(SIGNOFF_MODE) \
         QUEUE_DEPTH=$(QUEUE_DEPTH) SDC_FILE=$(strip $(call lbs_sdc,$(1))) \
         DONT_USE_CELLS='$(2)'

# Our own OpenROAD scripts run inside the ORFS environment of their level
orfs_run = $(call orfs,$(1),$(PNR_DONT_USE)) run RUN_SCRIPT=$(LBS_ROOT)/$(2) \
             RUN_LOG_NAME_STEM=$(3) $(4)

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# Each stage keeps a stamp of its inputs' content. The stamp is rewritten
# only when that content changes, so a touched but unchanged file reruns
# nothing, and a stage restarts from its own saved input database.
define level_rules
$(1)_B   = $(BUILD)/$(1)
$(1)_R   = $(call results,$(1))
$(1)_SDC = $(strip $(call lbs_sdc,$(1)))

# Elaboration
$(BUILD)/$(1)/elab.stamp: FORCE
	$(STAMP) $$@ $(LBS_RTL_FILES) $(LBS_SYNTH_FILES) \
	  flow/synth/canonicalize.tcl flow/common/sources.mk \
	  flow/$(1)/config.mk:Design flow/common/platform.mk:Design \
	  flow/common/platform.mk:Synthesis \
	  =QUEUE_DEPTH=$(QUEUE_DEPTH) "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/canonical.rtlil: $(BUILD)/$(1)/elab.stamp
	$$(call orfs,$(1),$(SYNTH_DONT_USE)) do-yosys-canonicalize
	cp $$($(1)_R)/1_1_yosys_canonicalize.rtlil $$@
	cp $$($(1)_R)/instances.tcl $$($(1)_B)/instances.tcl

# Synthesis
$(BUILD)/$(1)/synth.stamp: $(BUILD)/$(1)/canonical.rtlil FORCE
	$(STAMP) $$@ $$< $$($(1)_B)/instances.tcl \
	  flow/$(1)/config.mk:Synthesis flow/common/platform.mk:Synthesis \
	  "=$(SYNTH_DONT_USE)" "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	cp $$($(1)_B)/canonical.rtlil $$($(1)_R)/1_1_yosys_canonicalize.rtlil
	$$(call orfs,$(1),$(SYNTH_DONT_USE)) do-yosys
	python3 $(LBS_ROOT)/flow/scripts/cell_count.py \
	  $$($(1)_B)/orfs/reports/asap7/$(1)/base/synth_stat.txt > $$($(1)_B)/cell_count.txt
	cp $$($(1)_R)/1_2_yosys.v $$@

# Floorplan, macros, taps, power grid and scan flops
$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v $$($(1)_EXTRA_FLOORPLAN_INPUTS) FORCE
	$(STAMP) $$@ $$< $$($(1)_SDC) $$($(1)_B)/instances.tcl \
	  flow/common/pins.tcl flow/common/scan_swap.tcl $(wildcard flow/$(1)/*.tcl) \
	  $$($(1)_EXTRA_FLOORPLAN_INPUTS) \
	  flow/$(1)/config.mk:Design flow/$(1)/config.mk:Floorplan \
	  flow/common/platform.mk:Design flow/common/platform.mk:Floorplan \
	  "=$(PNR_DONT_USE)" =SIGNOFF_MODE=$(SIGNOFF_MODE) "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	cp $$($(1)_B)/synth.v $$($(1)_R)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_R)/1_2_yosys.sdc
	cp $$($(1)_B)/instances.tcl $$($(1)_R)/instances.tcl
	$$(call orfs,$(1),$(PNR_DONT_USE)) do-1_synth do-floorplan
	cp $$($(1)_R)/2_floorplan.sdc $$($(1)_B)/floorplan.sdc
	cp $$($(1)_R)/2_floorplan.odb $$@

# Placement
$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/floorplan.odb FORCE
	$(STAMP) $$@ $$< $$($(1)_B)/floorplan.sdc flow/common/supplies.tcl flow/common/scan_enable.tcl \
	  $$($(1)_EXTRA_PLACE_INPUTS) \
	  flow/$(1)/config.mk:Design flow/$(1)/config.mk:Placement \
	  flow/common/platform.mk:Design flow/common/platform.mk:Placement \
	  "=$(PNR_DONT_USE)" =SIGNOFF_MODE=$(SIGNOFF_MODE) "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	cp $$($(1)_B)/floorplan.odb $$($(1)_R)/2_floorplan.odb
	cp $$($(1)_B)/floorplan.sdc $$($(1)_R)/2_floorplan.sdc
	$$(call orfs,$(1),$(PNR_DONT_USE)) do-place do-3_6_place_repair_timing
	cp $$($(1)_R)/3_place.sdc $$($(1)_B)/place.sdc
	cp $$($(1)_R)/3_6_place_repair_timing.odb $$@

# Timing, cells, congestion and picture after placement
$(BUILD)/$(1)/report.stamp: $(BUILD)/$(1)/place.odb FORCE
	$(STAMP) $$@ $$< $$($(1)_SDC) flow/scripts/place_report.tcl flow/scripts/picture.tcl \
	  flow/scripts/load_level.tcl $(wildcard flow/$(1)/geometry.tcl) \
	  =SIGNOFF_MODE=$(SIGNOFF_MODE) "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/reports/place.txt: $(BUILD)/$(1)/report.stamp
	$$(call orfs_run,$(1),flow/scripts/place_report.tcl,place_report)

# Scan chains, stitched by placement. The top joins each of its segments
# to a tile chain, so it reads the tile's chain file.
$(BUILD)/$(1)/scan.stamp: $(BUILD)/$(1)/place.odb $$($(1)_EXTRA_SCAN_INPUTS) FORCE
	$(STAMP) $$@ $$< $$($(1)_EXTRA_SCAN_INPUTS) flow/common/scan_stitch.tcl flow/scripts/load_level.tcl \
	  flow/common/supplies.tcl "=$(PNR_DONT_USE)" "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.stamp
	$$(call orfs_run,$(1),flow/common/scan_stitch.tcl,scan_stitch,\
	  LBS_DATABASE=$$($(1)_B)/place.odb LBS_SCAN_OUTPUT=$$($(1)_B)/scan.tmp.odb \
	  LBS_SCAN_CHAINS=$$($(1)_B)/scan_chains.json LBS_SCAN_NETLIST=$$($(1)_B)/scan.v \
	  LBS_SCAN_BLOCK_CHAINS=$(BUILD)/lbs_tile/scan_chains.json)
	mv $$($(1)_B)/scan.tmp.odb $$@

# Clock tree, then repair with the constraints read again
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/scan.odb FORCE
	$(STAMP) $$@ $$< $$($(1)_B)/place.sdc $$($(1)_SDC) flow/cts/cts_pre.tcl flow/cts/cts_post.tcl \
	  flow/scan/scan_reorder.tcl $$($(1)_B)/scan_chains.json $$($(1)_EXTRA_CTS_INPUTS) \
	  flow/$(1)/config.mk:Design flow/common/platform.mk:Design \
	  "flow/common/platform.mk:Clock tree" "=$(PNR_DONT_USE)" =SIGNOFF_MODE=$(SIGNOFF_MODE) "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	cp $$($(1)_B)/scan.odb $$($(1)_R)/3_place.odb
	cp $$($(1)_B)/place.sdc $$($(1)_R)/3_place.sdc
	cp $$($(1)_B)/scan_chains.json $$($(1)_B)/cts_chains.json
	$$(call orfs,$(1),$(PNR_DONT_USE)) do-cts LBS_SCAN_CHAINS=$$($(1)_B)/cts_chains.json
	cp $$($(1)_R)/4_cts.sdc $$($(1)_B)/cts.sdc
	cp $$($(1)_R)/4_cts.odb $$@

# Global and detailed routing
$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/cts.odb FORCE
	$(STAMP) $$@ $$< $$($(1)_B)/cts.sdc $$($(1)_EXTRA_ROUTE_INPUTS) \
	  flow/$(1)/config.mk:Design flow/common/platform.mk:Design \
	  flow/common/platform.mk:Routing "=$(PNR_DONT_USE)" =SIGNOFF_MODE=$(SIGNOFF_MODE) "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	cp $$($(1)_B)/cts.odb $$($(1)_R)/4_cts.odb
	cp $$($(1)_B)/cts.sdc $$($(1)_R)/4_cts.sdc
	$$(call orfs,$(1),$(PNR_DONT_USE)) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$($(1)_R)/5_route.sdc $$($(1)_B)/route.sdc
	cp $$($(1)_R)/5_route.odb $$@

# Repair on the routed database with extracted parasitics, in every mode,
# in two stages: the repair sessions, which write the repaired database and
# the held route's inputs, and the held route of the changed nets with the
# import and the report, so that a change to the route restarts there
$(BUILD)/$(1)/eco_repair.stamp: $(BUILD)/$(1)/route.odb $$($(1)_ECO_PREREQUISITES) FORCE
	$(STAMP) $$@ $$< $$($(1)_SDC) $$($(1)_ECO_SCRIPT) flow/eco/eco_common.tcl flow/common/mode_repair.tcl flow/common/reset_delays.tcl \
	  flow/scripts/load_level.tcl flow/common/supplies.tcl $$($(1)_ECO_INPUTS) \
	  flow/$(1)/config.mk:Design flow/common/platform.mk:Design \
	  flow/common/platform.mk:Routing "=$(PNR_DONT_USE)" =SIGNOFF_MODE=$(SIGNOFF_MODE) "=$(TOOL_VERSIONS)"

# A session that fails after writing the database leaves none behind
$(BUILD)/$(1)/reports/eco/repaired.odb: $(BUILD)/$(1)/eco_repair.stamp
	rm -f $$@
	$$($(1)_ECO_REPAIR_RUN) || { rm -f $$@; exit 1; }
	test -s $$@

$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/reports/eco/repaired.odb FORCE
	$(STAMP) $$@ $$< $$($(1)_ECO_SCRIPT) flow/eco/eco_common.tcl flow/eco/held_route.py flow/eco/import_routes.py \
	  flow/scripts/load_level.tcl flow/$(1)/config.mk:Design flow/common/platform.mk:Design \
	  flow/common/platform.mk:Routing "=$(PNR_DONT_USE)" "=$(TOOL_VERSIONS)" "=$$($(1)_HELD_OPTIONS)"

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	$$($(1)_ECO_ROUTE_RUN)
	mv $$($(1)_B)/eco.tmp.odb $$@

# Fill, final report and GDS
$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/$$($(1)_ROUTED).odb $$($(1)_EXTRA_FINAL_INPUTS) FORCE
	$(STAMP) $$@ $$< $$($(1)_B)/route.sdc $$($(1)_EXTRA_FINAL_INPUTS) $$($(1)_EXTRA_FINAL_SETTINGS) \
	  flow/$(1)/config.mk:Design flow/common/platform.mk:Design \
	  flow/common/platform.mk:Finishing "=$(PNR_DONT_USE)" =SIGNOFF_MODE=$(SIGNOFF_MODE) "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.stamp
	cp $$($(1)_B)/$$($(1)_ROUTED).odb $$($(1)_R)/5_route.odb
	cp $$($(1)_B)/route.sdc $$($(1)_R)/5_route.sdc
	$$(call orfs,$(1),$(PNR_DONT_USE)) do-finish do-gds
	cp $$($(1)_R)/6_final.gds $$($(1)_B)/final.gds
	cp $$($(1)_R)/6_final.v $$($(1)_B)/final.v
	cp $$($(1)_R)/6_final.sdc $$($(1)_B)/final.sdc
	cp $$($(1)_R)/6_final.spef $$($(1)_B)/final.spef
	cp $$($(1)_R)/6_final.odb $$@

# Chain definition with the cells that repair left in the routed database
$(BUILD)/$(1)/final_chains.json: $(BUILD)/$(1)/final.odb
	openroad -python -exit -no_init -no_splash -threads 1 flow/scripts/final_chains.py \
	  $$< $$($(1)_B)/cts_chains.json $$@
endef

# The top's floorplan starts from the tile's views
TILE_ABSTRACT = $(BUILD)/lbs_tile/abstract
lbs_top_EXTRA_FLOORPLAN_INPUTS = $(TILE_ABSTRACT)/lbs_tile.lef \
                                 $(TILE_ABSTRACT)/lbs_tile_slow.lib \
                                 $(TILE_ABSTRACT)/lbs_tile_fast.lib \
                                 $(TILE_ABSTRACT)/lbs_tile_slow_insertion.txt

lbs_top_EXTRA_PLACE_INPUTS     = flow/common/setup_repair.tcl flow/place/top_resize.tcl flow/route/band_crossing.tcl \
                                 flow/lbs_top/geometry.tcl
lbs_top_EXTRA_CTS_INPUTS       = "flow/lbs_top/config.mk:Clock tree" flow/cts/top_cts_pre.tcl flow/scan/scan_gates.tcl \
                                 flow/cts/top_cts_post.tcl flow/common/reset_delays.tcl flow/lbs_top/geometry.tcl
lbs_top_EXTRA_ROUTE_INPUTS     = flow/lbs_top/config.mk:Routing flow/route/top_global_route.tcl flow/scan/scan_gates.tcl \
                                 flow/scan/block_scan_gates.tcl \
                                 flow/route/band_crossing.tcl flow/common/mode_repair.tcl flow/common/reset_delays.tcl \
                                 flow/lbs_top/geometry.tcl

# The top's chains continue into the tile's
lbs_top_EXTRA_SCAN_INPUTS      = $(BUILD)/lbs_tile/scan.odb

# The top's GDS takes in the routed tile's
lbs_top_EXTRA_FINAL_INPUTS     = $(BUILD)/lbs_tile/final.gds
lbs_top_EXTRA_FINAL_SETTINGS   = flow/lbs_top/config.mk:Finishing flow/route/final_rc.tcl

# Each level's final stage takes its routed database. The tile's repair on
# the routed database (eco-tile) is not in the main flow: in run 33 it met
# hold in every mode and the slew limit, but the nets of many loads that it
# changed came out slower from their new routes, and setup fell to -62 ps.
# The top's (eco-top, run 21) is. Its second round (eco2-top) is not: run
# 42 brought the repair's own estimate from -192.5 to -164.3 ps at SS, and
# its held route was stopped before it ended.
lbs_tile_ROUTED                = route
lbs_top_ROUTED                 = eco

# The repair on the routed database in three sessions of one corner each:
# the tile's general one (eco.tcl gives the reasons), and the top's with its
# clock balance (top_eco.tcl), read against the routed tile's views as
# sign-off reads them
lbs_tile_ECO_SCRIPT            = flow/eco/eco.tcl
lbs_top_ECO_SCRIPT             = flow/eco/top_eco.tcl
lbs_top_ECO_PREREQUISITES      = $(BUILD)/lbs_tile/views/lbs_tile.lef
# The top's repair is routed with every net routed again, which converged
# with more iterations to spare than the held route (held_route.py)
lbs_tile_HELD_OPTIONS          =
lbs_top_HELD_OPTIONS           = LBS_HELD_ALL=1
lbs_tile_ECO_INPUTS            = flow/eco/wire_ratio.py
# The second round changes few nets, and holds every other wire; the nets
# at the channel mouths are routed with them (run 40)
lbs_top_HELD2_OPTIONS          = LBS_HELD_MOUTH_MASTER=lbs_tile
lbs_top_ECO_INPUTS             = $(BUILD)/lbs_tile/views/lbs_tile_slow.lib \
                                 $(BUILD)/lbs_tile/views/lbs_tile_fast.lib \
                                 "flow/lbs_top/config.mk:Repair on the routed database"

TILE_ECO         = $(call orfs_run,lbs_tile,flow/eco/eco.tcl,eco_$(1),LBS_ECO_PHASE=$(1) CORNERS=$(2) \
                     LBS_ECO_INPUT=$(3) LBS_ECO_OUTPUT=$(4) LBS_ECO_REPORTS=$(TILE_ECO_REPORTS))
TILE_ECO_REPORTS = $(BUILD)/lbs_tile/reports/eco
lbs_tile_ECO_REPAIR_RUN = $(call TILE_ECO,setup,slow,$(BUILD)/lbs_tile/route.odb,$(TILE_ECO_REPORTS)/setup.odb) && \
                          $(call TILE_ECO,hold,fast,$(TILE_ECO_REPORTS)/setup.odb,$(TILE_ECO_REPORTS)/hold.odb) && \
                          $(call TILE_ECO,route,slow,$(TILE_ECO_REPORTS)/hold.odb,)
lbs_tile_ECO_ROUTE_RUN  = $(call orfs_run,lbs_tile,flow/eco/held_route.py,eco_held_route,LBS_ECO_HELD=$(TILE_ECO_REPORTS)/held \
                            LBS_ECO_ROUTED=$(BUILD)/lbs_tile/route.odb $(lbs_tile_HELD_OPTIONS)) && \
                          $(call orfs_run,lbs_tile,flow/eco/import_routes.py,eco_import,LBS_ECO_HELD=$(TILE_ECO_REPORTS)/held \
                            LBS_ECO_INPUT=$(TILE_ECO_REPORTS)/repaired.odb LBS_ECO_ROUTED=$(BUILD)/lbs_tile/route.odb \
                            LBS_ECO_OUTPUT=$(BUILD)/lbs_tile/eco.tmp.odb) && \
                          $(call orfs_run,lbs_tile,flow/eco/eco.tcl,eco_report,LBS_ECO_PHASE=report \
                            LBS_ECO_INPUT=$(BUILD)/lbs_tile/eco.tmp.odb LBS_ECO_REPORTS=$(TILE_ECO_REPORTS))

# A session of the top's repair: phase, corner, input, output, and for a
# later round its name and settings
TOP_ECO          = $(call orfs_run,lbs_top,flow/eco/top_eco.tcl,eco$(5)_$(1),LBS_ECO_PHASE=$(1) CORNERS=$(2) \
                     LBS_ECO_INPUT=$(3) LBS_ECO_OUTPUT=$(4) LBS_ECO_REPORTS=$(BUILD)/lbs_top/reports/eco$(5) \
                     LBS_SLOW_BLOCK_LIBS=$(BUILD)/lbs_tile/views/lbs_tile_slow.lib \
                     LBS_FAST_BLOCK_LIBS=$(BUILD)/lbs_tile/views/lbs_tile_fast.lib $(6))
TOP_ECO_REPORTS  = $(BUILD)/lbs_top/reports/eco
lbs_top_ECO_REPAIR_RUN = $(call TOP_ECO,balance,slow,$(BUILD)/lbs_top/route.odb,$(TOP_ECO_REPORTS)/balanced.odb) && \
                   $(call TOP_ECO,hold,fast,$(TOP_ECO_REPORTS)/balanced.odb,$(TOP_ECO_REPORTS)/hold.odb) && \
                   $(call TOP_ECO,route,slow,$(TOP_ECO_REPORTS)/hold.odb,)
lbs_top_ECO_ROUTE_RUN  = $(call orfs_run,lbs_top,flow/eco/held_route.py,eco_held_route,LBS_ECO_HELD=$(TOP_ECO_REPORTS)/held \
                     LBS_ECO_ROUTED=$(BUILD)/lbs_top/route.odb $(lbs_top_HELD_OPTIONS)) && \
                   $(call orfs_run,lbs_top,flow/eco/import_routes.py,eco_import,LBS_ECO_HELD=$(TOP_ECO_REPORTS)/held \
                     LBS_ECO_INPUT=$(TOP_ECO_REPORTS)/repaired.odb LBS_ECO_ROUTED=$(BUILD)/lbs_top/route.odb \
                     LBS_ECO_OUTPUT=$(BUILD)/lbs_top/eco.tmp.odb) && \
                   $(call TOP_ECO,report,slow,$(BUILD)/lbs_top/eco.tmp.odb,)

$(eval $(call level_rules,lbs_tile))
$(eval $(call level_rules,lbs_top))

# Second repair round of the top, on the routed and repaired database (run
# 42): the same sessions, with the wire estimate scaled to what the first
# round's route gave, pads on early registers at failing endpoints and
# every changed net's estimate read in the later sessions (top_eco.tcl),
# and a held route of the nets that it changed
TOP_ECO2_REPORTS  = $(BUILD)/lbs_top/reports/eco2
TOP_ECO2_SETTINGS = LBS_ECO_WIRE_RATIO=$(TOP_ECO2_REPORTS)/wire_ratio.txt LBS_ECO_EARLY_PADS=1 \
                    LBS_ECO_ESTIMATE_CHANGED=1

$(BUILD)/lbs_top/eco2_repair.stamp: $(BUILD)/lbs_top/eco.odb FORCE
	$(STAMP) $@ $< $(TOP_ECO_REPORTS)/route_estimate.spef $(TOP_ECO_REPORTS)/after.spef \
	  $(lbs_top_SDC) $(lbs_top_ECO_SCRIPT) flow/eco/wire_ratio.py flow/eco/eco_common.tcl \
	  flow/common/mode_repair.tcl flow/common/reset_delays.tcl flow/scripts/load_level.tcl \
	  flow/common/supplies.tcl $(lbs_top_ECO_INPUTS) flow/lbs_top/config.mk:Design \
	  flow/common/platform.mk:Design flow/common/platform.mk:Routing "=$(PNR_DONT_USE)" \
	  =SIGNOFF_MODE=$(SIGNOFF_MODE) "=$(TOOL_VERSIONS)" "=$(TOP_ECO2_SETTINGS)"

$(TOP_ECO2_REPORTS)/repaired.odb: $(BUILD)/lbs_top/eco2_repair.stamp
	rm -f $@
	mkdir -p $(TOP_ECO2_REPORTS)
	python3 flow/eco/wire_ratio.py $(TOP_ECO_REPORTS)/route_estimate.spef $(TOP_ECO_REPORTS)/after.spef \
	  > $(TOP_ECO2_REPORTS)/wire_ratio.txt
	{ $(call TOP_ECO,balance,slow,$(BUILD)/lbs_top/eco.odb,$(TOP_ECO2_REPORTS)/balanced.odb,2,$(TOP_ECO2_SETTINGS)) && \
	  $(call TOP_ECO,hold,fast,$(TOP_ECO2_REPORTS)/balanced.odb,$(TOP_ECO2_REPORTS)/hold.odb,2,$(TOP_ECO2_SETTINGS)) && \
	  $(call TOP_ECO,route,slow,$(TOP_ECO2_REPORTS)/hold.odb,,2,$(TOP_ECO2_SETTINGS)); } || { rm -f $@; exit 1; }
	test -s $@

$(BUILD)/lbs_top/eco2.stamp: $(TOP_ECO2_REPORTS)/repaired.odb FORCE
	$(STAMP) $@ $< $(lbs_top_ECO_SCRIPT) flow/eco/eco_common.tcl flow/eco/held_route.py flow/eco/import_routes.py \
	  flow/scripts/load_level.tcl flow/lbs_top/config.mk:Design flow/common/platform.mk:Design \
	  flow/common/platform.mk:Routing "=$(PNR_DONT_USE)" "=$(TOOL_VERSIONS)" "=$(lbs_top_HELD2_OPTIONS)"

$(BUILD)/lbs_top/eco2.odb: $(BUILD)/lbs_top/eco2.stamp
	$(call orfs_run,lbs_top,flow/eco/held_route.py,eco2_held_route,LBS_ECO_HELD=$(TOP_ECO2_REPORTS)/held \
	  LBS_ECO_ROUTED=$(BUILD)/lbs_top/eco.odb $(lbs_top_HELD2_OPTIONS))
	$(call orfs_run,lbs_top,flow/eco/import_routes.py,eco2_import,LBS_ECO_HELD=$(TOP_ECO2_REPORTS)/held \
	  LBS_ECO_INPUT=$(TOP_ECO2_REPORTS)/repaired.odb LBS_ECO_ROUTED=$(BUILD)/lbs_top/eco.odb \
	  LBS_ECO_OUTPUT=$(BUILD)/lbs_top/eco2.tmp.odb)
	$(call TOP_ECO,report,slow,$(BUILD)/lbs_top/eco2.tmp.odb,,2,$(TOP_ECO2_SETTINGS))
	mv $(BUILD)/lbs_top/eco2.tmp.odb $@

# Thread count of each stage. The placer, the tree and the router give
# other results at another thread count, so every stage that makes a
# database is pinned: the tile at 8 (run 12 routed on 8), the top at 6 up
# to its tree and 12 for routing (run 19), the top's repair on the routed
# database at 8 (runs 24 and 25). NUM_CORES on the command line overrides them all.
# Private, so that a stage does not hand its count to the stages it needs.
TILE_STAGES = canonical.rtlil synth.v floorplan.odb place.odb reports/place.txt scan.odb cts.odb \
              route.odb reports/eco/repaired.odb eco.odb final.odb abstract/lbs_tile.lef views/lbs_tile.lef
TOP_STAGES  = canonical.rtlil synth.v floorplan.odb place.odb reports/place.txt scan.odb cts.odb

$(addprefix $(BUILD)/lbs_tile/,$(TILE_STAGES)): private NUM_CORES = 8
$(addprefix $(BUILD)/lbs_top/,$(TOP_STAGES)):   private NUM_CORES = 6
$(BUILD)/lbs_top/route.odb:                      private NUM_CORES = 12
$(BUILD)/lbs_top/reports/eco/repaired.odb $(BUILD)/lbs_top/eco.odb $(BUILD)/lbs_top/final.odb: private NUM_CORES = 8
$(BUILD)/lbs_top/reports/eco2/repaired.odb $(BUILD)/lbs_top/eco2.odb: private NUM_CORES = 8

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# The top is built against the tile's views after its clock tree, so both
# levels can be routed side by side. Sign-off and hand-off use the views of
# the routed tile. One session per corner, so each view carries its own
# clock-to-output.
$(BUILD)/lbs_tile/abstract.stamp: $(BUILD)/lbs_tile/cts.odb FORCE
	$(STAMP) $@ $< $(strip $(call lbs_sdc,lbs_tile)) \
	  flow/scripts/abstract.tcl flow/scripts/load_level.tcl "=$(TOOL_VERSIONS)"

$(TILE_ABSTRACT)/lbs_tile.lef: $(BUILD)/lbs_tile/abstract.stamp
	mkdir -p $(@D)
	$(call orfs_run,lbs_tile,flow/scripts/abstract.tcl,abstract_slow,CORNERS=slow LBS_VIEW_STAGE=cts LBS_VIEW_DIR=$(@D))
	$(call orfs_run,lbs_tile,flow/scripts/abstract.tcl,abstract_fast,CORNERS=fast LBS_VIEW_STAGE=cts LBS_VIEW_DIR=$(@D))

$(TILE_ABSTRACT)/lbs_tile_slow.lib $(TILE_ABSTRACT)/lbs_tile_fast.lib \
$(TILE_ABSTRACT)/lbs_tile_slow_insertion.txt: $(TILE_ABSTRACT)/lbs_tile.lef

TILE_VIEWS = $(BUILD)/lbs_tile/views

# The routed levels' views give each input pin the standard cells' slew
# limit in ps (input_slew_limit.py gives the reason). The tile's views
# after the tree, which the top's floorplan to its route read, have none.
VIEW_INPUT_SLEW_LIMIT = 320

$(BUILD)/lbs_tile/views.stamp: $(BUILD)/lbs_tile/final.odb FORCE
	$(STAMP) $@ $< $(BUILD)/lbs_tile/final.spef $(strip $(call lbs_sdc,lbs_tile)) \
	  flow/scripts/abstract.tcl flow/scripts/load_level.tcl flow/scripts/write_modes.tcl \
	  flow/views/input_slew_limit.py =VIEW_INPUT_SLEW_LIMIT=$(VIEW_INPUT_SLEW_LIMIT) "=$(TOOL_VERSIONS)"

$(TILE_VIEWS)/lbs_tile.lef: $(BUILD)/lbs_tile/views.stamp $(BUILD)/lbs_tile/final_chains.json
	mkdir -p $(@D)
	$(foreach corner,slow typical fast,\
	  $(call orfs_run,lbs_tile,flow/scripts/abstract.tcl,views_$(corner),CORNERS=$(corner) LBS_VIEW_STAGE=final LBS_VIEW_DIR=$(@D)) && \
	  python3 flow/views/input_slew_limit.py $(@D)/lbs_tile_$(corner).lib $(VIEW_INPUT_SLEW_LIMIT) && ) true
	$(foreach mode,$(CI_MODES),\
	  $(call orfs_run,lbs_tile,flow/scripts/write_modes.tcl,views_$(mode),SIGNOFF_MODE=$(mode) LBS_VIEW_DIR=$(@D)) && ) true
	cp $(BUILD)/lbs_tile/final.v $(@D)/lbs_tile.v
	cp $(BUILD)/lbs_tile/final.spef $(@D)/lbs_tile.spef
	cp $(BUILD)/lbs_tile/final.gds $(@D)/lbs_tile.gds
	cp $(BUILD)/lbs_tile/final_chains.json $(@D)/lbs_tile_chains.json

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The bump feed points of the top's IR check, written into a committed file
# from the top's power grid
.PHONY: bump-sources
bump-sources: $(BUILD)/lbs_top/floorplan.odb
	$(call orfs_run,lbs_top,flow/scripts/bump_sources.tcl,bump_sources,\
	  LBS_BUMP_FILE=$(LBS_ROOT)/signoff/lbs_top_power.toml)

# Both levels to GDS, the sign-off command on the tile and then the top, and
# the project's own scripts for what the command does not measure. Every
# part runs, and the target fails at the end if any part failed.
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-tile signoff-top own-checks

signoff: final-tile views-tile final-top $(BUILD)/lbs_top/final_chains.json
	status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

signoff-tile:
	signoff run signoff/lbs_tile.toml -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/lbs_top.toml -j $(SIGNOFF_JOBS)

own-checks: xreset scan-check scan-sim bist-netlist activity own-signoff

# Scan chains of the routed levels
SCAN_TILE_DB      = $(BUILD)/lbs_tile/final.odb
SCAN_TOP_DB       = $(BUILD)/lbs_top/final.odb
SCAN_TILE_NETLIST = $(BUILD)/lbs_tile/final.v
SCAN_TOP_NETLIST  = $(BUILD)/lbs_top/final.v
SCAN_TILE_CHAINS  = $(BUILD)/lbs_tile/final_chains.json
SCAN_TOP_CHAINS   = $(BUILD)/lbs_top/final_chains.json
include tests/scan/scan.mk

# BIST through the TAP on the routed netlists, with faulty memories
TILE_NETLIST = $(BUILD)/lbs_tile/final.v
TOP_NETLIST  = $(BUILD)/lbs_top/final.v
include tests/bist_netlist/bist_netlist.mk

# Utilization, SLVT share, hold-buffer area, IR at 1.25 times the higher
# load, flat timing across the hierarchy
include flow/signoff/signoff_scripts.mk

# Four-state reset simulation
include tests/xreset/xreset.mk

# Netlist activity of the two IR loads
include tests/activity/activity.mk

# Hand-off views of the top and the integration trial
include flow/views/views.mk
