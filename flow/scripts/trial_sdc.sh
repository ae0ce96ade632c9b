#!/bin/bash
# ============================================================================
# trial_sdc.sh
# Minimal SDC for trial runs before the constraints exist
# ============================================================================
set -euo pipefail

cat <<'SDC'
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
SDC

if [ "$1" = lbs_top ]; then
  cat <<'SDC'
create_generated_clock -name lite_clk -divide_by 2 -source [get_ports core_clk] \
  [get_pins u_clock_reset.u_lite_clock_mux.u_mux/Y]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_groups -asynchronous -group {core_clk lite_clk} -group tck
set core_inputs [get_ports {ing* egr*_tready scan_en scan_in* test_mode}]
set core_outputs [get_ports {ing*_tready egr*_t* scan_out*}]
set_input_delay 400 -clock core_clk $core_inputs
set_output_delay 400 -clock core_clk $core_outputs
set_input_delay 900 -clock lite_clk [get_ports s_axil_*]
set_output_delay 900 -clock lite_clk [get_ports s_axil_*]
SDC
else
  cat <<'SDC'
set_input_delay 400 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay 400 -clock core_clk [all_outputs]
SDC
fi
