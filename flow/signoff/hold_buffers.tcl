# ============================================================================
# hold_buffers.tcl
# Hold and removal repair cell area against the cell area
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl

set level $::env(DESIGN_NAME)
set limit 10.0

set database [lbs_database final]
if { ![file exists $database] } {
  puts "FAIL hold_buffers $level: database $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Every cell that hold or removal repair inserts, by the name its step
# gives: repair_timing -hold (hold<N>), the delay cell at each endpoint that
# it leaves below zero (hold_delay<N>, flow/common/mode_repair.tcl) and the
# delay cells ahead of asynchronous pins for removal (lbs_eco_removal_delay<N>,
# flow/eco/top_eco.tcl). The cell area leaves out taps, fill, decap and
# macros.
set hold_kinds {
  repair_timing  {^hold[0-9]+$}
  hold_delay     {^hold_delay[0-9]*$}
  removal_delay  {^lbs_eco_removal_delay[0-9]*$}
}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach {kind pattern} $hold_kinds {
  set kind_count($kind) 0
  set kind_area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [string match BLOCK* $type] || $type in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  foreach {kind pattern} $hold_kinds {
    if { [regexp $pattern [$inst getName]] } {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      incr kind_count($kind)
      set kind_area($kind) [expr {$kind_area($kind) + $area}]
      incr masters([$master getName])
      break
    }
  }
}
if { $cell_area <= 0 } {
  puts "FAIL hold_buffers $level: no standard cells in $database"
  exit 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set used {}
foreach name [lsort [array names masters]] {
  lappend used "$name $masters($name)"
}
puts [format "hold_buffers %s: %d cells, %.1f um2 of %.1f um2 cell area (%s)" \
        $level $hold_count $hold_area $cell_area $database]
foreach {kind pattern} $hold_kinds {
  puts [format "hold_buffers %s: %-14s %6d cells %10.1f um2" \
          $level $kind $kind_count($kind) $kind_area($kind)]
}
if { $hold_count > 0 } {
  puts "hold_buffers $level: masters [join $used {, }]"
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%.2f%% of cell area (limit %.1f%%)" $share $limit]
if { $share >= $limit } {
  puts "FAIL hold_buffers $level: $figure"
  exit 1
}
puts "PASS hold_buffers $level: $figure"
