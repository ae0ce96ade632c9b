# ============================================================================
# reset_delays.tcl
# Reset input delays of the scan modes overridden in the others
# ============================================================================

# read_sdc adds to the constraints already loaded, and an input delay with a
# reference pin can be neither unset nor replaced by another clock's. The
# scan modes give the reset ports such delays of 40% of the tester's period,
# which stay when the functional mode is read next, and timing repair then
# chases a 4,000 ps budget against the functional mode's 1,000 ps bound on
# the resets. Once a scan mode has been read, each later functional or BIST
# read sets those delays to zero again. Sign-off reads every mode afresh.
if { [info commands lbs_read_sdc_plain] eq "" } {
  set ::lbs_scan_mode_read 0
  rename read_sdc lbs_read_sdc_plain
  proc read_sdc { args } {
    lbs_read_sdc_plain {*}$args
    set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
    if { $mode in {shift capture} } {
      set ::lbs_scan_mode_read 1
    } elseif { $::lbs_scan_mode_read } {
      set_input_delay -clock core_clk 0 [get_ports {core_rst_n lite_rst_n trst_n}]
    }
  }
}
