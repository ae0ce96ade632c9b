# ============================================================================
# eco.tcl
# Timing and slew repair on the routed tile
# ============================================================================

# Two sessions, as LBS_ECO_PHASE names them:
#
#   repair  extraction, repair, legalization, a global route of the nets
#           that the repair changed, and the held route's inputs
#   report  extraction and reports of the database that import_routes.py
#           wrote after the held route
#
# Only the changed nets are routed again (held_route.py). Run 18 routed the
# whole tile again from its guides, and the new wires of nets that the
# repair never touched cost 70 ps of setup.

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
source $::env(LBS_ROOT)/flow/common/mode_repair.tcl
source $::env(LBS_ROOT)/flow/eco/eco_common.tcl
set phase $::env(LBS_ECO_PHASE)
set reports $::env(LBS_ECO_REPORTS)
file mkdir $reports
lbs_load $::env(LBS_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set functional_mode $::env(SIGNOFF_MODE)
set modes [list func bist shift capture]
set ::env(SDC_FILE) $::env(LBS_SDC_FILE)
define_process_corner -ext_model_index 0 X

# ----------------------------------------------------------------------------
# Report session
# ----------------------------------------------------------------------------

if { $phase eq "report" } {
  lbs_read_mode $functional_mode
  eco_extract after
  eco_report after
  set antenna_nets [check_antennas -report_file $reports/antennas.rpt]
  if { $antenna_nets > 0 } {
    utl::warn FLW 988 "$antenna_nets nets break the antenna rules, see $reports/antennas.rpt"
  }
  exit
}
if { $phase ne "repair" } {
  utl::error FLW 955 "LBS_ECO_PHASE is '$phase', not repair or report"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The repair rates each net that it adds as bare pins (EST-0027), since
# the placement estimate read ahead of the extraction, as the top's repair
# does, stops insert_buffer here with two corners loaded (EST-0104)
remove_fillers
lbs_read_mode $functional_mode
eco_extract before
eco_report before

eco_write_signatures $reports/routed_nets.txt
set placed [eco_snapshot]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins in ps, as sign-off's slack may differ a little from the flow's
set setup_margin 5
set hold_margin  $::env(HOLD_SLACK_MARGIN)

# Buffered nets of many loads
# Repair rates every wire that it adds without parasitics, so a buffer
# whose loads break the slew limit on the extracted wires is split by hand.
# Its twin is driven from the buffer's own input net, placed among the
# loads farther from the buffer, and takes those loads over.
set split_fanout 16
set split_nets {}
foreach name [eco_slew_pins $reports/repair_slew.rpt] {
  set iterm [$block findITerm $name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set net [$iterm getNet]
  set loads {}
  set driver NULL
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    } elseif { [$other isInputSignal] } {
      lappend loads $other
    }
  }
  if { $driver eq "NULL" || [llength $loads] < $split_fanout
       || ![get_property [get_cells [$driver getName]] is_buffer] } {
    continue
  }
  dict set split_nets [$net getName] [list $driver $loads]
}

dict for {net_name entry} $split_nets {
  lassign $entry driver loads
  set source NULL
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      set source [$iterm getNet]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set ranked {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  set far [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end]

  set pins {}
  set sum_x 0
  set sum_y 0
  foreach item $far {
    lassign $item distance iterm x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    disconnect_pin $net_name $pin
    connect_pin [$source getName] $pin
    lappend pins $pin
    incr sum_x $x
    incr sum_y $y
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($sum_x) / [llength $far] / $dbu}] \
                     [expr {double($sum_y) / [llength $far] / $dbu}]]
  insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins \
    -location $location -buffer_name eco_slew_buffer -net_name eco_slew_net
  utl::info FLW 984 "Net $net_name split: [llength $far] of [llength $loads] loads moved to a twin of [$driver getName] on [$source getName]"
}

# Buffers left driving a pin over the slew limit, at a port or at the end
# of a long wire, are swapped for a stronger buffer of their own threshold
# voltage
foreach name [eco_slew_pins $reports/resize_slew.rpt] {
  set iterm [$block findITerm $name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    if { ![$other isOutputSignal] } {
      continue
    }
    set driver [$other getInst]
    set master_name [[$driver getMaster] getName]
    if { ![regexp {^BUFx([0-9]+)f?_(.*)$} $master_name -> drive suffix] || $drive >= 6 } {
      continue
    }
    set stronger [[ord::get_db] findMaster BUFx6f_$suffix]
    if { $stronger ne "NULL" } {
      $driver swapMaster $stronger
      utl::info FLW 989 "[$driver getName] resized from $master_name to BUFx6f_$suffix"
    }
  }
}

# A pin swap moves a connection to another pin and so routes the whole net
# again. In run 33 swaps on the loads of net8061 (35 loads) gave it a new
# route whose wire to one load took 100 ps, so the repair swaps no pins.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -verbose

lbs_repair_hold_modes $modes $setup_margin $hold_margin $::env(LBS_MAX_BUFFER_PERCENT) \
  BUFx2_ASAP7_75t_R
lbs_read_mode $functional_mode

# Only new and resized cells move in legalization
eco_legalize $placed
eco_report repaired

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

lassign [eco_route_changed_globally $reports/routed_nets.txt] changed changed_cells
write_db $reports/repaired.odb
eco_write_held $changed $changed_cells $reports/held
