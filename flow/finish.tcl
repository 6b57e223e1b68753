# Fill, checks and final views of primula

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/eco.odb
set ::clock_tree_built 1
load_timing

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# checks of the routed design
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# macros, supplies and unrouted nets, for the route check
set block [ord::get_db_block]
set out [open $report_dir/final_macros.txt w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out

set out [open $report_dir/final_supplies.txt w]
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts $out "open [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_supplies
        }
    }
}
puts $out "unconnected supply pins $open_supplies"
close $out

set out [open $report_dir/final_unrouted.txt w]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts $out "unrouted [$net getName]"
        incr unrouted
    }
}
puts $out "unrouted nets $unrouted"
close $out

# timing on extracted wires, both modes and corners, port budgets counted from the reference
# register picked on those wires (see the ECO stage)
extract_rc $build_dir/final.spef
read_constraints
report_stage final
foreach mode {func scan_shift} {
    set_mode $mode
    check_setup -verbose > $report_dir/final_check_setup_$mode.txt
}
set_mode func
report_checks -path_delay max -scenes func_ss -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report_dir/final_paths.txt
report_checks -path_delay min -scenes {func_ff scan_shift_ff} -group_path_count 40 -endpoint_path_count 1 -digits 1 > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area > $report_dir/final_area.txt
source scripts/clock_report.tcl
clock_report $report_dir/final_clock.txt

write_db $build_dir/finish.odb
write_def $build_dir/final.def
# Taps and fill have no function and no timing view, so the netlist leaves them out.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v
