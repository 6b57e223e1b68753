# Detailed route of primula on M2 to M7

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/groute.odb
set ::clock_tree_built 1
load_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $report_dir/droute_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# antennas
check_antennas -report_file $report_dir/droute_antenna.rpt

extract_rc $build_dir/droute.spef
report_stage droute
report_checks -path_delay max -scenes func_ss -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report_dir/droute_paths.txt
report_checks -path_delay min -scenes {func_ff scan_shift_ff} -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/droute_hold_paths.txt

write_db $build_dir/droute.odb
