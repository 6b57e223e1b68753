# Global route of primula, with timing repair on the routes

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/cts.odb
set ::clock_tree_built 1
load_timing
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Capacity is held back most on the lower layers, where pin access and the rails crowd the
# tracks. M5 to M7 keep nearly all of their own, since only they pass over the keep-out. M4 and
# M6 keep all of theirs, since the dense M6 straps leave fewer horizontal tracks to the routes
# that climb over the keep-out from its sides. The route must end without overflow, so no
# -allow_congestion.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage groute_before_repair

# Repair on the global routes, then a whole new route. An incremental route of the repaired nets
# left a few edges over capacity near the keep-out, where the full route's congestion passes
# clear them.
repair_design -case_ports
repair_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage groute
report_checks -path_delay max -scenes func_ss -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report_dir/groute_paths.txt
report_checks -path_delay min -scenes {func_ff scan_shift_ff} -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/groute_hold_paths.txt

write_db $build_dir/groute.odb
