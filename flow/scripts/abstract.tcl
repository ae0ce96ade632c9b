# ============================================================================
# abstract.tcl
# Tile LEF and one corner's timing view
# ============================================================================

# Run with CORNERS set to one corner. With several corners loaded, every
# view gets the slow clock-to-output, which hides hold at the top.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 940 "abstract.tcl needs exactly one corner, got '$corner'"
}

set stage  $::env(LBS_VIEW_STAGE)
set outdir $::env(LBS_VIEW_DIR)

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
lbs_load [lbs_database $stage]

# The committed SDC, without the driving cell on the clock port, which
# write_timing_model would count into every arc
set ::clock_tree_built 1
set ::env(LBS_BLOCK_VIEW) 1
lbs_read_sdc
set_propagated_clock [all_clocks]

# Parasitics
if { $stage eq "final" } {
  read_spef $::env(LBS_ROOT)/build/lbs_tile/final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

file mkdir $outdir
write_timing_model -scene $corner -library_name lbs_tile_$corner \
  -cell_name lbs_tile $outdir/lbs_tile_$corner.lib

# Insertion delay of the tile's tree, which the top's trunk is balanced to
set register_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set arrival_sum 0.0
foreach pin $register_pins {
  set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
}
set insertion [open $outdir/lbs_tile_${corner}_insertion.txt w]
puts $insertion [format "%.1f" [expr {$arrival_sum / [llength $register_pins]}]]
close $insertion

# The LEF blocks M1 to M6 over the whole tile, so that the top routes only
# M7 over it. Bloating alone would leave out layers that hold no shape
# before routing and the margin beyond the last strap.
if { $corner eq "slow" } {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $outdir/lbs_tile.lef
}
