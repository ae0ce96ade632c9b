# ============================================================================
# write_modes.tcl
# One mode's constraints of a routed level, written out
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
lbs_load $::env(LBS_ROOT)/build/$::env(DESIGN_NAME)/final.odb

# The SDC reads its mode from SIGNOFF_MODE. Clock latencies and port budgets
# are written as computed on the routed tree.
set ::clock_tree_built 1
lbs_read_sdc
set_propagated_clock [all_clocks]
read_spef $::env(LBS_ROOT)/build/$::env(DESIGN_NAME)/final.spef

file mkdir $::env(LBS_VIEW_DIR)
write_sdc -no_timestamp $::env(LBS_VIEW_DIR)/$::env(DESIGN_NAME)_$::env(SIGNOFF_MODE).sdc
