# ============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
lbs_load $::env(LBS_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL

set block [ord::get_db_block]
set functional_mode $::env(SIGNOFF_MODE)
set reports $::env(LBS_ECO_REPORTS)
file mkdir $reports

# Extracted parasitics
# The platform has one set of extraction rules, so one SPEF serves both
# corners.
proc eco_extract { name } {
  global reports
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $reports/$name.spef
  }
}

# Reading the SDC again keeps case analysis that the next mode leaves
# unset, so the mode ports are freed first
proc eco_constraints { mode } {
  foreach port {test_mode scan_en} {
    catch { unset_case_analysis [get_ports $port] }
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc eco_report { label } {
  global functional_mode
  foreach mode [list $functional_mode shift capture] {
    eco_constraints $mode
    puts [format "ECO %-8s %-8s setup %8.1f ps  hold %8.1f ps" $label $mode \
            [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  eco_constraints $functional_mode
  report_check_types -max_slew -max_capacitance -violators
}

define_process_corner -ext_model_index 0 X
eco_extract before
eco_report before

# Cells and connections before the repair
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set connections [$net getName] [lsort $pins]
}

# Repair
# Margins in ps, as sign-off's slack may differ a little from the flow's
set setup_margin 5
set hold_margin  5

# Slew and capacitance first, then setup in the functional mode, then hold
# in each mode. Capture holds scan_en at 0 and shift at 1, so the scan
# enable network and the scan inputs get their hold repair there.
remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
foreach mode [list $functional_mode capture shift] {
  eco_constraints $mode
  repair_timing -hold -hold_margin $hold_margin \
    -max_buffer_percent $::env(LBS_MAX_BUFFER_PERCENT) -verbose
}
eco_constraints $functional_mode

# Only new and resized cells move in legalization
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] eq
       [list [[$inst getMaster] getName] [$inst getLocation]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    lappend pins $name/[[$iterm getMTerm] getName]
    if { ![dict exists $placed $name] || [dict get $placed $name] ne
         [list [[$inst getMaster] getName] [$inst getLocation]] } {
      set touched 1
    }
  }
  set name [$net getName]
  if { ![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins] } {
    set touched 1
  }
  if { $touched && ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $placed [$inst getName]] } {
    incr added
  }
}
utl::info FLW 980 "$added cells added, $rerouted nets to route again"

global_route -end_incremental

# The routed database keeps every net's guides, and the detailed router
# routes each net that has them: 1.3 million violations in its first pass
# when all were kept (run 12). Only the touched nets keep theirs here, but
# the router then read the other nets' wires as 2.1 million violations and
# stopped on a segmentation fault (run 12), so this stage is not in the
# main flow.
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    $net clearGuides
  }
}

# Detailed route of the touched nets
set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed
                         VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [env_var_exists_and_non_empty $variable] } {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args
if { ![design_is_routed] } {
  utl::error FLW 981 "nets left unrouted after the ECO route"
}

filler_placement $::env(FILL_CELLS)
source $::env(LBS_ROOT)/flow/common/supplies.tcl

eco_extract after
eco_report after

write_db $::env(LBS_ECO_OUTPUT)
