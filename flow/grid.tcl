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
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# macro grid
# The core grid's M5 straps run over the macros and pick up their M4 supply bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $build_dir/grid.odb
