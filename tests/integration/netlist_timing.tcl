# ============================================================================
# netlist_timing.tcl
# Netlist timing of lbs_top in one mode and corner
# ============================================================================

set corner     $::env(LBS_NETLIST_CORNER)
set mode       $::env(LBS_NETLIST_MODE)
set top_views  $::env(LBS_NETLIST_TOP_VIEWS)
set tile_views $::env(LBS_NETLIST_TILE_VIEWS)
set sdc        $::env(LBS_NETLIST_SDC)
set ports_file $::env(LBS_NETLIST_PORTS)
set platform   $::env(FLOW_HOME)/platforms/asap7
set name       "netlist $mode $corner"

proc netlist_fail { message } {
  global name
  puts "FAIL $name: $message"
  exit 1
}

set kit_corners {slow SS typical TT fast FF}
if { ![dict exists $kit_corners $corner] } {
  netlist_fail "LBS_NETLIST_CORNER is '$corner', not slow, typical or fast"
}
set kit_corner [dict get $kit_corners $corner]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's cells of the block's three threshold voltages, the SRAM macros
# of the block's flow and the tile's Liberty view
set kit $platform/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  lappend libraries $kit/asap7sc7p5t_AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz \
                    $kit/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
                    $kit/asap7sc7p5t_OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz \
                    $kit/asap7sc7p5t_SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz \
                    $kit/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
}
lappend libraries $kit/fakeram7_256x32.lib $kit/fakeram7_64x256.lib $kit/fakeregfile_128x64.lib \
                  $tile_views/lbs_tile_$corner.lib

set netlist $top_views/lbs_top.v
set spef    $top_views/lbs_top.spef
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if { ![file exists $file] } {
    netlist_fail "no file $file"
  }
}
foreach library $libraries {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

read_verilog $netlist
link_design lbs_top

set tiles [lsort [lmap tile [get_cells -filter "ref_name == lbs_tile" *] { get_full_name $tile }]]
if { $tiles ne {u_tile0 u_tile1 u_tile2 u_tile3} } {
  netlist_fail "expected tiles u_tile0 to u_tile3, found {$tiles}"
}

read_spef $spef

# Every driver with a load carries parasitics. The clock tree's dummy
# loads drive no net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $report -> listed] ||
     ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
  netlist_fail "unreadable report_parasitic_annotation: '[string range $report 0 200]'"
}
set loaded {}
foreach line [split $report "\n"] {
  if { ![regexp {^ (\S+)$} $line -> driver] } {
    continue
  }
  set pin [get_pins -quiet $driver]
  if { [llength $pin] == 0 } {
    lappend loaded $driver
    continue
  }
  # An unconnected pin gives the net NULL
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    lappend loaded $driver
  }
}
puts "$name: $listed drivers without parasitics, [llength $loaded] of them with loads;\
      $partial drivers without parasitics to some loads"
if { [llength $loaded] || $partial > 0 } {
  netlist_fail "drivers with loads have no parasitics: [lrange $loaded 0 9]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

read_sdc $sdc

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
set report [sta::redirect_string_end]
puts $report

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
foreach figure [list $setup_wns $hold_wns] {
  if { ![string is double -strict $figure] } {
    netlist_fail "the timer gave no slack ('$figure')"
  }
}
puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $name $setup_wns $hold_wns]
if { [regexp {fakeram7_\w+} $report] } {
  puts "$name: paths of the report pass an SRAM macro, whose one view is\
        typical with the derate of the constraints, so their figures are estimates"
}

# ----------------------------------------------------------------------------
# Block ports
# ----------------------------------------------------------------------------

# A port is timed when a path with a finite setup or hold slack passes it.
# Clocks and ports held constant by the mode count apart.
proc netlist_class { port } {
  set pin [sta::get_port_pin $port]
  if { [sta::is_clock $pin] } {
    return clock
  }
  if { [sta::pin_sim_logic_value $pin] in {0 1} } {
    return constant
  }
  if { [get_property $port slack_max] eq "INF" && [get_property $port slack_min] eq "INF" } {
    return untimed
  }
  return timed
}

proc netlist_groups { names } {
  set counts [dict create]
  foreach port_name [lsort -dictionary $names] {
    dict incr counts [regsub {\[\d+\]$} $port_name ""]
  }
  return [join [lmap {group count} $counts { expr {$count > 1 ? "$group ($count)" : $group} }] ", "]
}

set classes [dict create]
set constants {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if { $port_name in {VDD VSS} } {
    continue
  }
  set class [netlist_class $port]
  dict set classes $port_name $class
  if { $class eq "constant" } {
    lappend constants $port
  }
}
foreach clock_port {core_clk tck} {
  if { ![dict exists $classes $clock_port] || [dict get $classes $clock_port] ne "clock" } {
    netlist_fail "port $clock_port carries no clock"
  }
}

# An input that the mode's case analysis blocks at gates is timed once the
# constants are lifted from the ports, and another mode must time it. Lifting
# them also opens test paths to outputs, so an untimed output stays a gap.
foreach port $constants {
  unset_case_analysis $port
}
dict for {port_name class} $classes {
  set port [get_ports $port_name]
  if { $class eq "untimed" && [get_property $port direction] eq "input" &&
       [netlist_class $port] eq "timed" } {
    dict set classes $port_name blocked
  }
}

set file [open $ports_file w]
dict for {port_name class} $classes {
  puts $file "$port_name $class"
}
close $file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set members [dict create timed {} constant {} clock {} blocked {} untimed {}]
dict for {port_name class} $classes {
  dict lappend members $class $port_name
}
puts [format "%s: block ports timed %d, constant %d, clocks %d, blocked by the mode %d, untimed %d" $name \
        [llength [dict get $members timed]] [llength [dict get $members constant]] \
        [llength [dict get $members clock]] [llength [dict get $members blocked]] \
        [llength [dict get $members untimed]]]
foreach {class label} {constant "held constant" clock "clocks" blocked "blocked by the mode" untimed "untimed"} {
  if { [llength [dict get $members $class]] } {
    puts "$name: $label: [netlist_groups [dict get $members $class]]"
  }
}

if { [llength [dict get $members timed]] == 0 } {
  netlist_fail "no block port is timed"
}
set untimed [llength [dict get $members untimed]]
if { $untimed } {
  netlist_fail "$untimed block ports untimed"
}
puts "PASS $name"
