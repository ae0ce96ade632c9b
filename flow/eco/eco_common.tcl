# ============================================================================
# eco_common.tcl
# Extraction, slew list and reports shared by the repairs on a routed database
# ============================================================================

# The platform has one set of extraction rules, so one SPEF serves both
# corners
proc eco_extract { name } {
  global reports
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $reports/$name.spef
  }
}

# Pins over the slew limit, from the checker's own report
proc eco_slew_pins { file } {
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if { [string match "*VIOLATED*" $line] } {
      if { [llength $line] != 5 || [lindex $line 4] ne "(VIOLATED)" } {
        utl::error FLW 982 "Unread line in $file: $line"
      }
      lappend pins [lindex $line 0]
    }
  }
  close $stream
  return [lsort -unique $pins]
}

proc eco_report { label } {
  global functional_mode modes reports
  lbs_report_modes $label $modes
  lbs_read_mode $functional_mode
  set pins [eco_slew_pins $reports/${label}_slew.rpt]
  utl::info FLW 983 "$label: [llength $pins] pins over the slew limit"
  report_check_types -max_slew -max_capacitance -violators
}

# Placement and master of every instance, to find what a repair changed
proc eco_snapshot { } {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $placed
}

# Legalize with only new and resized cells free to move
proc eco_legalize { placed } {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] && [dict get $placed $name] eq
         [list [[$inst getMaster] getName] [$inst getLocation]] } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
      }
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set added 0
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $placed $name] } {
      incr added
    } elseif { [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      incr changed
    }
  }
  utl::info FLW 980 "$added cells added, $changed resized or moved"
}

# Detailed route of every net from its guides, with the stock stage's
# arguments, and the checks that must hold after it
proc eco_detailed_route { } {
  global reports
  set route_args [list -output_drc $reports/drc.rpt]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -verbose 1 -drc_report_iter_step 5

  set start [clock seconds]
  detailed_route {*}$route_args
  set minutes [expr {([clock seconds] - $start) / 60}]
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 985 "Detailed route: $violations violations after $minutes minutes"
  set stream [open $reports/drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if { $violations != 0 || $markers != 0 } {
    utl::error FLW 986 "$violations routing violations left, $markers in $reports/drc.rpt"
  }
  if { ![design_is_routed] } {
    utl::error FLW 987 "Nets left unrouted after the ECO route"
  }
}
