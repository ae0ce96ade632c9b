# ============================================================================
# r24_tile_grid_trial.tcl
# Run 27: static drop of the routed tile with its M5 strap pitch changed
# ============================================================================

# Run inside the tile's ORFS environment (make -f $FLOW_HOME/Makefile
# DESIGN_CONFIG=flow/lbs_tile/config.mk ... run RUN_SCRIPT=this file), with
# TRIAL_M5_PITCH set to a pitch in um, or to 0 for the grid as built, and
# TRIAL_DIR naming a folder for the results. The routed tile, its SPEF and
# the committed SDC are read; the grid is ripped up and built again from
# flow/lbs_tile/pdn.tcl with the new pitch, and OpenROAD's solver takes
# every M6 strap as a source, with the timer's default activity at TT. The
# figures compare pitches with each other, not with the sign-off's.
set root $::env(LBS_ROOT)
set dir  $::env(TRIAL_DIR)
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $root/build/lbs_tile/final.odb
read_sdc $root/constraints/lbs_tile.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $root/build/lbs_tile/final.spef

set pitch $::env(TRIAL_M5_PITCH)
if { $pitch != 0 } {
  set text [exec sed -e "s/-pitch \[0-9.\]* -offset 0.300/-pitch $pitch -offset 0.300/" \
              $root/flow/lbs_tile/pdn.tcl]
  set handle [open $dir/pdn_$pitch.tcl w]
  puts $handle $text
  close $handle
  source $dir/pdn_$pitch.tcl
  pdngen -ripup
  pdngen -reset
  source $dir/pdn_$pitch.tcl
  pdngen
}

set shapes 0
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" } {
        incr shapes
      }
    }
  }
}
puts "TRIAL pitch $pitch, M5 strap shapes $shapes"
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $dir/voltage_${net}_$pitch.csv
}
