# Power grid of primula: M1 and M2 rails, M5 and M6 straps, M8 and M9 straps

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/taps.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# The M8 and M9 straps carry the supply in from the bumps above the block, and the block's
# supply pins are on M9. M6 and M8 both run east to west, so M6 joins the grid at the M9 straps.
# Cuts above M6 are spread wider than pdngen's default, which breaks the via spacing rules there.
# The M9 straps are no wider than M7 may be, since the stack from M6 leaves an M7 pad as wide as
# the strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset
lassign $m6_strap width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset
lassign $m8_strap width pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -offset $offset
lassign $m9_strap width pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# macro grids
# Each register file draws about five times a cell row's current per area, and the core grid's
# M5 straps cross its M4 bars only once or twice for each net. Its own M5 straps cross them every
# 1.08 um and join the core grid's M6.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
lassign $register_file_m5_strap width pitch offset
add_pdn_stripe -grid register_files -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# The core grid's M5 straps run over the SRAMs and pick up their M4 supply bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Nothing under the keep-out draws current, and routes that cross it have only M5 to M7, so the
# straps stop at its row gap. Obstructions held there during pdngen cut them, and go after it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set gap_left [expr {int(([lindex $keepout_origin 0] * [$die xMax] / $dbu - $keepout_row_margin) * $dbu)}]
set gap_bottom [expr {int(([lindex $keepout_origin 1] * [$die yMax] / $dbu - $keepout_row_margin) * $dbu)}]
set gap_right [expr {$gap_left + int(([lindex $keepout_size 0] + 2.0 * $keepout_row_margin) * $dbu)}]
set gap_top [expr {$gap_bottom + int(([lindex $keepout_size 1] + 2.0 * $keepout_row_margin) * $dbu)}]
set strap_cuts {}
foreach layer_name {M5 M6} {
    lappend strap_cuts [odb::dbObstruction_create $block [$tech findLayer $layer_name] $gap_left $gap_bottom $gap_right $gap_top]
}

pdngen

foreach cut $strap_cuts { odb::dbObstruction_destroy $cut }

write_db $build_dir/grid.odb
