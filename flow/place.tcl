# Placement of primula with timing repair

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/grid.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The flow alone bounds fanout, so that scan_en, resets and wide enables get buffer trees before
# the clock tree is built. scan_en is held by case analysis in the functional constraints, so its
# net is repaired only with -case_ports.
set_max_fanout $max_fanout [current_design]

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# reports
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/place_wns.txt
report_tns -digits 1 >> $report_dir/place_wns.txt
report_worst_slack -min -digits 1 >> $report_dir/place_wns.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_design_area > $report_dir/place_area.txt
report_net -digits 1 scan_en > $report_dir/place_scan_en.txt

# threshold flavours of the standard cells
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
}
set counted [tcl::mathop::+ {*}[dict values $flavours]]
set flavour_file [open $report_dir/place_flavours.txt w]
dict for {flavour count} $flavours {
    puts $flavour_file [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $counted}]]
}
close $flavour_file
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/place.odb
write_def $build_dir/place.def
