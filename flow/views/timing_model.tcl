# ============================================================================
# timing_model.tcl
# One corner's Liberty view of the routed top
# ============================================================================

# Run with CORNERS set to one corner. With several corners loaded, every
# view gets the slow clock-to-output, which hides hold at the chip.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 950 "timing_model.tcl needs exactly one corner, got '$corner'"
}
set outdir $::env(LBS_VIEW_DIR)

# The tiles time from the Liberty views in the corner's library list
source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
lbs_load [lbs_database final]

set tile_library [get_libs -quiet lbs_tile_$corner]
if { [llength $tile_library] != 1 } {
  utl::error FLW 951 "no library lbs_tile_$corner loaded for the tiles"
}

# Functional constraints
# The top's SDC drives every input port with a buffer, the clock ports
# too, and write_timing_model would count that buffer into every arc. The
# clock ports are therefore left out of set_driving_cell while it is read.
rename set_driving_cell lbs_set_driving_cell
proc set_driving_cell { args } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [lindex $args end] {
    if { [get_full_name $port] ni $clock_ports } {
      lappend kept $port
    }
  }
  lbs_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
lbs_read_sdc
set_propagated_clock [all_clocks]

rename set_driving_cell {}
rename lbs_set_driving_cell set_driving_cell

# Parasitics
read_spef $::env(LBS_ROOT)/build/lbs_top/final.spef

# write_timing_model leaves the SDC's derates out of every arc, so the
# view carries no on-chip variation margin
file mkdir $outdir
write_timing_model -scene $corner -library_name lbs_top_$corner \
  -cell_name lbs_top $outdir/lbs_top_$corner.lib

# ----------------------------------------------------------------------------
# Constraints at the ports
# ----------------------------------------------------------------------------

# The Liberty view carries the block's clock tree, so the chip clocks it at
# the pin. A budget that counts from a register's clock arrival
# (-reference_pin) is written with that arrival at this corner folded in,
# the late arrival for -max and the early one for -min, as the timer counts
# it. What names objects inside the block stays out, and so does the
# forwarded lite_clk_out, for which the view has no arcs.
set block_sdc $outdir/lbs_top_$corner.block.tmp
write_sdc -no_timestamp $block_sdc
set stream [open $block_sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
file delete $block_sdc

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set delay_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
set kept_clocks {}
set kept {}
set left_out {}
foreach line [split $text "\n"] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if { $line eq "" || [string index $line 0] eq "#" || $line eq "current_design lbs_top" } {
    continue
  }
  set command [lindex [split $line " "] 0]
  set inside [regexp {\[get_(pins|cells|nets|lib_cells)} $line]
  if { $command eq "set_driving_cell" && [regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]
       && $port in $clock_ports } {
    utl::error FLW 955 "the clock port $port kept its driving cell"
  }
  switch -- $command {
    create_clock {
      if { $inside || ![regexp {^create_clock -name (\S+) } $line -> clock] } {
        dict incr left_out $command
        continue
      }
      lappend kept_clocks $clock
      lappend kept $line
    }
    set_clock_uncertainty -
    set_propagated_clock {
      if { ![regexp {(?:\[get_clocks \{([^\}]+)\}\]| ([^ \[\]\{\}]+))$} $line -> listed plain] } {
        utl::error FLW 952 "unparsed SDC line '$line'"
      }
      set clock [expr { $listed ne "" ? $listed : $plain }]
      if { $clock in $kept_clocks } {
        lappend kept $line
      } else {
        dict incr left_out $command
      }
    }
    set_input_delay -
    set_output_delay {
      if { ![regexp $delay_pattern $line -> direction value clock side reference port] } {
        utl::error FLW 953 "unparsed SDC line '$line'"
      }
      if { $clock ni $kept_clocks } {
        dict incr left_out "$command on $clock"
        continue
      }
      if { $reference ne "" } {
        set arrival [get_property [get_pins $reference] arrival_${side}_rise]
        set value [expr { $direction eq "input" ? $value + $arrival : $value - $arrival }]
      }
      lappend kept [format "set_%s_delay %.1f -clock %s -%s -add_delay \[get_ports {%s}\]" \
                      $direction $value $clock $side $port]
    }
    set_driving_cell -
    set_load -
    set_input_transition -
    set_case_analysis -
    set_max_delay -
    set_min_delay -
    set_false_path -
    set_multicycle_path {
      if { $inside } {
        dict incr left_out $command
      } else {
        lappend kept $line
      }
    }
    create_generated_clock -
    set_timing_derate {
      dict incr left_out $command
    }
    default {
      utl::error FLW 954 "no rule for the SDC command in '$line'"
    }
  }
}

set ports_sdc [open $outdir/lbs_top_${corner}_ports.sdc w]
puts $ports_sdc "# Written by flow/views/timing_model.tcl with lbs_top_$corner.lib, functional mode"
dict for {command count} $left_out {
  puts $ports_sdc "# Left out: $count $command"
}
puts $ports_sdc [join $kept "\n"]
close $ports_sdc
puts "timing_model: lbs_top_${corner}_ports.sdc, [llength $kept] commands, left out: $left_out"
