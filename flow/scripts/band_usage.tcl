# ============================================================================
# band_usage.tcl
# Routed tracks across the top's bands
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl

# Wire geometry only, so no libraries
set database [lbs_database route]
read_db $database
source $::env(LBS_ROOT)/flow/lbs_top/geometry.tcl

set tech [$db getTech]
set horizontal {M2 M4 M6}
set layers     {M2 M3 M4 M5 M6 M7}
foreach name $layers {
  set layer_of($name) [$tech findLayer $name]
  set name_of($layer_of($name)) $name
}

proc dbu { value } {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc um { value } {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Bands and cuts
# ----------------------------------------------------------------------------

set band_x0 [dbu $band_x0]
set band_x1 [dbu $core_x1]
set bands [list \
  north [dbu $north_y0] [dbu $core_y1] \
  south [dbu $core_y0]  [dbu $tile_y]]

set cuts [list west|0 $band_x0]
for { set tile 0 } { $tile < 4 } { incr tile } {
  set x0 [lindex $tile_x $tile]
  lappend cuts "tile $tile" [dbu [expr {$x0 + $tile_width / 2}]]
  if { $tile < 3 } {
    set x1 [lindex $tile_x [expr {$tile + 1}]]
    lappend cuts "$tile|[expr {$tile + 1}]" [dbu [expr {($x0 + $tile_width + $x1) / 2}]]
  }
}

# ----------------------------------------------------------------------------
# Tracks and power straps
# ----------------------------------------------------------------------------

foreach name $horizontal {
  set grid [$block findTrackGrid $layer_of($name)]
  if { $grid == "NULL" || $grid == "" } {
    utl::error FLW 941 "no track grid on $name"
  }
  set tracks($name) [lsort -integer -unique [$grid getGridY]]
  set half($name)  [expr {[$layer_of($name) getWidth] / 2}]
  set space($name) [$layer_of($name) getSpacing]
  set straps($name) {}
}

foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      if { [info exists name_of($layer)] && [lsearch $horizontal $name_of($layer)] >= 0 } {
        lappend straps($name_of($layer)) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Tracks in the band at x that keep minimum spacing to every strap
proc available_tracks { name x y0 y1 } {
  global tracks half space straps
  set crossing {}
  foreach box $straps($name) {
    lassign $box xl yl xh yh
    if { $xl <= $x && $x <= $xh && $yh > $y0 && $yl < $y1 } {
      lappend crossing [list [expr {$yl - $half($name) - $space($name)}] \
                             [expr {$yh + $half($name) + $space($name)}]]
    }
  }
  set total 0
  set free 0
  foreach y $tracks($name) {
    if { $y < $y0 || $y > $y1 } {
      continue
    }
    incr total
    set blocked 0
    foreach span $crossing {
      if { $y > [lindex $span 0] && $y < [lindex $span 1] } {
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      incr free
    }
  }
  return [list $total $free]
}

# ----------------------------------------------------------------------------
# Routed segments
# ----------------------------------------------------------------------------

# Every segment in a band adds its clipped length to its layer. Horizontal
# segments also mark the named cuts they cross, by track, and the profile,
# which counts segments at every micron.
set profile_step [dbu 1.0]
set profile_bins [expr {($band_x1 - $band_x0) / $profile_step + 1}]
foreach {band y0 y1} $bands {
  foreach name $layers {
    set length($band,$name) 0
  }
  foreach name $horizontal {
    set profile($band,$name) [lrepeat [expr {$profile_bins + 1}] 0]
  }
}

proc add_segment { net layer xa ya xb yb } {
  global name_of bands band_x0 band_x1 length horizontal cuts used nets_at
  global profile profile_step profile_bins decoded
  if { ![info exists name_of($layer)] } {
    return
  }
  set name $name_of($layer)
  set xl [expr {min($xa, $xb)}]
  set xh [expr {max($xa, $xb)}]
  set yl [expr {min($ya, $yb)}]
  set yh [expr {max($ya, $yb)}]
  incr decoded($name) [expr {$xh - $xl + $yh - $yl}]
  foreach {band y0 y1} $bands {
    if { $yh < $y0 || $yl > $y1 || $xh < $band_x0 || $xl > $band_x1 } {
      continue
    }
    set dx [expr {min($xh, $band_x1) - max($xl, $band_x0)}]
    set dy [expr {min($yh, $y1) - max($yl, $y0)}]
    incr length($band,$name) [expr {max($dx, 0) + max($dy, 0)}]
    if { $yl != $yh || [lsearch -exact $horizontal $name] < 0 } {
      continue
    }
    foreach {cut x} $cuts {
      if { $xl < $x && $x < $xh } {
        set used($cut,$band,$name,$yl) 1
        set nets_at($cut,$band,$net) 1
      }
    }
    set first [expr {max(($xl - $band_x0) / $profile_step + 1, 0)}]
    set last  [expr {min(($xh - $band_x0 - 1) / $profile_step, $profile_bins - 1)}]
    if { $first <= $last } {
      lset profile($band,$name) $first [expr {[lindex $profile($band,$name) $first] + 1}]
      lset profile($band,$name) [expr {$last + 1}] \
        [expr {[lindex $profile($band,$name) [expr {$last + 1}]] - 1}]
    }
  }
}

set decoder  [odb::dbWireDecoder]
set segments 0
foreach name $layers {
  set decoded($name) 0
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" || $wire == "" } {
    continue
  }
  set net_name [$net getName]
  set virtual 0
  set last {}
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION \
           || $op == $odb::dbWireDecoder_SHORT } {
      set virtual 0
      set last {}
    } elseif { $op == $odb::dbWireDecoder_VWIRE } {
      set virtual 1
      set last {}
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      if { $op == $odb::dbWireDecoder_POINT } {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if { $last != {} && !$virtual } {
        lassign $last xa ya
        lassign $point xb yb
        incr segments
        add_segment $net_name [$decoder getLayer] $xa $ya $xb $yb
      }
      set last $point
    }
  }
}

# An unrouted database has global guides at most, and no wires
if { $segments == 0 } {
  utl::error FLW 942 "$database holds no routed wires"
}

# Decoder against the router's own length per layer
tee -quiet -variable router_lengths { report_wire_length -net * -detailed_route -summary }
foreach line [split $router_lengths \n] {
  if { [regexp {^(M[0-9]+)\s+([0-9.]+)um} $line -> name wire] } {
    set router($name) $wire
  }
}
foreach name $layers {
  if { ![info exists router($name)] } {
    utl::error FLW 943 "the router reports no detailed-route length on $name"
  }
  if { abs([um $decoded($name)] - $router($name)) > 0.01 * $router($name) } {
    utl::error FLW 943 [format "decoded %.0f um on %s against %.0f um from the router" \
                          [um $decoded($name)] $name $router($name)]
  }
}

set band_wire 0
foreach {band y0 y1} $bands {
  foreach name $horizontal {
    incr band_wire $length($band,$name)
  }
}
if { $band_wire == 0 } {
  utl::error FLW 944 "no routed wire on M2, M4 or M6 inside either band"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report_file $::env(REPORTS_DIR)/band_usage.txt
set report [open $report_file w]
proc say { line } {
  global report
  puts $report $line
  puts $line
}

say "Band usage of $::env(DESIGN_NAME) from $database"
set routed 0
foreach name $layers {
  set routed [expr {$routed + [um $decoded($name)]}]
}
say [format "Decoded %d segments, %.0f um of routed wire on M2 to M7" $segments $routed]
set line "Decoded against the router's length:"
foreach name $layers {
  append line [format " %s %+.2f%%" $name \
                 [expr {100.0 * ([um $decoded($name)] - $router($name)) / $router($name)}]]
}
say $line
foreach {band y0 y1} $bands {
  say [format "%s band: x %.3f to %.3f um, y %.3f to %.3f um, %.3f um high" $band \
         [um $band_x0] [um $band_x1] [um $y0] [um $y1] [um [expr {$y1 - $y0}]]]
}
say ""

say "Tracks crossing each cut, used / available after the power straps"
say [format "%-7s %9s %-6s %12s %12s %12s %12s %6s %6s %6s" \
       Cut "x (um)" Band M2 M4 M6 All Use Spare Nets]
foreach {cut x} $cuts {
  foreach {band y0 y1} $bands {
    set line [format "%-7s %9.3f %-6s" $cut [um $x] $band]
    set all_used 0
    set all_free 0
    foreach name $horizontal {
      lassign [available_tracks $name $x $y0 $y1] total free
      if { $free == 0 } {
        utl::error FLW 945 "no free $name track in the $band band at x [um $x]"
      }
      set count [llength [array names used "$cut,$band,$name,*"]]
      incr all_used $count
      incr all_free $free
      append line [format " %12s" "$count / $free"]
    }
    set share [expr {100.0 * $all_used / $all_free}]
    set nets [llength [array names nets_at "$cut,$band,*"]]
    append line [format " %12s %5.1f%% %5.1f%% %6d" "$all_used / $all_free" \
                   $share [expr {100.0 - $share}] $nets]
    say $line
  }
}
say ""

# Spans of the profile, each tile and each channel
set spans [list band $band_x0 $band_x1]
for { set tile 0 } { $tile < 4 } { incr tile } {
  set x0 [lindex $tile_x $tile]
  lappend spans "tile $tile" [dbu $x0] [dbu [expr {$x0 + $tile_width}]]
  if { $tile < 3 } {
    lappend spans "channel [expr {$tile + 1}]" [dbu [expr {$x0 + $tile_width}]] \
      [dbu [lindex $tile_x [expr {$tile + 1}]]]
  }
}

say "Worst 1 um cut in each span, segments crossing over available tracks"
say [format "%-9s %-6s %9s %12s %12s %12s %12s %6s" \
       Span Band "x (um)" M2 M4 M6 All Use]
foreach {band y0 y1} $bands {
  foreach name $horizontal {
    set running 0
    set counts($name) {}
    foreach step $profile($band,$name) {
      incr running $step
      lappend counts($name) $running
    }
  }
  foreach {span xa xb} $spans {
    set worst_count -1
    for { set bin 0 } { $bin < $profile_bins } { incr bin } {
      set x [expr {$band_x0 + $bin * $profile_step}]
      if { $x < $xa || $x > $xb } {
        continue
      }
      set count 0
      foreach name $horizontal {
        incr count [lindex $counts($name) $bin]
      }
      if { $count > $worst_count } {
        set worst_count $count
        set worst_bin   $bin
      }
    }
    set x [expr {$band_x0 + $worst_bin * $profile_step}]
    set line [format "%-9s %-6s %9.3f" $span $band [um $x]]
    set all_free 0
    foreach name $horizontal {
      lassign [available_tracks $name $x $y0 $y1] total free
      incr all_free $free
      append line [format " %12s" "[lindex $counts($name) $worst_bin] / $free"]
    }
    append line [format " %12s %5.1f%%" "$worst_count / $all_free" \
                   [expr {100.0 * $worst_count / $all_free}]]
    say $line
  }
}
say ""

# Track length is the band's tracks on the layer times their length, straps
# included
say "Wire length inside each band over its area"
say [format "%-6s %-5s %10s %10s %8s" Band Layer "Wire (um)" "um/um2" Tracks]
foreach {band y0 y1} $bands {
  set width  [expr {$band_x1 - $band_x0}]
  set height [expr {$y1 - $y0}]
  foreach name $layers {
    set grid [$block findTrackGrid $layer_of($name)]
    set count 0
    if { [$layer_of($name) getDirection] == "HORIZONTAL" } {
      foreach y [$grid getGridY] {
        if { $y >= $y0 && $y <= $y1 } {
          incr count
        }
      }
      set track_length [expr {[um $width] * $count}]
    } else {
      foreach x [$grid getGridX] {
        if { $x >= $band_x0 && $x <= $band_x1 } {
          incr count
        }
      }
      set track_length [expr {[um $height] * $count}]
    }
    set wire [um $length($band,$name)]
    say [format "%-6s %-5s %10.0f %10.3f %7.1f%%" $band $name $wire \
           [expr {$wire / ([um $width] * [um $height])}] [expr {100.0 * $wire / $track_length}]]
  }
}
close $report
