# Clock tree of primula evened out on the routed design, with its wires rerouted

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/droute.odb
set ::clock_tree_built 1

# The tree is judged at SS, where the clock aims stand. With the FF scenes loaded as well, a round
# that brought every gated group near the ungated registers was undone because FF hold went from
# +3.2 to -0.7 ps, which the ECO stage repairs anyway.
foreach lib $slow_libs { read_liberty $lib }
foreach {mode sdc} [list scan_shift $shift_sdc func $func_sdc] {
    set_mode $mode
    read_sdc $sdc
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

source scripts/clock_report.tcl
read_spef $build_dir/droute.spef
clock_report $report_dir/clock_eco_before_clock.txt

# The clock-tree stage balances the gates on estimated wires, and routing moved every bank's
# registers 7 to 13 ps later than the ungated ones (runs 17 and 18). The routed tree is evened out
# on its extracted wires, rerouted, and kept only where its skew falls.
if {![info exists ::env(CLOCK_REPAIR_HOOK)]} { error "no clock repair step given (CLOCK_REPAIR_HOOK)" }
source $::env(CLOCK_REPAIR_HOOK)

check_antennas -report_file $report_dir/clock_eco_antenna.rpt
extract_rc $build_dir/clock_eco.spef
report_stage clock_eco
clock_report $report_dir/clock_eco_clock.txt

write_db $build_dir/clock_eco.odb
