# ============================================================================
# r24_port_skew.tcl
# Runs 27 and 28: clock arrival at the tile's port registers against their mean
# ============================================================================

# Run inside the tile's ORFS environment with CORNERS=slow, TRIAL_DB naming
# a tile database, TRIAL_OUT a file for the arrivals and, after routing,
# TRIAL_SPEF its SPEF (else placement parasitics are estimated). Port
# registers are the registers that a path from a data input reaches and
# those that start a path to a data output, scan and clock ports aside.
# Arrivals are late rise arrivals at the slow corner in the functional
# mode, without the sign-off's derates, so the figure reads lower than the
# sign-off's port skew (73.7 ps here against 85.4 ps on run 12's tile).
set root $::env(LBS_ROOT)
source $root/flow/scripts/load_level.tcl
lbs_load $::env(TRIAL_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/lbs_tile.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(TRIAL_SPEF)] } {
  read_spef $::env(TRIAL_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set registers {}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in {core_clk scan_en test_mode} || [string match scan_in* $name] } {
    continue
  }
  lappend inputs $port
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set name [get_property [get_property $path endpoint] full_name]
  regsub {/[^/]+$} $name "" name
  dict set registers $name 1
}
set outputs {}
foreach port [all_outputs] {
  if { ![string match scan_out* [get_full_name $port]] } {
    lappend outputs $port
  }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 5000 -unique_paths_to_endpoint] {
  set name [get_property [get_property $path startpoint] full_name]
  regsub {/[^/]+$} $name "" name
  dict set registers $name 1
}

set arrivals {}
foreach name [dict keys $registers] {
  set pins [get_pins -quiet $name/CLK]
  if { [llength $pins] == 0 } {
    continue
  }
  set arrival [get_property [lindex $pins 0] arrival_max_rise]
  if { [string is double -strict $arrival] } {
    lappend arrivals [list $name $arrival]
  }
}
if { [llength $arrivals] == 0 } {
  error "no port register with a clock arrival"
}
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set worst 0.0
set over 0
set handle [open $::env(TRIAL_OUT) w]
foreach entry [lsort -real -index 1 $arrivals] {
  set offset [expr {[lindex $entry 1] - $mean}]
  if { abs($offset) > abs($worst) } {
    set worst $offset
  }
  if { abs($offset) > 50.0 } {
    incr over
  }
  puts $handle [format "%s %.1f %.1f" [lindex $entry 0] [lindex $entry 1] $offset]
}
close $handle
puts [format "TRIAL port registers %d, mean %.1f ps, worst %+.1f ps, %d over 50 ps" \
        [llength $arrivals] $mean $worst $over]
