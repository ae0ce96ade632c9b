# ============================================================================
# mode_repair.tcl
# Hold repair and timing report in every mode
# ============================================================================

# read_sdc adds to the constraints already loaded, so case analysis set by
# one mode would stay in force in the next. Every set_case_analysis made
# while a mode is read is recorded and undone before the next mode.
set ::lbs_case_pins {}

proc lbs_record_case { command operation } {
  lappend ::lbs_case_pins [lindex $command 2]
}

proc lbs_read_mode { mode } {
  foreach pins $::lbs_case_pins {
    unset_case_analysis $pins
  }
  set ::lbs_case_pins {}

  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  trace add execution ::sta::set_case_analysis enter lbs_record_case
  try {
    read_sdc $::env(SDC_FILE)
  } finally {
    trace remove execution ::sta::set_case_analysis enter lbs_record_case
  }
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack of each mode at each corner
proc lbs_report_modes { label modes } {
  foreach mode $modes {
    lbs_read_mode $mode
    foreach corner $::env(CORNERS) {
      puts [format "MODES %-12s %-8s %-5s setup %8.1f ps  hold %8.1f ps" \
              $label $mode $corner \
              [sta::worst_slack -max -corner $corner] \
              [sta::worst_slack -min -corner $corner]]
    }
  }
}

# Hold repair, one mode at a time
# A scan mode times the functional paths at the tester's period, so its
# setup slack never holds a hold buffer back. Modes are repaired in the
# order given, functional first, so that the scan modes find those paths
# repaired already. The closing report shows every mode again.
#
# repair_timing -hold can leave an endpoint below zero (RSZ-0064). Given a
# delay cell, each such endpoint gets one of its own, and the mode is
# repaired again.
proc lbs_repair_hold_modes { modes setup_margin hold_margin buffer_percent {delay_cell ""} } {
  foreach mode $modes {
    lbs_read_mode $mode
    utl::info FLW 979 "Hold repair in mode $mode"
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
      -max_buffer_percent $buffer_percent -verbose

    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
      lappend endpoints [get_property $path endpoint]
    }
    if { [llength $endpoints] == 0 } {
      continue
    }
    if { $delay_cell eq "" } {
      utl::warn FLW 977 "[llength $endpoints] hold endpoints left below zero in mode $mode"
      continue
    }
    foreach pin $endpoints {
      utl::info FLW 978 "Delay cell before [get_full_name $pin] in mode $mode"
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -buffer_name hold_delay -net_name hold_delay
    }
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
      -max_buffer_percent $buffer_percent -verbose
  }

  lbs_report_modes "hold repair" $modes
}
