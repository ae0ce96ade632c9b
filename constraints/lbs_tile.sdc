# ============================================================================
# lbs_tile.sdc
# Tile timing constraints, all four modes
# ============================================================================

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture bist}} {
  error "lbs_tile.sdc: SIGNOFF_MODE is '$mode', not func, shift, capture or bist"
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

# Scan shift and stuck-at capture run on the tester's 100 MHz clock
if {$mode in {shift capture}} {
  set core_period 10000
} else {
  set core_period 1000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode control
# ----------------------------------------------------------------------------

# Functional and BIST modes keep the scan muxes and clock gates out of test
if {$mode in {func bist}} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Capture leaves scan_en free so that its own network is timed. Shift holds
# every scan mux on its scan input.
if {$mode in {shift capture}} {
  set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# BIST mode times the collars and march engine alone. bist_mode is held at
# its boundary register, which maps to a flop with an inverted output.
if {$mode eq "bist"} {
  set bist_mode_register [get_cells {bist_mode_q$*}]
  if {[llength $bist_mode_register] != 1} {
    error "lbs_tile.sdc: expected one bist_mode_q register, found [llength $bist_mode_register]"
  }
  foreach pin [get_pins -of_objects $bist_mode_register -filter "direction == output"] {
    set value [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}]
    set_case_analysis $value $pin
  }
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros come with a typical view only, timed at every corner, so they
# take twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set data_inputs [delete_from_list [all_inputs] [get_ports core_clk]]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $data_inputs
set_load 10 [all_outputs]

# A timing view must not count the clock port's driver into every arc, or
# the top reads hold at the tile pins about 25 ps too optimistic
if {![info exists ::env(LBS_BLOCK_VIEW)] || !$::env(LBS_BLOCK_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports core_clk]
}

# ----------------------------------------------------------------------------
# Boundary budgets
# ----------------------------------------------------------------------------

# Every tile port meets a register on both sides: the tile's boundary
# register next to its pin and the top's stage register one wire hop away in
# the band or channel. The top's side also carries the hop and the skew
# between its tree and the tile's, so it gets 60% of the cycle and the tile
# keeps 40% for clock-to-output or setup and its own buffering.
set outside_share 0.60
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max [expr {$outside_share * $core_period}] $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $core_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# tile_id feeds compare logic without a boundary register. The top ties it to
# tie cells beside the pins, so its outside delay is a tie cell and a short
# wire.
set_input_delay  {*}$outside -max 100 [get_ports tile_id*]
