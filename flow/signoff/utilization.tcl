# ============================================================================
# utilization.tcl
# Cells, taps and macros over the core area
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl

set level $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

# The tile outline is sized for 52% after the clock tree. No tolerance is
# given for it, so the window is three points either side. The top's figure
# is set by the tiles and has no target.
set targets {
  lbs_tile {52.0 3.0}
}
if { ![dict exists $targets $level] } {
  puts "FAIL utilization $level: no target for this level"
  exit 1
}
lassign [dict get $targets $level] target tolerance
set low  [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set database [lbs_database final]
if { ![file exists $database] } {
  puts "FAIL utilization $level: database $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Fill and decap (CORE SPACER) are left out, so the figure does not depend
# on whether filler is inserted yet
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    BLOCK*       { set macro_area [expr {$macro_area + $area}] }
    CORE_SPACER  { }
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    CORE*        { set cell_area [expr {$cell_area + $area}] }
    default {
      puts "FAIL utilization $level: [$inst getName] has master type [$master getType]"
      exit 1
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if { $core_area <= 0 } {
  puts "FAIL utilization $level: empty core area in $database"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "utilization %s: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2 (%s)" \
        $level $cell_area $tap_area $macro_area $core_area $database]
set figure [format "%.1f%% (window %.1f%% to %.1f%%)" $utilization $low $high]
if { $utilization < $low || $utilization > $high } {
  puts "FAIL utilization $level: $figure"
  exit 1
}
puts "PASS utilization $level: $figure"
