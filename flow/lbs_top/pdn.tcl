# ============================================================================
# pdn.tcl
# Top power grid from M1 rails to M9 bump straps
# ============================================================================

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails, M5 and M6 straps serve the bands, channels and west region, and
# stop at the tiles. M7 straps cross the bands and channels, and the tile
# grid below replaces them over the tiles. M8 runs east-west and M9
# north-south under the 50 um bump array, and the M9 straps are the top's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# Bump straps
# The bump rows lie at y = 33.405 + 50k and the columns at x = 37.524 + 50k,
# and the 5 um pitch divides the bump pitch. Each pair starts with VSS and
# is placed astride a bump row or column, so that a bump of either rail
# lands 1.0 um from a crossing of its own M8 and M9 straps. With the VDD
# strap on the bump line instead, the VSS bumps fall between their M8
# straps and the VSS drop doubles. A change here moves the bump feed
# points, and signoff/lbs_top_power.toml must then be written again
# (make bump-sources).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.0 -offset 6.325
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.0 -offset 5.444

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at pdngen's default pitch break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# The solver draws a tile's current at the middle of each of its M6 supply
# pins, so the whole tile hangs on the M7 straps nearest its centre line.
# M7 over a tile carries no signals, and its straps are placed there at a
# quarter of the core pitch.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells lbs_tile \
  -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tiles -layers {M7 M8}

# Group table
# SRAM supplies are M4 rails under the M5 straps.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tables -layers {M4 M5}
