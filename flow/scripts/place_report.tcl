# ============================================================================
# place_report.tcl
# Timing, cells, utilization, congestion and picture after placement
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
lbs_load [lbs_database place]
lbs_read_sdc
estimate_parasitics -placement

set level   $::env(DESIGN_NAME)
set outdir  $::env(LBS_ROOT)/build/$level/reports
file mkdir $outdir
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set report  [open $outdir/place.txt w]

proc um2 { area } {
  global dbu
  return [expr {$area / double($dbu) / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

puts $report "Timing (ps, ideal clocks)"
foreach scene {slow fast} {
  set wns [sta::worst_slack -scene $scene -max]
  set tns [sta::total_negative_slack -scene $scene -max]
  set hold [sta::worst_slack -scene $scene -min]
  puts $report [format "  %-5s setup WNS %8.1f  TNS %10.1f  worst %8.1f    hold WNS %8.1f" \
                  $scene [expr {min($wns, 0)}] $tns $wns [expr {min($hold, 0)}]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
  > $outdir/place_setup_endpoints.txt
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} \
  > $outdir/place_worst_path.txt

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------

set classes {
  flops       {^(DFF|SDF|DHL|DLL)}
  clock_gates {^ICG}
  buffers     {^(BUF|HB)}
  inverters   {^(INV|CKINV)}
  ties        {^TIE}
  taps        {^TAPCELL}
  logic       {.}
}
foreach {name pattern} $classes {
  set count($name) 0
  set area($name) 0.0
}
set macro_count 0
set macro_area  0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * double([$master getHeight])}]
  if { [$master isBlock] } {
    incr macro_count
    set macro_area [expr {$macro_area + [um2 $size]}]
    continue
  }
  foreach {name pattern} $classes {
    if { [regexp $pattern [$master getName]] } {
      incr count($name)
      set area($name) [expr {$area($name) + [um2 $size]}]
      break
    }
  }
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}

set placed 0
set cell_area 0.0
puts $report "\nCells"
foreach {name pattern} $classes {
  puts $report [format "  %-12s %8d %10.1f um2" $name $count($name) $area($name)]
  if { $name ne "taps" } {
    incr placed $count($name)
    set cell_area [expr {$cell_area + $area($name)}]
  }
}
puts $report [format "  %-12s %8d %10.1f um2" macros $macro_count $macro_area]
puts $report [format "  %-12s %8d %10.1f um2  (no taps, no macros)" placed $placed $cell_area]
puts $report [format "  %-12s %8.1f %%" slvt_share [expr {100.0 * $slvt / $placed}]]

set core [$block getCoreArea]
set core_area [um2 [expr {[$core dx] * double([$core dy])}]]
set utilization [expr {100.0 * ($cell_area + $area(taps) + $macro_area) / $core_area}]
puts $report [format "\nUtilization %.1f %% of %.0f um2 core (cells, taps, macros)" \
                $utilization $core_area]

# Cell density inside each keep-out, against its limit
set blockages [$block getBlockages]
if { $blockages ne "" } {
  puts $report "\nKeep-out density (cells whose centre lies inside)"
}
foreach blockage $blockages {
  set box [$blockage getBBox]
  set inside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      set inside [expr {$inside + [um2 [expr {[$master getWidth] * double([$master getHeight])}]]}]
    }
  }
  puts $report [format "  x %7.2f to %7.2f  %5.1f %% (limit %.0f %%)" \
                  [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                  [expr {100.0 * $inside / [um2 [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]]}] \
                  [$blockage getMaxDensity]]
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A trial global route, not saved. Its total overflow comes from the
# router's own summary, and the overflow per region of the level's
# floorplan from the congestion report, written only where there is any.
set congestion_file $outdir/place_congestion.rpt
file delete -force $congestion_file
tee -variable route_log -quiet [list \
  global_route -allow_congestion -verbose -congestion_iterations 30 \
    -congestion_report_file $congestion_file]
if { ![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> total_overflow] } {
  utl::error FLW 970 "no total overflow in the global route summary"
}

set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set geometry $::env(LBS_ROOT)/flow/$level/geometry.tcl
if { [file exists $geometry] } {
  source $geometry
  if { [info exists report_regions] } {
    set regions $report_regions
  }
}

foreach {name box} $regions {
  set overflow($name) 0
  set gcells($name) 0
}
if { [file exists $congestion_file] } {
  set handle [open $congestion_file]
  set text [read $handle]
  close $handle
  foreach {match x0 y0 x1 y1 usage capacity} [regexp -all -inline \
      {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)[^\n]*\n[^\n]*?(\d+)/(\d+)} $text] {
    set x [expr {($x0 + $x1) / 2 * $dbu}]
    set y [expr {($y0 + $y1) / 2 * $dbu}]
    foreach {name box} $regions {
      lassign $box bx0 by0 bx1 by1
      if { $x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1 } {
        incr overflow($name) [expr {max($usage - $capacity, 0)}]
        incr gcells($name)
      }
    }
  }
}
puts $report "\nGlobal route overflow: $total_overflow in total"
puts $report "By region (overflow, congested gcells)"
foreach {name box} $regions {
  puts $report [format "  %-14s %8d %8d" $name $overflow($name) $gcells($name)]
}
close $report

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

if { [ord::openroad_gui_compiled] } {
  set ::lbs_picture $::env(LBS_ROOT)/build/$level/place.png
  gui::show "source $::env(LBS_ROOT)/flow/scripts/picture.tcl" false
}
