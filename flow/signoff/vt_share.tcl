# ============================================================================
# vt_share.tcl
# SLVT share of the standard cells of one level
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl

set level $::env(DESIGN_NAME)
set limit 25.0

set database [lbs_database final]
if { ![file exists $database] } {
  puts "FAIL vt_share $level: database $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count by flavor
# ----------------------------------------------------------------------------

# Every standard cell with logic counts, ties included. Taps, fill and decap
# carry no logic, and macros and hardened tiles are counted at their own
# level. The flavor is the suffix of the master name.
set rule "standard cells without taps, fill, decap and macros"
foreach flavor {SL L R} {
  set count($flavor) 0
}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [string match BLOCK* $type] || $type in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  if { ![string match CORE* $type] } {
    puts "FAIL vt_share $level: [$inst getName] has master type $type"
    exit 1
  }
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor] } {
    puts "FAIL vt_share $level: no threshold flavor in master [$master getName]"
    exit 1
  }
  incr count($flavor)
  incr total
}
if { $total == 0 } {
  puts "FAIL vt_share $level: no standard cells in $database"
  exit 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "vt_share %s: %d cells counted (%s), SLVT %d, LVT %d, RVT %d (%s)" \
        $level $total $rule $count(SL) $count(L) $count(R) $database]
set share [expr {100.0 * $count(SL) / $total}]
set figure [format "SLVT %.1f%% of cells (limit %.1f%%)" $share $limit]
if { $share > $limit } {
  puts "FAIL vt_share $level: $figure"
  exit 1
}
puts "PASS vt_share $level: $figure"
