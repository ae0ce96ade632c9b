# ============================================================================
# eco_common.tcl
# Extraction, slew list and reports shared by the repairs on a routed database
# ============================================================================

# The platform has one set of extraction rules, so one SPEF serves both
# corners
proc eco_extract { name } {
  global reports
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $reports/$name.spef
  }
}

# Pins over the slew limit, from the checker's own report
proc eco_slew_pins { file } {
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if { [string match "*VIOLATED*" $line] } {
      if { [llength $line] != 5 || [lindex $line 4] ne "(VIOLATED)" } {
        utl::error FLW 982 "Unread line in $file: $line"
      }
      lappend pins [lindex $line 0]
    }
  }
  close $stream
  return [lsort -unique $pins]
}

proc eco_report { label } {
  global functional_mode modes reports
  lbs_report_modes $label $modes
  lbs_read_mode $functional_mode
  set pins [eco_slew_pins $reports/${label}_slew.rpt]
  utl::info FLW 983 "$label: [llength $pins] pins over the slew limit"
  report_check_types -max_slew -max_capacitance -violators
}

# Placement and master of every instance, to find what a repair changed
proc eco_snapshot { } {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $placed
}

# Legalize with only new and resized cells free to move
proc eco_legalize { placed } {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] && [dict get $placed $name] eq
         [list [[$inst getMaster] getName] [$inst getLocation]] } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
      }
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set added 0
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $placed $name] } {
      incr added
    } elseif { [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      incr changed
    }
  }
  utl::info FLW 980 "$added cells added, $changed resized or moved"
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Each signal net's pins as routed, so that the nets a repair changed can be
# found afterwards. The L, R and SL libraries draw every cell's pins alike,
# so a swap of threshold voltage keeps a net's wires and does not count.
proc eco_net_signature { net } {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] "" footprint
    lappend items [list [$inst getName]/[[$iterm getMTerm] getName] $footprint \
                     [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend items [$bterm getName]
  }
  return [lsort $items]
}

proc eco_signal_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_write_signatures { file } {
  set stream [open $file w]
  foreach net [eco_signal_nets] {
    puts $stream [list [$net getName] [eco_net_signature $net]]
  }
  close $stream
}

# A net made again under its own name, with its pins, type and rule, so
# that the incremental global route takes it as new. The lockup latches and
# the nets that the flow keeps are dont_touch, and odb refuses to take their
# pins off (ODB-0370) until they are freed.
proc eco_recreate_net { net } {
  set name [$net getName]
  set twin [odb::dbNet_create [ord::get_db_block] "${name}_eco_twin"]
  $twin setSigType [$net getSigType]
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    $twin setNonDefaultRule $rule
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $twin
    $inst setDoNotTouch $kept
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $twin
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  $twin rename $name
  $twin setDoNotTouch $kept
}

# New guides for the changed nets only
# The router follows only the nets that had guides when it started, and
# routes a net made while it runs as new. A changed net that kept its guides
# was routed on them even where its pins had moved (run 24), so each changed
# net loses its wires and guides first and is made again while the
# incremental route runs. Every pin of a changed net must then lie within one
# gcell of its new guides. Returns the names of the changed nets and of the
# cells that are new, moved or resized on them.
proc eco_route_changed_globally { signature_file } {
  set block [ord::get_db_block]
  set routed [dict create]
  set stream [open $signature_file]
  while { [gets $stream line] >= 0 } {
    dict set routed [lindex $line 0] [lindex $line 1]
  }
  close $stream

  # A net whose cells were only resized keeps its pins where they were, and
  # keeps its own guides, so that its new route follows the old one. Run 33
  # routed net8061 (35 loads) again from new guides after its driver was
  # upsized, and its wire to one load grew from about 20 ps to 130 ps.
  set changed {}
  set resized {}
  set cells [dict create]
  foreach net [eco_signal_nets] {
    set name [$net getName]
    set signature [eco_net_signature $net]
    if { [dict exists $routed $name] && [dict get $routed $name] eq $signature } {
      continue
    }
    set old {}
    if { [dict exists $routed $name] } {
      set old [dict get $routed $name]
    }
    foreach item $signature {
      if { [llength $item] > 1 && $item ni $old } {
        dict set cells [regsub {/[^/]+$} [lindex $item 0] ""] 1
      }
    }
    set same_pins 0
    if { [dict exists $routed $name] && [llength [dict get $routed $name]] == [llength $signature]
         && [llength [$net getGuides]] > 0 } {
      set same_pins 1
      foreach old [dict get $routed $name] new $signature {
        if { [lindex $old 0] ne [lindex $new 0] || [lrange $old 2 end] ne [lrange $new 2 end] } {
          set same_pins 0
          break
        }
      }
    }
    if { $same_pins } {
      lappend resized $net
    } else {
      lappend changed $net
    }
  }
  set names {}
  foreach net [concat $changed $resized] {
    lappend names [$net getName]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach net $changed {
    $net clearGuides
  }
  global_route -start_incremental
  foreach net $changed {
    eco_recreate_net $net
  }
  global_route -end_incremental
  utl::info FLW 939 "[llength $names] of [llength [eco_signal_nets]] signal nets changed, [llength $changed] of them routed again globally, [llength $resized] with resized cells only on their own guides"

  set gcells [[$block getGCellGrid] getGridX]
  set margin [expr {[lindex $gcells 1] - [lindex $gcells 0]}]
  set outside {}
  foreach name $names {
    set net [$block findNet $name]
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength $boxes] == 0 } {
      lappend outside $name
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { [$pin xMin] <= $x1 && [$pin xMax] >= $x0 && [$pin yMin] <= $y1 && [$pin yMax] >= $y0 } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        lappend outside $name
        break
      }
    }
  }
  if { [llength $outside] > 0 } {
    utl::error FLW 937 "[llength $outside] changed nets have no guides or a pin more than one gcell from them, such as [lrange $outside 0 4]"
  }
  return [list $names [dict keys $cells]]
}

# Inputs of the held route (held_route.py): the repaired database as DEF,
# every net's guides and the lists of changed nets and cells. The DEF
# writer gives a soft blockage its PARTIAL too, which the DEF reader refuses
# (DEFPARS-6543), and the blockages only steer placement, so they are
# written as partial ones.
proc eco_write_held { names cells directory } {
  file mkdir $directory
  set stream [open $directory/changed.txt w]
  puts $stream [join $names "\n"]
  close $stream
  set stream [open $directory/changed_cells.txt w]
  puts $stream [join $cells "\n"]
  close $stream
  write_guides $directory/guides.txt
  write_def $directory/repaired.raw.def
  set input [open $directory/repaired.raw.def]
  set output [open $directory/repaired.def w]
  while { [gets $input line] >= 0 } {
    puts $output [string map {"- PLACEMENT + SOFT + PARTIAL " "- PLACEMENT + PARTIAL "} $line]
  }
  close $input
  close $output
  file delete $directory/repaired.raw.def
}
