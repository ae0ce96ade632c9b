# ============================================================================
# eco.tcl
# Timing and slew repair on the routed tile
# ============================================================================

# Sessions, as LBS_ECO_PHASE names them, each reading the database that the
# one before wrote:
#
#   setup   slow  extraction, wire ratio, slew splits, design and setup
#                 repair
#   hold    fast  hold repair in every mode
#   route   slow  hold repair in every mode within the setup margin, setup
#                 repair keeping every buffer, global route of the changed
#                 nets and the held route's inputs
#   report  both  extraction and reports of the database that
#                 import_routes.py wrote after the held route
#
# The repair runs one corner a session, as the top's does. Runs 33 and 37
# repaired in one session with both corners and without the placement
# estimate (insert_buffer stopped with it, EST-0104), so every net that the
# repair added or changed was timed as bare pins: the repair met setup, and
# the routed tile read -62 ps at SS.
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
if { $phase ni {setup hold route report} } {
  utl::error FLW 955 "LBS_ECO_PHASE is '$phase', not setup, hold, route or report"
}
if { $phase ne "report" && [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 936 "The repair runs with one corner, not '$::env(CORNERS)'"
}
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

# ----------------------------------------------------------------------------
# Wire estimate
# ----------------------------------------------------------------------------

# Each net that the repair adds or changes is timed on the platform's wire
# resistance and capacitance per micron until it is routed. The first
# session compares that estimate of the routed tile with its extraction,
# net by net (wire_ratio.py), and every session scales the platform's
# figures by the ratios, so that the repair sizes and buffers those nets
# for the wires they get. The estimate tells clock nets by the constraints,
# so the mode is read first.
if { $phase eq "setup" } {
  remove_fillers
}
lbs_read_mode $functional_mode
set ratio_file $reports/wire_ratio.txt
if { $phase eq "setup" } {
  estimate_parasitics -placement -spef_file $reports/estimate.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/before.spef
  if { [catch { exec python3 $::env(LBS_ROOT)/flow/eco/wire_ratio.py \
                  $reports/estimate.spef $reports/before.spef > $ratio_file } message] } {
    utl::error FLW 935 "wire_ratio.py failed: $message"
  }
}

set ratios {}
set stream [open $ratio_file]
foreach line [split [read $stream] \n] {
  if { [llength $line] == 3 } {
    dict set ratios [lindex $line 0] [lrange $line 1 2]
  } elseif { [string trim $line] ne "" } {
    utl::error FLW 934 "Unread line in $ratio_file: $line"
  }
}
close $stream
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $stream]
close $stream
foreach kind {signal clock} {
  if { ![regexp "set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)" $platform_rc -> r c] } {
    utl::error FLW 933 "No set_wire_rc -$kind line in the platform's setRC.tcl"
  }
  foreach quantity {resistance capacitance} {
    if { ![dict exists $ratios ${kind}_$quantity] } {
      utl::error FLW 932 "No ${kind}_$quantity ratio in $ratio_file"
    }
  }
  lassign [dict get $ratios ${kind}_resistance] r_ratio nets
  lassign [dict get $ratios ${kind}_capacitance] c_ratio
  set r [expr {$r * $r_ratio}]
  set c [expr {$c * $c_ratio}]
  set_wire_rc -$kind -resistance $r -capacitance $c
  utl::info FLW 931 [format "Estimated %s wires: resistance %.3f and capacitance %.3f times the platform's (%d nets), %.4g kOhm/um, %.4g fF/um" \
    $kind $r_ratio $c_ratio $nets $r $c]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routed nets read their extraction, and every other net the
# placement estimate. A read_spef replaces the parasitics of every net at
# its corner, and a net that the file does not hold reads as bare pins, so
# an estimate read ahead of the extraction is lost. The extraction is read
# first, without the nets that an earlier session changed, and each net
# that it does not hold is then estimated on its own. The resizer
# estimates each net that it changes afterwards.
estimate_parasitics -placement
set kept [dict create]
if { $phase ne "setup" } {
  set routed [dict create]
  set stream [open $reports/routed_nets.txt]
  while { [gets $stream line] >= 0 } {
    dict set routed [lindex $line 0] [lindex $line 1]
  }
  close $stream
}
foreach net [eco_signal_nets] {
  set name [$net getName]
  if { $phase eq "setup" || ([dict exists $routed $name]
                             && [dict get $routed $name] eq [eco_net_signature $net]) } {
    dict set kept [string map {\\ ""} $name] 1
  }
}

set input [open $reports/before.spef]
set output [open $reports/${phase}_routed.spef w]
set names [dict create]
set extracted [dict create]
set keep 1
while { [gets $input line] >= 0 } {
  if { [string match {\*D_NET *} $line] } {
    set key [lindex [split $line] 1]
    if { [dict exists $names $key] } {
      set key [dict get $names $key]
    }
    set key [string map {\\ ""} $key]
    set keep [dict exists $kept $key]
    if { $keep } {
      dict set extracted $key 1
    }
  } elseif { [regexp {^(\*[0-9]+) (\S+)$} $line -> key name] } {
    dict set names $key $name
  }
  if { $keep } {
    puts $output $line
  }
  if { [string match {\*END*} $line] } {
    set keep 1
  }
}
close $input
close $output
read_spef -corner $::env(CORNERS) $reports/${phase}_routed.spef

set estimated 0
foreach net [eco_signal_nets] {
  set name [$net getName]
  if { [dict exists $extracted [string map {\\ ""} $name]] } {
    continue
  }
  set sta_net [sta::find_net $name]
  if { $sta_net eq "" || $sta_net eq "NULL" } {
    utl::error FLW 922 "Net $name not found by the timer"
  }
  est::estimate_parasitic_net $sta_net
  incr estimated
}
utl::info FLW 921 "[dict size $extracted] nets read their extraction, $estimated the placement estimate"

eco_report ${phase}_start
if { $phase eq "setup" } {
  eco_write_signatures $reports/routed_nets.txt
}
set placed [eco_snapshot]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins in ps, as sign-off's slack may differ a little from the flow's
set setup_margin 5
set hold_margin  $::env(HOLD_SLACK_MARGIN)

if { $phase eq "setup" } {
  # Buffered nets of many loads
  # A buffer whose loads break the slew limit on the extracted wires is
  # split by hand. Its twin is driven from the buffer's own input net, placed
  # among the loads farther from the buffer, and takes those loads over.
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
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($sum_x) / [llength $far] / $dbu}] \
                       [expr {double($sum_y) / [llength $far] / $dbu}]]

    # The twin goes in behind the buffer and then moves to the source net.
    # With the loads moved to the source net first, their parasitics were
    # out of step with the estimate and insert_buffer stopped (EST-0104).
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins \
      -location $location -buffer_name eco_slew_buffer -net_name eco_slew_net
    set twin [[[[lindex $far 0 1] getNet] getFirstOutput] getInst]
    foreach iterm [$twin getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins [$twin getName]/[[$iterm getMTerm] getName]]
        disconnect_pin $net_name $pin
        connect_pin [$source getName] $pin
      }
    }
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
}

if { $phase eq "hold" } {
  lbs_repair_hold_modes $modes $setup_margin $hold_margin $::env(LBS_MAX_BUFFER_PERCENT) \
    BUFx2_ASAP7_75t_R
}

# The fast session's hold buffers are timed at SS only here. Setup is
# repaired once more at SS, keeping every buffer, since this session can't
# see the fast corner's hold.
if { $phase eq "route" } {
  lbs_repair_hold_modes $modes $setup_margin $hold_margin $::env(LBS_MAX_BUFFER_PERCENT) \
    BUFx2_ASAP7_75t_R
  lbs_read_mode $functional_mode
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
    -skip_pin_swap -verbose
}

# Only new and resized cells move in legalization
lbs_read_mode $functional_mode
eco_legalize $placed
eco_report ${phase}_end
if { $phase ne "route" } {
  write_db $::env(LBS_ECO_OUTPUT)
  exit
}

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

lassign [eco_route_changed_globally $reports/routed_nets.txt] changed changed_cells
write_db $reports/repaired.odb
eco_write_held $changed $changed_cells $reports/held
