# ============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
source $::env(LBS_ROOT)/flow/common/mode_repair.tcl
lbs_load $::env(LBS_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set functional_mode $::env(SIGNOFF_MODE)
set modes [list func bist shift capture]
set reports $::env(LBS_ECO_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

source $::env(LBS_ROOT)/flow/eco/eco_common.tcl

define_process_corner -ext_model_index 0 X
eco_extract before
eco_report before

set placed [eco_snapshot]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins in ps, as sign-off's slack may differ a little from the flow's
set setup_margin 5
set hold_margin  $::env(HOLD_SLACK_MARGIN)

remove_fillers
global_route -start_incremental

# Buffered nets of many loads
# Repair rates every wire that it adds without parasitics (EST-0027), so a
# buffer whose loads break the slew limit on the extracted wires is split
# by hand. Its twin is driven from the buffer's own input net, placed among
# the loads farther from the buffer, and takes those loads over.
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

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

lbs_repair_hold_modes $modes $setup_margin $hold_margin $::env(LBS_MAX_BUFFER_PERCENT) \
  BUFx2_ASAP7_75t_R
lbs_read_mode $functional_mode

# Only new and resized cells move in legalization
eco_legalize $placed

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Every net keeps its guides in the database, and the router routes each
# net that has them. A wire left in place then stands in the way of its
# own new route, which gave 1.3 to 2.1 million violations in run 12, so
# every signal wire is destroyed and the whole tile is routed again from
# the guides.
set unguided {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
       && [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  utl::error FLW 981 "[llength $unguided] nets have no guides, such as [lrange $unguided 0 4]"
}

eco_detailed_route

# Antenna diodes would need a second route of the whole tile, so the
# check only reports here
set antenna_nets [check_antennas -report_file $reports/antennas.rpt]
if { $antenna_nets > 0 } {
  utl::warn FLW 988 "$antenna_nets nets break the antenna rules, see $reports/antennas.rpt"
}

filler_placement $::env(FILL_CELLS)
source $::env(LBS_ROOT)/flow/common/supplies.tcl

# The router's patches live only in the routed wires, and extraction
# drops them (run 21 lost them so and failed DRC and LVS), so the
# database is written before the closing extraction
write_db $::env(LBS_ECO_OUTPUT)
eco_extract after
eco_report after
