# ============================================================================
# scan_stitch.tcl
# Scan chains stitched in placement order
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
lbs_load $::env(LBS_DATABASE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)

set output_database $::env(LBS_SCAN_OUTPUT)
set chain_file      $::env(LBS_SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set lockup_master_name DLLx1_ASAP7_75t_L
set buffer_master_name BUFx2_ASAP7_75t_L
set shift_clock        core_clk
set scan_enable_name   scan_en
set test_mode_name     test_mode

# Width of the snake columns that cut a group of flops into chain pieces.
# The nearest-neighbour pass inside each piece then sets the order, so the
# width only shapes the pieces.
set column_width [expr {round(4.0 * $dbu)}]

switch $level {
  lbs_tile {
    set chain_count 12
  }
  lbs_top {
    set chain_count        48
    set block_master_name  lbs_tile
    set block_chain_count  12
    set block_chain_file [expr {[info exists ::env(LBS_SCAN_BLOCK_CHAINS)] ?
                                $::env(LBS_SCAN_BLOCK_CHAINS) :
                                "$::env(LBS_ROOT)/build/lbs_tile/scan_chains.json"}]
  }
  default {
    utl::error FLW 980 "no scan settings for $level"
  }
}

set lockup_master [$db findMaster $lockup_master_name]
set buffer_master [$db findMaster $buffer_master_name]
if { $lockup_master eq "NULL" || $buffer_master eq "NULL" } {
  utl::error FLW 981 "$lockup_master_name or $buffer_master_name not in the libraries"
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc lbs_is_buffer { master_name } {
  return [regexp {^(BUF|HB)} $master_name]
}

proc lbs_is_inverter { master_name } {
  return [regexp {^(INV|CKINV)} $master_name]
}

# The output iterm or input bterm that drives a net
proc lbs_driver { net } {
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

# Port or cell output at the root of a clock net, through buffers,
# inverters and clock gates
proc lbs_clock_root { net } {
  global clock_roots
  if { ![info exists clock_roots($net)] } {
    set clock_roots($net) [lbs_trace_clock $net]
  }
  return $clock_roots($net)
}

proc lbs_trace_clock { net } {
  while { 1 } {
    set driver [lbs_driver $net]
    if { $driver eq "" } {
      return "open [$net getName]"
    }
    if { [string match *dbBTerm* $driver] } {
      return [$driver getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [lbs_is_buffer $master] || [lbs_is_inverter $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
}

# Port that drives a net through buffers and inverters, with the inversions
proc lbs_source_port { net } {
  set inversions 0
  while { 1 } {
    set driver [lbs_driver $net]
    if { $driver eq "" } {
      return [list "" 0]
    }
    if { [string match *dbBTerm* $driver] } {
      return [list [$driver getName] $inversions]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [lbs_is_inverter $master] } {
      incr inversions
    } elseif { ![lbs_is_buffer $master] } {
      return [list "" 0]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Output port that a net reaches through buffers and inverters
proc lbs_sink_port { net } {
  set inversions 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        return [list [$bterm getName] $inversions]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [$iterm isInputSignal] && ([lbs_is_buffer $master] || [lbs_is_inverter $master]) } {
        set next $iterm
        break
      }
    }
    if { $next eq "" } {
      return [list "" 0]
    }
    if { [lbs_is_inverter [[[$next getInst] getMaster] getName]] } {
      incr inversions
    }
    set net [[[$next getInst] findITerm Y] getNet]
    if { $net eq "NULL" } {
      return [list "" 0]
    }
  }
}

proc lbs_center { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lbs_terminal_center { terminal } {
  if { [string match *dbBTerm* $terminal] } {
    return [lbs_center [$terminal getBBox]]
  }
  return [lbs_center [[$terminal getInst] getBBox]]
}

proc lbs_output_net { inst pin } {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [lbs_unique_name "[$inst getName]_[string tolower $pin]"]]
    $iterm connect $net
  }
  return $net
}

proc lbs_unique_name { name } {
  global block
  if { [$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL" } {
    utl::error FLW 982 "scan cell or net name $name is already taken"
  }
  return $name
}

# New cell beside a point, legalized later
proc lbs_add_cell { master name x y } {
  global block
  set inst [odb::dbInst_create $block $master [lbs_unique_name $name]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc lbs_reconnect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Ordering helpers
# ----------------------------------------------------------------------------

# Each flop record is {inst x y clock}

# Boustrophedon over columns from west to east, the first one north to south
proc lbs_snake { flops } {
  global column_width
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 == 0 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Flops of several clocks in one sequence, each clock's flops together and
# the smaller clock groups first
proc lbs_group_order { flops } {
  set by_clock [dict create]
  foreach flop $flops {
    dict lappend by_clock [lindex $flop 3] $flop
  }
  set clocks {}
  dict for {clock members} $by_clock {
    lappend clocks [list [llength $members] $clock]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $clocks]] {
    lappend ordered {*}[lbs_snake [dict get $by_clock [lindex $entry 1]]]
  }
  return $ordered
}

proc lbs_nearest_path { flops x y } {
  set path {}
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set chosen [lindex $flops $best]
    lappend path $chosen
    set x [lindex $chosen 1]
    set y [lindex $chosen 2]
    set flops [lreplace $flops[set flops {}] $best $best]
  }
  return $path
}

# Order of one chain piece, ending at the flop nearest to the chain's exit.
# The path is built backward from the exit, one clock group at a time, so
# the clock changes only where the piece's groups meet.
proc lbs_piece_order { piece exit_x exit_y } {
  set clocks {}
  foreach flop $piece {
    if { [lindex $flop 3] ni $clocks } {
      lappend clocks [lindex $flop 3]
    }
  }
  set backward {}
  set x $exit_x
  set y $exit_y
  foreach clock [lreverse $clocks] {
    set members {}
    foreach flop $piece {
      if { [lindex $flop 3] eq $clock } {
        lappend members $flop
      }
    }
    set path [lbs_nearest_path $members $x $y]
    lappend backward {*}$path
    set x [lindex $path end 1]
    set y [lindex $path end 2]
  }
  return [lreverse $backward]
}

proc lbs_split_lengths { total count } {
  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    lappend lengths [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
  }
  return $lengths
}

proc lbs_json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

foreach name [list $scan_enable_name $test_mode_name $shift_clock] {
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 983 "port $name not found"
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach side {scan_in scan_out} {
    set bterm [$block findBTerm "${side}\[$chain\]"]
    if { $bterm eq "NULL" } {
      utl::error FLW 984 "chain port ${side}\[$chain\] not found"
    }
    set chain_port($side,$chain) $bterm
  }
}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> side index] && $index >= $chain_count } {
    utl::error FLW 985 "[$bterm getName] is beyond the $chain_count chains of $level"
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SE] getNet] eq "NULL" } {
    utl::error FLW 986 "scan flop [$inst getName] has an open SE"
  }
  lassign [lbs_center [$inst getBBox]] x y
  lappend flops [list $inst $x $y [lbs_clock_root [[$inst findITerm CLK] getNet]]]
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 987 "$flop_count scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Chain pieces
# ----------------------------------------------------------------------------

# Each chain gets its flops in shift order, ending next to the pin where
# the chain leaves. A top chain also gets its tile, the net that enters it
# and the parity of the paths to its ports.
if { $level eq "lbs_tile" } {

  # The RTL ties scan_out low until the chains exist
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [$chain_port(scan_out,$chain) getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match TIE* [[$inst getMaster] getName]] } {
        odb::dbInst_destroy $inst
      } elseif { [$iterm isOutputSignal] } {
        utl::error FLW 988 "scan_out\[$chain\] is driven by [$inst getName]"
      }
    }
  }

  set lengths [lbs_split_lengths $flop_count $chain_count]
  set sequence [lbs_group_order $flops]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $lengths $chain]
    set piece [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
    lassign [lbs_center [$chain_port(scan_out,$chain) getBBox]] exit_x exit_y
    set chain_flops($chain) [lbs_piece_order $piece $exit_x $exit_y]
  }

} else {

  # Tile chains, as the tile's own stitch wrote them
  if { ![file exists $block_chain_file] } {
    utl::error FLW 989 "tile chain definition $block_chain_file not found"
  }
  set reader {
import json, sys
data = json.load(open(sys.argv[1]))
for chain in data["chains"]:
    print(chain["name"], chain["scan_in"], chain["scan_out"], chain["length"], chain["inversion"])
  }
  foreach line [split [string trim [exec python3 -c $reader $block_chain_file]] "\n"] {
    lassign $line name scan_in scan_out length inversion
    set block_chain($scan_in) [list $name $scan_out $length $inversion]
  }

  # Tiles by the ports that reach their scan pins, west to east
  set tiles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $block_master_name } {
      lappend tiles [list $inst [[$inst getBBox] xMin]]
    }
  }
  if { [llength $tiles] * $block_chain_count != $chain_count } {
    utl::error FLW 990 "[llength $tiles] tiles of $block_chain_count chains do not make $chain_count chains"
  }
  set tiles [lsort -integer -index 1 $tiles]

  set chain_order {}
  foreach entry $tiles {
    set tile [lindex $entry 0]
    for {set index 0} {$index < $block_chain_count} {incr index} {
      set pin_in  [$tile findITerm "scan_in\[$index\]"]
      set pin_out [$tile findITerm "scan_out\[$index\]"]
      if { $pin_in eq "NULL" || $pin_out eq "NULL" || [$pin_in getNet] eq "NULL" || [$pin_out getNet] eq "NULL" } {
        utl::error FLW 991 "[$tile getName] scan pin $index is missing or open"
      }
      if { ![info exists block_chain(scan_in\[$index\])] } {
        utl::error FLW 992 "tile chain definition has no chain at scan_in\[$index\]"
      }
      lassign [lbs_source_port [$pin_in getNet]] port_in inversions_in
      lassign [lbs_sink_port [$pin_out getNet]] port_out inversions_out
      if { ![regexp {^scan_in\[([0-9]+)\]$} $port_in -> chain] ||
           $port_out ne "scan_out\[$chain\]" || [info exists chain_block($chain)] } {
        utl::error FLW 993 "[$tile getName] scan pins $index reach '$port_in' and '$port_out'"
      }
      set chain_block($chain) [list $tile $index]
      set chain_entry($chain) [$pin_in getNet]
      set chain_parity($chain) [expr {($inversions_in + $inversions_out) % 2}]
      lappend chain_order $chain
    }
  }

  # The extra top flops go to the chains with the shortest tile chains, so
  # the totals differ by one flop at most
  set ranked {}
  foreach chain $chain_order {
    lassign $chain_block($chain) tile index
    lappend ranked [list $chain [lindex $block_chain(scan_in\[$index\]) 2]]
  }
  set ranked [lsort -integer -index 1 [lsort -integer -index 0 $ranked]]
  set extra [expr {$flop_count % $chain_count}]
  set rank 0
  foreach entry $ranked {
    set segment_length([lindex $entry 0]) [expr {$flop_count / $chain_count + ($rank < $extra ? 1 : 0)}]
    incr rank
  }

  # Each tile's chains take the top flops next in line from the west
  set by_x [lsort -integer -index 1 $flops]
  set start 0
  foreach entry $tiles {
    set tile [lindex $entry 0]
    set chains {}
    set group_size 0
    foreach chain $chain_order {
      if { [lindex $chain_block($chain) 0] eq $tile } {
        lappend chains $chain
        incr group_size $segment_length($chain)
      }
    }
    set sequence [lbs_group_order [lrange $by_x $start [expr {$start + $group_size - 1}]]]
    incr start $group_size
    set offset 0
    foreach chain $chains {
      set piece [lrange $sequence $offset [expr {$offset + $segment_length($chain) - 1}]]
      incr offset $segment_length($chain)
      set index [lindex $chain_block($chain) 1]
      lassign [lbs_center [[$tile findITerm "scan_in\[$index\]"] getBBox]] exit_x exit_y
      set chain_flops($chain) [lbs_piece_order $piece $exit_x $exit_y]
    }
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Each element is {kind inst pin clock}, in shift order
set lockup_count 0
set new_cells {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements {}
  set lockups 0

  # Entry
  if { $level eq "lbs_tile" } {
    lassign [lbs_center [$chain_port(scan_in,$chain) getBBox]] x y
    set core [$block getCoreArea]
    set buffer [lbs_add_cell $buffer_master "scan_in_buffer_$chain" [$core xMin] $y]
    lappend new_cells $buffer
    [$buffer findITerm A] connect [$chain_port(scan_in,$chain) getNet]
    set net [odb::dbNet_create $block [lbs_unique_name "scan_in_buffer_${chain}_y"]]
    [$buffer findITerm Y] connect $net
    set chain_parity($chain) 0
  } else {
    set net $chain_entry($chain)
    lassign $chain_block($chain) tile index
    [$tile findITerm "scan_in\[$index\]"] disconnect
  }
  set chain_driver($chain) [lbs_driver $net]
  set points [list [lbs_terminal_center $chain_driver($chain)]]

  # Flops, with a lockup latch wherever the clock branch changes
  set previous ""
  foreach flop $chain_flops($chain) {
    lassign $flop inst x y clock
    if { $previous ne "" && $clock ne [lindex $previous 3] } {
      set launch [lindex $previous 0]
      set latch [lbs_add_cell $lockup_master "scan_lockup_${chain}_$lockups" \
                   [[$launch getBBox] xMax] [[$launch getBBox] yMin]]
      lappend new_cells $latch
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [lbs_output_net $latch Q]
      lappend elements [list lockup $latch D [lindex $previous 3]]
      incr lockups
    }
    lbs_reconnect [$inst findITerm SI] $net
    set net [lbs_output_net $inst QN]
    lappend elements [list flop $inst SI $clock]
    lappend points [list $x $y]
    set previous $flop
  }

  # Exit, into the tile through a lockup latch, or out through a buffer.
  # Either cell goes beside the last flop, so that flop's functional net
  # stays short and the new cell drives the long wire.
  set launch [lindex $previous 0]
  set x [[$launch getBBox] xMax]
  set y [[$launch getBBox] yMin]
  if { $level eq "lbs_tile" } {
    set buffer [lbs_add_cell $buffer_master "scan_out_buffer_$chain" $x $y]
    lappend new_cells $buffer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [$chain_port(scan_out,$chain) getNet]
    set chain_exit($chain) $buffer
    lappend points [list $x $y] [lbs_center [$chain_port(scan_out,$chain) getBBox]]
  } else {
    set latch [lbs_add_cell $lockup_master "scan_lockup_${chain}_$lockups" $x $y]
    lappend new_cells $latch
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$tile findITerm "scan_in\[$index\]"] connect [lbs_output_net $latch Q]
    lappend elements [list lockup $latch D [lindex $previous 3]]
    incr lockups
    lappend elements [list block $tile "scan_in\[$index\]" $tile]
    lappend points [lbs_center [[$tile findITerm "scan_in\[$index\]"] getBBox]]
  }

  # Manhattan length of the scan path, from the entry net to the exit
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr wire [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set chain_wire($chain) $wire
  set chain_elements($chain) $elements
  set chain_lockups($chain) $lockups
  incr lockup_count $lockups
}

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

# Every scan flop sits on one chain, and each scan input is driven by the
# element before it
set on_chain [dict create]
set chains_built 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set driver $chain_driver($chain)
  foreach element $chain_elements($chain) {
    lassign $element kind inst pin
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" || [lbs_driver $net] ne $driver } {
      utl::error FLW 994 "chain $chain is broken before [$inst getName]/$pin"
    }
    if { $kind eq "flop" } {
      if { [dict exists $on_chain $inst] } {
        utl::error FLW 995 "scan flop [$inst getName] is on two chains"
      }
      dict set on_chain $inst $chain
      set driver [$inst findITerm QN]
    } elseif { $kind eq "lockup" } {
      set driver [$inst findITerm Q]
    }
  }
  if { $level eq "lbs_tile" } {
    set buffer $chain_exit($chain)
    if { [lbs_driver [[$buffer findITerm A] getNet]] ne $driver ||
         [lbs_driver [$chain_port(scan_out,$chain) getNet]] ne [$buffer findITerm Y] } {
      utl::error FLW 994 "chain $chain does not reach scan_out\[$chain\]"
    }
  }
  incr chains_built
}
foreach flop $flops {
  if { ![dict exists $on_chain [lindex $flop 0]] } {
    utl::error FLW 996 "scan flop [[lindex $flop 0] getName] is not stitched"
  }
}
if { $chains_built != $chain_count } {
  utl::error FLW 997 "$chains_built chains built, $chain_count required"
}

# ----------------------------------------------------------------------------
# Chain definition
# ----------------------------------------------------------------------------

# One JSON object. Chains list their elements in shift order from scan_in
# to scan_out, with the input pin that each element takes the chain on.
# A flop (SDFH, output QN) inverts, a lockup latch (DLL, output Q)
# does not, and a block element stands for one chain of a hardened block
# given in that block's own definition. A chain's length counts its flops,
# and its inversion is the parity from scan_in to scan_out. Clocks are
# named by the port or cell pin at the root of their branch.
set lengths {}
set text "\{\n"
append text "  \"generator\": \"flow/common/scan_stitch.tcl\",\n"
append text "  \"format\": \"scan chain definition 1\",\n"
append text "  \"design\": [lbs_json_string $level],\n"
append text "  \"shift\": \{\"clock\": [lbs_json_string $shift_clock],\
  \"scan_enable\": [lbs_json_string $scan_enable_name], \"scan_enable_value\": 1,\
  \"constants\": \{[lbs_json_string $test_mode_name]: 1\}\},\n"
append text "  \"chain_count\": $chain_count,\n"
append text "  \"chains\": \[\n"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length 0
  set inversion $chain_parity($chain)
  set records {}
  foreach element $chain_elements($chain) {
    lassign $element kind inst pin clock
    set record "\{\"kind\": \"$kind\", \"instance\": [lbs_json_string [$inst getName]],\
      \"cell\": [lbs_json_string [[$inst getMaster] getName]], \"pin\": [lbs_json_string $pin]"
    if { $kind eq "block" } {
      lassign $block_chain($pin) name scan_out block_length block_inversion
      append record ", \"out_pin\": [lbs_json_string $scan_out], \"chain\": [lbs_json_string $name],\
        \"length\": $block_length, \"inversion\": $block_inversion\}"
      incr length $block_length
      set inversion [expr {$inversion ^ $block_inversion}]
    } else {
      append record ", \"clock\": [lbs_json_string $clock]\}"
      if { $kind eq "flop" } {
        incr length
        set inversion [expr {$inversion ^ 1}]
      }
    }
    lappend records "      $record"
  }
  set chain_length($chain) $length
  lappend lengths $length
  append text "    \{\"name\": \"chain$chain\", \"scan_in\": \"scan_in\[$chain\]\",\
    \"scan_out\": \"scan_out\[$chain\]\", \"length\": $length, \"inversion\": $inversion,\
    \"lockups\": $chain_lockups($chain), \"elements\": \[\n"
  append text [join $records ",\n"]
  append text "\n    \]\}[expr {$chain < $chain_count - 1 ? "," : ""}]\n"
}
append text "  \]\n\}\n"

set handle [open $chain_file w]
puts -nonewline $handle $text
close $handle

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc lbs_um { value } {
  global dbu
  return [expr {$value / double($dbu)}]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set report [open $::env(REPORTS_DIR)/scan_stitch.txt w]
puts $report "design        $level"
puts $report "chains        $chain_count"
puts $report "scan flops    $flop_count"
puts $report "length        $shortest to $longest"
puts $report [format "spread        %.2f%%" [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts $report "lockups       $lockup_count"
puts $report ""
puts $report [format "%-8s %-14s %-6s %-6s %-8s %-10s" chain scan_in flops length lockups "wire (um)"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $report [format "%-8s %-14s %-6d %-6d %-8d %-10.1f" chain$chain "scan_in\[$chain\]" \
                  [llength $chain_flops($chain)] $chain_length($chain) $chain_lockups($chain) \
                  [lbs_um $chain_wire($chain)]]
}
close $report

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db $output_database
if { [info exists ::env(LBS_SCAN_NETLIST)] } {
  write_verilog -remove_cells [find_physical_only_masters] $::env(LBS_SCAN_NETLIST)
}
utl::info FLW 998 "Scan stitch: $chain_count chains of $shortest to $longest flops,\
  $lockup_count lockup latches, [llength $new_cells] cells added."
