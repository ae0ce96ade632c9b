# ============================================================================
# views.mk
# Hand-off views of the top and the integration trial
# ============================================================================

TOP_VIEWS     = $(BUILD)/lbs_top/views
TILE_VIEWS   ?= $(BUILD)/lbs_tile/views
VIEW_CORNERS  = slow typical fast
VIEW_MODES    = func shift capture bist
VIEW_THREADS ?= 2
TECH_LEF      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ODB_PYTHON    = openroad -python -exit -no_init -no_splash -threads 1

.PHONY: views-top integration

views-top: $(TOP_VIEWS)/manifest.txt

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# The top's sessions time the tiles from their routed views, not from the
# abstract that the top was built against
TOP_VIEW_SETTINGS = NUM_CORES=$(VIEW_THREADS) TILE_ABSTRACT=$(TILE_VIEWS) \
                    LBS_TYPICAL_BLOCK_LIBS=$(TILE_VIEWS)/lbs_tile_typical.lib

# The manifest records the tile's views too, so all of them are inputs
TILE_VIEW_FILES = $(sort $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/lbs_tile_$(corner).lib) \
                    $(wildcard $(TILE_VIEWS)/lbs_tile*))

$(TOP_VIEWS)/views.stamp: $(BUILD)/lbs_top/final.odb $(TILE_VIEWS)/lbs_tile.lef FORCE
	$(STAMP) $@ $< $(BUILD)/lbs_top/final.spef $(BUILD)/lbs_top/final.v $(BUILD)/lbs_top/final.gds \
	  $(TILE_VIEW_FILES) \
	  $(strip $(call lbs_sdc,lbs_top)) flow/views/write_lef.py flow/views/check_abstract.py \
	  flow/views/timing_model.tcl flow/views/manifest.py flow/scripts/load_level.tcl \
	  flow/scripts/write_modes.tcl flow/views/input_slew_limit.py \
	  =VIEW_INPUT_SLEW_LIMIT=$(VIEW_INPUT_SLEW_LIMIT) "=$(TOOL_VERSIONS)"

# The manifest is written last, so a failed step leaves none
$(TOP_VIEWS)/manifest.txt: $(TOP_VIEWS)/views.stamp
	mkdir -p $(@D)
	rm -f $@
	$(ODB_PYTHON) flow/views/write_lef.py $(BUILD)/lbs_top/final.odb $(@D)/lbs_top.lef
	$(ODB_PYTHON) flow/views/check_abstract.py $(TECH_LEF) $(@D)/lbs_top.lef $(BUILD)/lbs_top/final.v
	$(foreach corner,$(VIEW_CORNERS),\
	  $(call orfs_run,lbs_top,flow/views/timing_model.tcl,views_$(corner),\
	    CORNERS=$(corner) LBS_VIEW_DIR=$(@D) $(TOP_VIEW_SETTINGS)) && \
	  python3 flow/views/input_slew_limit.py $(@D)/lbs_top_$(corner).lib $(VIEW_INPUT_SLEW_LIMIT) && ) true
	$(foreach mode,$(VIEW_MODES),\
	  $(call orfs_run,lbs_top,flow/scripts/write_modes.tcl,views_$(mode),\
	    SIGNOFF_MODE=$(mode) LBS_VIEW_DIR=$(@D) $(TOP_VIEW_SETTINGS)) && ) true
	cp $(BUILD)/lbs_top/final.v $(@D)/lbs_top.v
	cp $(BUILD)/lbs_top/final.spef $(@D)/lbs_top.spef
	cp $(BUILD)/lbs_top/final.gds $(@D)/lbs_top.gds
	python3 flow/views/manifest.py $(BUILD) $@

# ----------------------------------------------------------------------------
# Integration trial
# ----------------------------------------------------------------------------

# A trial chip reads the views as handed off. Every part runs, and the
# target fails at the end if any part failed.
INTEGRATION_BUILD ?= $(BUILD)/integration

integration: $(TOP_VIEWS)/manifest.txt
	TOP_VIEWS=$(TOP_VIEWS) TILE_VIEWS=$(TILE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  INTEGRATION_BUILD=$(INTEGRATION_BUILD) INTEGRATION_THREADS=$(VIEW_THREADS) \
	  tests/integration/run.sh
