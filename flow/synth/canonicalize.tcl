# ============================================================================
# canonicalize.tcl
# Instance paths of wrapper modules, for later stages
# ============================================================================

# Instance paths by module
# Flattening a copy leaves one $scopeinfo cell per former instance, which
# still names its module. Later stages find wrappers through these paths.
# The copy is taken before any module is marked to keep its hierarchy.
set modules [lsort -unique [concat $::env(LBS_HIERARCHY_MODULES) lbs_clock_gate lbs_clock_mux]]
set output [open $::env(RESULTS_DIR)/instances.tcl w]

design -push-copy
hierarchy -top $::env(DESIGN_NAME)
flatten

foreach module $modules {
  set paths {}
  set selection [tee -q -s result.string \
    select -list a:module=$module a:module=$module\$* %u t:\$scopeinfo %i]
  foreach entry [split [string trim $selection] "\n"] {
    if { $entry ne "" } {
      lappend paths [string map {\\ ""} [lindex [split $entry /] end]]
    }
  }
  puts $output [list set lbs_instances($module) [lsort $paths]]
}

design -pop
close $output

# Own hierarchy for wrappers
# Synchronizers and the TAP keep their module boundary, so every cell inside
# carries the instance path and nothing is merged across it.
foreach module $::env(LBS_HIERARCHY_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}

# Hardened blocks
# OpenROAD's netlist reader takes no parameters on a cell instance. The top
# instantiates the tile without an override, so its default is dropped.
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  setparam -unset QUEUE_DEPTH t:$module
}
