# ============================================================================
# lbs_top.sdc
# Top-level timing constraints, all four modes
# ============================================================================

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture bist}} {
  error "lbs_top.sdc: SIGNOFF_MODE is '$mode', not func, shift, capture or bist"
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

# ----------------------------------------------------------------------------
# lite_clk and lite_clk_out
# ----------------------------------------------------------------------------

# While test_mode is 1 the clock mux passes core_clk itself
if {$mode in {shift capture}} {
  set lite_divide 1
} else {
  set lite_divide 2
}

# Defined on the clock mux output, because a generated clock on the
# divider's own register output stops the clock tree builder
set lite_mux_output [get_pins u_clock_reset.u_lite_clock_mux.u_mux/Y]
create_generated_clock -name lite_clk -source [get_ports core_clk] \
  -divide_by $lite_divide $lite_mux_output

# Forwarded to the AXI4-Lite master, whose port timing counts from this pin
create_generated_clock -name lite_clk_out -source $lite_mux_output \
  -master_clock lite_clk -divide_by 1 [get_ports lite_clk_out]

# ----------------------------------------------------------------------------
# tck
# ----------------------------------------------------------------------------

create_clock -name tck -period 20000 [get_ports tck]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode control
# ----------------------------------------------------------------------------

# Functional and BIST modes run lite_clk from the divider and keep the scan
# muxes and clock gates out of test
if {$mode in {func bist}} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Both scan modes put every flop on core_clk through the clock mux. Capture
# leaves scan_en free so that its own network is timed.
if {$mode in {shift capture}} {
  set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# BIST mode times the collars and march engines alone. The run flag is held
# at its register in the controller, which maps to a flop with an inverted
# output.
if {$mode eq "bist"} {
  set bist_mode_register [get_cells {u_bist_ctrl.bist_mode$*}]
  if {[llength $bist_mode_register] != 1} {
    error "lbs_top.sdc: expected one u_bist_ctrl.bist_mode register, found [llength $bist_mode_register]"
  }
  foreach pin [get_pins -of_objects $bist_mode_register -filter "direction == output"] {
    set value [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}]
    set_case_analysis $value $pin
  }
}

# Each tile zero-extends the first failing address of its macros to 8 bits,
# so these bits come from tie cells and the result stages behind them time
# nothing
set_case_analysis 0 [get_pins {u_tile*/bist_fail_addr[6]  u_tile*/bist_fail_addr[7]
                               u_tile*/bist_fail_addr[14] u_tile*/bist_fail_addr[15]
                               u_tile*/bist_fail_addr[22] u_tile*/bist_fail_addr[23]
                               u_tile*/bist_fail_addr[30] u_tile*/bist_fail_addr[31]
                               u_tile*/bist_fail_addr[38] u_tile*/bist_fail_addr[39]
                               u_tile*/bist_fail_addr[46] u_tile*/bist_fail_addr[47]
                               u_tile*/bist_fail_addr[55]}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The group-table macros come with a typical view only, timed at every
# corner, so they take twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ingress and egress
# ----------------------------------------------------------------------------

# The scan modes give every core_clk port 40% of the tester's period
if {$mode in {func bist}} {
  set ingress_in  380
  set ingress_out 400
  set egress_in   400
  set egress_out  380
} else {
  set ingress_in  [expr {0.40 * $core_period}]
  set ingress_out [expr {0.40 * $core_period}]
  set egress_in   [expr {0.40 * $core_period}]
  set egress_out  [expr {0.40 * $core_period}]
}

set core_outside [at_mean_arrival core_clk]

set ingress_inputs  [get_ports {ing*_tdata* ing*_tuser* ing*_tlast ing*_tvalid}]
set ingress_outputs [get_ports ing*_tready]
set egress_inputs   [get_ports egr*_tready]
set egress_outputs  [get_ports {egr*_tdata* egr*_tuser* egr*_tlast egr*_tvalid}]

set_input_delay  {*}$core_outside -max $ingress_in  $ingress_inputs
set_input_delay  {*}$core_outside -min 0            $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_out $ingress_outputs
set_output_delay {*}$core_outside -min 0            $ingress_outputs
set_input_delay  {*}$core_outside -max $egress_in   $egress_inputs
set_input_delay  {*}$core_outside -min 0            $egress_inputs
set_output_delay {*}$core_outside -max $egress_out  $egress_outputs
set_output_delay {*}$core_outside -min 0            $egress_outputs

# ----------------------------------------------------------------------------
# Scan and test control
# ----------------------------------------------------------------------------

set test_in  [expr {0.40 * $core_period}]
set test_out [expr {0.40 * $core_period}]

set test_inputs [get_ports {test_mode scan_en scan_in*}]

set_input_delay  {*}$core_outside -max $test_in  $test_inputs
set_input_delay  {*}$core_outside -min 0         $test_inputs
set_output_delay {*}$core_outside -max $test_out [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0         [get_ports scan_out*]

# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------

# The master samples and launches on the rising edge at lite_clk_out, so the
# budgets count from that pin and need no mean arrival
if {$mode in {func bist}} {
  set lite_in  900
  set lite_out 900
} else {
  set lite_in  [expr {0.40 * $core_period}]
  set lite_out [expr {0.40 * $core_period}]
}

set lite_inputs  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                             s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

set_input_delay  -clock lite_clk_out -max $lite_in  $lite_inputs
set_input_delay  -clock lite_clk_out -min 0         $lite_inputs
set_output_delay -clock lite_clk_out -max $lite_out $lite_outputs
set_output_delay -clock lite_clk_out -min 0         $lite_outputs

# ----------------------------------------------------------------------------
# Test access port
# ----------------------------------------------------------------------------

set tap_outside [at_mean_arrival tck]

set_input_delay  {*}$tap_outside -max 8000 [get_ports {tms tdi}]
set_input_delay  {*}$tap_outside -min 0    [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0    [get_ports tdo]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n lite_rst_n trst_n}]

# Each reset enters through a synchronizer in its own domain. The bound keeps
# the release within one core cycle of wire and buffering, and removal needs
# no check at a synchronizer.
if {$mode in {func bist}} {
  set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
  set_false_path -hold -from $reset_inputs
}

# The scan modes pass every reset straight through its synchronizer's bypass,
# so the tester drives them like any other input
if {$mode in {shift capture}} {
  set_input_delay  {*}$core_outside -max $test_in $reset_inputs
  set_input_delay  {*}$core_outside -min 0        $reset_inputs
}

# ----------------------------------------------------------------------------
# tck and core_clk crossings
# ----------------------------------------------------------------------------

set tap_registers  [all_registers -clock tck]
set core_registers [all_registers -clock core_clk]

# The BIST start and done cross through two-flop synchronizers, and the
# results are held static before the synchronized done qualifies their
# capture. The bound keeps each crossing within one core cycle, so the
# synchronizers get their whole resolution time, and hold is meaningless
# between unrelated clocks. It names registers, so that a reset port timed
# as an input in the scan modes keeps its own budget.
set_max_delay 1000 -ignore_clock_latency -from $tap_registers -to $core_registers
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $tap_registers
set_false_path -hold -from $tap_registers -to $core_registers
set_false_path -hold -from $core_registers -to $tap_registers
