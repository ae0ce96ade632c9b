# ============================================================================
# clock_picture.tcl
# Picture of the top's clock trunk and leaf trees
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
lbs_load $::env(LBS_DATABASE)

proc clock_picture_draw { } {
  set block [ord::get_db_block]
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Trunk, tile branches and pads in one colour, the leaves' trees in another
  foreach net [$block getNets] {
    set name [$net getName]
    if { [string match lbs_trunk_* $name] } {
      gui::highlight_net $name 0
    } elseif { [string match clknet_* $name] } {
      gui::highlight_net $name 1
    }
  }
  foreach inst [$block getInsts] {
    if { [string match lbs_trunk_* [$inst getName]] } {
      gui::highlight_inst [$inst getName] 0
    }
  }
  save_image -width 1400 $::env(LBS_PICTURE)
}

gui::show "clock_picture_draw" false
