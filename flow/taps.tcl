# Tap and end-cap cells of primula

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/scan.odb

# Rows are cut around the macros with a small halo, and every row piece gets a tap at both ends,
# so the short rows in the bank channels are covered too.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tap_halo -halo_width_y $tap_halo

write_db $build_dir/taps.odb
