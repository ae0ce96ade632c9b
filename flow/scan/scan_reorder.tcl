# ============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock-tree leaf
# ============================================================================

# Sourced by the post-tree script before repair, with the tree's session
# still open. Run alone it loads LBS_DATABASE and writes LBS_SCAN_OUTPUT.
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if { $standalone } {
  source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
  lbs_load $::env(LBS_DATABASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan wire in um that one ps of late capture clock is worth. On the tile
# this weight about halves the hold shortfall of the leaf changes, for 7% more
# scan wire than the order by distance alone. Run alone, the script has no
# timing and orders by distance only.
# The hook is sourced inside a procedure, so the procedures below reach
# these two through the global namespace.
set ::skew_weight  [expr {$standalone ? 0.0 : 10.0 * $dbu}]
set ::leaf_arrival [dict create]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc lbs_scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return ""
}

proc lbs_scan_point { terminal } {
  if { [string match *dbBTerm* $terminal] } {
    set box [$terminal getBBox]
  } else {
    set box [[$terminal getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lbs_scan_distance { x0 y0 x1 y1 } {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Each element is {kind inst pin out_pin}
proc lbs_scan_output { element } {
  lassign $element kind inst pin out_pin
  switch $kind {
    flop    { return [$inst findITerm QN] }
    lockup  { return [$inst findITerm Q] }
    default { return [$inst findITerm $out_pin] }
  }
}

# Every element after the first takes the chain straight from the output
# of the element before it
proc lbs_scan_broken { elements } {
  set previous ""
  foreach element $elements {
    lassign $element kind inst pin
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" } {
      return "[$inst getName]/$pin is open"
    }
    if { $previous ne "" && [lbs_scan_driver $net] ne [lbs_scan_output $previous] } {
      return "[$inst getName]/$pin is not driven by [[lindex $previous 1] getName]"
    }
    set previous $element
  }
  return ""
}

# Flop records are {inst x y leaf}. The path visits every record from a
# point by nearest neighbour and ends on the record given last.
proc lbs_scan_path { records x y final } {
  set path {}
  while { [llength $records] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach record $records {
      set distance [lbs_scan_distance $x $y [lindex $record 1] [lindex $record 2]]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set chosen [lindex $records $best]
    lappend path $chosen
    lassign $chosen -> x y
    set records [lreplace $records[set records {}] $best $best]
  }
  lappend path $final
  return $path
}

# Cost of a hop between two points {x y arrival}. Each ps by which the
# capturing leaf is clocked after the launching one is charged as wire,
# because such a hop fails hold and takes buffers. Even between leaves
# clocked together a hop keeps only a few ps of hold, since the 5% derate
# on the leaf buffers that the two flops do not share is not credited back.
proc lbs_scan_cost { from to } {
  global skew_weight
  lassign $from x0 y0 arrival0
  lassign $to x1 y1 arrival1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0) + $skew_weight * max(0.0, $arrival1 - $arrival0)}]
}

# Leaf groups from an entry point to the group that holds the segment's
# last flop, by nearest neighbour between centroids and then 2-opt with
# both ends held. Running sums of the hop costs in both directions price a
# reversed stretch, since the cost is not symmetric.
proc lbs_scan_group_order { centroids start end } {
  set order {}
  set point $start
  set left [dict keys $centroids]
  while { [llength $left] > 0 } {
    set best ""
    set best_cost -1
    foreach leaf $left {
      set cost [lbs_scan_cost $point [dict get $centroids $leaf]]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best $leaf
        set best_cost $cost
      }
    }
    lappend order $best
    set point [dict get $centroids $best]
    set left [lsearch -all -inline -exact -not $left $best]
  }

  set count [llength $order]
  set points [concat [list $start] [lmap leaf $order {dict get $centroids $leaf}] [list $end]]
  lassign [lbs_scan_prefix $points] forward backward
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 2}]} {$j <= $count} {incr j} {
        set old [expr {[lindex $forward [expr {$j + 1}]] - [lindex $forward $i]}]
        set new [expr {[lbs_scan_cost [lindex $points $i] [lindex $points $j]]
                       + [lbs_scan_cost [lindex $points [expr {$i + 1}]] [lindex $points [expr {$j + 1}]]]
                       + [lindex $backward $j] - [lindex $backward [expr {$i + 1}]]}]
        if { $new < $old - 1e-6 } {
          set order [lreplace $order $i [expr {$j - 1}] {*}[lreverse [lrange $order $i [expr {$j - 1}]]]]
          set points [lreplace $points [expr {$i + 1}] $j {*}[lreverse [lrange $points [expr {$i + 1}] $j]]]
          lassign [lbs_scan_prefix $points] forward backward
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  return $order
}

# Running hop costs along a point list, forward and backward
proc lbs_scan_prefix { points } {
  set forward {0}
  set backward {0}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lappend forward [expr {[lindex $forward end] + [lbs_scan_cost $from $to]}]
    lappend backward [expr {[lindex $backward end] + [lbs_scan_cost $to $from]}]
  }
  return [list $forward $backward]
}

# New order of one segment of flops. The last flop stays last, since the
# lockup latch or scan_out buffer that follows was placed beside it.
proc lbs_scan_segment { records start } {
  global leaf_arrival
  set last [lindex $records end]
  set end_leaf [lindex $last 3]
  set members [dict create]
  foreach record [lrange $records 0 end-1] {
    dict lappend members [lindex $record 3] $record
  }
  if { ![dict exists $members $end_leaf] } {
    dict set members $end_leaf {}
  }

  set centroids [dict create]
  dict for {leaf group} $members {
    set sum_x 0
    set sum_y 0
    foreach record $group {
      incr sum_x [lindex $record 1]
      incr sum_y [lindex $record 2]
    }
    set size [llength $group]
    if { $leaf ne $end_leaf } {
      dict set centroids $leaf [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] \
                                  [dict get $leaf_arrival $leaf]]
    }
  }
  lassign $last -> end_x end_y
  set end [list $end_x $end_y [dict get $leaf_arrival $end_leaf]]
  set order [lbs_scan_group_order $centroids $start $end]

  # Each group leaves on the member nearest to the next group
  set sequence {}
  lassign $start x y
  set index 0
  foreach leaf $order {
    incr index
    set next [lrange [expr {$index < [llength $order] ? [dict get $centroids [lindex $order $index]] : $end}] 0 1]
    set group [dict get $members $leaf]
    set exit 0
    set exit_distance -1
    set position 0
    foreach record $group {
      set distance [lbs_scan_distance {*}$next [lindex $record 1] [lindex $record 2]]
      if { $exit_distance < 0 || $distance < $exit_distance } {
        set exit $position
        set exit_distance $distance
      }
      incr position
    }
    set path [lbs_scan_path [lreplace $group $exit $exit] $x $y [lindex $group $exit]]
    lappend sequence {*}$path
    lassign [lindex $path end] -> x y
  }
  lappend sequence {*}[lbs_scan_path [dict get $members $end_leaf] $x $y $last]
  return $sequence
}

# Leaf changes and Manhattan length of a segment's scan path
proc lbs_scan_measure { records start_x start_y } {
  set changes 0
  set wire 0
  set x $start_x
  set y $start_y
  set leaf ""
  foreach record $records {
    if { $leaf ne "" && [lindex $record 3] ne $leaf } {
      incr changes
    }
    incr wire [lbs_scan_distance $x $y [lindex $record 1] [lindex $record 2]]
    lassign $record -> x y leaf
  }
  return [list $changes $wire]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chain_file $::env(LBS_SCAN_CHAINS)
set reader {
import json, sys
data = json.load(open(sys.argv[1]))
if data.get("chain_count") != len(data["chains"]):
    sys.exit("chain_count does not match the chains listed")
for index, chain in enumerate(data["chains"]):
    for element in chain["elements"]:
        print("\t".join([str(index), element["kind"], element["instance"], element["pin"],
                         element.get("out_pin", "")]))
}
if { ![file exists $chain_file] } {
  utl::error FLW 971 "scan chain definition $chain_file not found"
}
set chain_count 0
foreach line [split [exec python3 -c $reader $chain_file] "\n"] {
  lassign [split $line "\t"] chain kind name pin out_pin
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 972 "chain element $name is not in the design"
  }
  lappend chain_elements($chain) [list $kind $inst $pin $out_pin]
  set chain_count [expr {max($chain_count, $chain + 1)}]
}

# ----------------------------------------------------------------------------
# Reordering
# ----------------------------------------------------------------------------

# A segment is a run of flops between the chain's entry, lockup latches,
# block elements and its exit. Only flops inside a segment move.
set totals {0 0 0 0 0 0}
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements $chain_elements($chain)
  set problem [lbs_scan_broken $elements]
  if { $problem ne "" } {
    utl::error FLW 973 "chain $chain does not match its definition before reordering: $problem"
  }

  set reordered {}
  set segment {}
  set leaves [dict create]
  set measures {0 0 0 0}
  foreach element [concat $elements [list end]] {
    if { [lindex $element 0] eq "flop" } {
      set inst [lindex $element 1]
      set clock_net [[$inst findITerm CLK] getNet]
      if { $clock_net eq "NULL" } {
        utl::error FLW 978 "scan flop [$inst getName] has an open clock pin"
      }
      set leaf [$clock_net getName]
      dict set leaves $leaf 1
      if { ![dict exists $::leaf_arrival $leaf] } {
        dict set ::leaf_arrival $leaf [expr {$standalone ? 0.0 :
          [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
      }
      lappend segment [list $inst {*}[lbs_scan_point [$inst findITerm SI]] $leaf]
      continue
    }
    if { [llength $segment] > 0 } {
      set first [lindex $segment 0 0]
      set entry [[$first findITerm SI] getNet]
      set driver [lbs_scan_driver $entry]
      if { $driver eq "" } {
        utl::error FLW 974 "scan input of [$first getName] has no driver"
      }
      lassign [lbs_scan_point $driver] start_x start_y

      # The entry counts as a leaf clocked when its data arrives
      set start_arrival [expr {$standalone ? 0.0 :
        [get_property [get_pins "[$first getName]/SI"] arrival_min_rise]}]
      set sequence [lbs_scan_segment $segment [list $start_x $start_y $start_arrival]]
      set measures [lmap total $measures value [concat [lbs_scan_measure $segment $start_x $start_y] \
                                                       [lbs_scan_measure $sequence $start_x $start_y]] {
        expr {$total + $value}
      }]

      # Every flop but the first takes the new predecessor's output net
      set net $entry
      foreach record $sequence {
        set inst [lindex $record 0]
        set si [$inst findITerm SI]
        if { [$si getNet] ne $net } {
          $si disconnect
          $si connect $net
        }
        set net [[$inst findITerm QN] getNet]
        if { $net eq "NULL" } {
          utl::error FLW 975 "scan flop [$inst getName] has an open QN"
        }
        lappend reordered [list flop $inst SI ""]
      }
      set segment {}
    }
    if { $element ne "end" } {
      lappend reordered $element
    }
  }

  set problem [lbs_scan_broken $reordered]
  if { $problem ne "" || [llength $reordered] != [llength $elements] } {
    utl::error FLW 976 "chain $chain is broken after reordering: $problem"
  }
  set chain_elements($chain) $reordered
  lassign $measures changes_before wire_before changes_after wire_after
  lappend rows [list $chain [dict size $leaves] $changes_before $changes_after $wire_before $wire_after]
  set totals [lmap total $totals value [list [llength $reordered] [dict size $leaves] \
                                             $changes_before $changes_after $wire_before $wire_after] {
    expr {$total + $value}
  }]
}

# ----------------------------------------------------------------------------
# Chain definition
# ----------------------------------------------------------------------------

# The file keeps its layout, with each chain's elements in the new order
set generator "flow/common/scan_stitch.tcl, flow/scan/scan_reorder.tcl"
set writer {
import json, os, sys
path, generator = sys.argv[1], sys.argv[2]
data = json.load(open(path))
order = {}
for line in sys.stdin.read().splitlines():
    chain, name = line.split("\t")
    order.setdefault(int(chain), []).append(name)
for index, chain in enumerate(data["chains"]):
    by_name = {element["instance"]: element for element in chain["elements"]}
    names = order.get(index, [])
    if sorted(names) != sorted(by_name) or len(names) != len(chain["elements"]):
        sys.exit(f"new order of {chain['name']} does not hold the same elements")
    chain["elements"] = [by_name[name] for name in names]
data["generator"] = generator
lines = ["{"]
for key, value in data.items():
    if key != "chains":
        lines.append(f"  {json.dumps(key)}: {json.dumps(value)},")
lines.append('  "chains": [')
for index, chain in enumerate(data["chains"]):
    body = ",\n".join("      " + json.dumps(element) for element in chain["elements"])
    text = json.dumps(dict(chain, elements=[])).replace(
        '"elements": []', '"elements": [\n' + body + '\n    ]')
    lines.append("    " + text + ("," if index < len(data["chains"]) - 1 else ""))
lines += ["  ]", "}"]
with open(path + ".tmp", "w", encoding="utf-8") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(path + ".tmp", path)
}
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach element $chain_elements($chain) {
    lappend order "$chain\t[[lindex $element 1] getName]"
  }
}
exec python3 -c $writer $chain_file $generator << [join $order "\n"]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $::env(REPORTS_DIR)/scan_reorder.txt w]
puts $handle [format "%-8s %6s %16s %24s" "" "" "leaf changes" "scan wire (um)"]
puts $handle [format "%-8s %6s %8s %8s %12s %12s" chain leaves before after before after]
foreach row [concat $rows [list [list total {*}[lrange $totals 1 end]]]] {
  lassign $row chain leaves changes_before changes_after wire_before wire_after
  puts $handle [format "%-8s %6d %8d %8d %12.1f %12.1f" [expr {$chain eq "total" ? $chain : "chain$chain"}] \
                  $leaves $changes_before $changes_after \
                  [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}]]
}
close $handle

lassign $totals element_count leaf_count changes_before changes_after wire_before wire_after
utl::info FLW 977 [format "Scan reorder: %d chains of %d elements, leaf changes %d to %d,\
  scan wire %.0f to %.0f um" $chain_count $element_count $changes_before $changes_after \
  [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}]]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

if { $standalone } {
  write_db $::env(LBS_SCAN_OUTPUT)
  if { [info exists ::env(LBS_SCAN_NETLIST)] } {
    write_verilog -remove_cells [find_physical_only_masters] $::env(LBS_SCAN_NETLIST)
  }
} else {
  estimate_parasitics -placement
}
