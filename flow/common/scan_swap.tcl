# ============================================================================
# scan_swap.tcl
# Plain flops swapped to their scan twins
# ============================================================================

# scan_replace fails on ASAP7, so each DFFHQNx<n> becomes SDFHx<n> of the
# same Vt by hand. SE goes to the scan_en port and SI to the flop's own D
# net until the chains are stitched, so no path or tie cell is added.

source $::env(RESULTS_DIR)/instances.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# Excluded flops
set excluded_prefixes {}
foreach module $::env(LBS_SCAN_EXCLUDE_MODULES) {
  foreach path $lbs_instances($module) {
    lappend excluded_prefixes "$path."
  }
}
set excluded_patterns [expr {[info exists ::env(LBS_SCAN_EXCLUDE_PATTERNS)] ?
                             $::env(LBS_SCAN_EXCLUDE_PATTERNS) : {}}]

proc lbs_scan_excluded { name prefixes patterns } {
  # Kept modules add '/' to the path, flattened ones '.'
  set path [string map {/ .} $name]
  foreach prefix $prefixes {
    if { [string first $prefix $path] == 0 } {
      return 1
    }
  }
  foreach pattern $patterns {
    if { [string match $pattern $path] } {
      return 1
    }
  }
  return 0
}

# Scan enable
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port eq "NULL" } {
  utl::error FLW 901 "scan_en port not found"
}
set scan_enable [$scan_enable_port getNet]

# Swap
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [lbs_scan_excluded $name $excluded_prefixes $excluded_patterns] } {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if { $scan_master eq "NULL" } {
    utl::error FLW 902 "no scan twin for $master_name"
  }
  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out   [[$inst findITerm QN] getNet]

  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  [$scan_inst findITerm D]   connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN]  connect $out
  [$scan_inst findITerm SE]  connect $scan_enable
  [$scan_inst findITerm SI]  connect $data
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Report
set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept    [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
utl::info FLW 903 "Scan swap: $swapped flops swapped, [llength $kept] kept plain."
