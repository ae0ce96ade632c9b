# ============================================================================
# macros.tcl
# Tiles in a row and the group table in the west region
# ============================================================================

source $::env(LBS_ROOT)/flow/lbs_top/geometry.tcl

# Tiles
# All four keep R0, so every tile has its ingress pins north, its egress
# pins south and its control pins facing west.
for { set tile 0 } { $tile < 4 } { incr tile } {
  place_macro -macro_name u_tile$tile -location [list [lindex $tile_x $tile] $tile_y] \
    -orientation R0
}

# Group table
# Both copies stand in the west region beside the north band, where the
# lookups arrive, with their pin edges facing east. They stay out of the
# bands, whose M1 to M4 tracks the crossbars need.
set table_x [expr {$band_x0 - 4.32 - $table_width}]
set table_top [expr {$core_y1 - 4.32}]
foreach copy {0 1} {
  set y [expr {$table_top - ($copy + 1) * $table_height - $copy * 4.32}]
  place_macro -macro_name u_group_table.u_group_copy$copy.u_macro \
    -location [list $table_x $y] -orientation MY
}
