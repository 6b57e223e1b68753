# Hand-off views of primula: LEF abstract, netlist and SDC, or Liberty and SPEF of one corner

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
set view $::env(VIEW)
if {$view ni {abstract ss ff}} { error "VIEW must be abstract, ss or ff, not '$view'" }

read_db $build_dir/finish.odb
set ::clock_tree_built 1

if {$view eq "abstract"} {
    # abstract with the pins
    write_abstract_lef $view_dir/primula.lef

    # netlist without taps and fill
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical_cells [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_cells $view_dir/primula.v

    # functional constraints, port budgets resolved against the routed tree
    load_timing
    write_sdc -mode func $view_dir/primula.sdc
} else {
    # Each corner gets a session of its own. With both loaded, the fast model would take the slow
    # corner's clock-to-output.
    set libs [dict get [list ss $slow_libs ff $fast_libs] $view]
    foreach lib $libs { read_liberty $lib }
    source $platform_dir/setRC.tcl

    # parasitics
    extract_rc $view_dir/primula_$view.spef

    # The model is written from a copy of the constraints without set_driving_cell, because a
    # model writer can count the clock port's driver into every arc.
    set sdc_in [open $func_sdc]
    set sdc_out [open $view_dir/func_$view.sdc w]
    foreach line [split [read -nonewline $sdc_in] \n] {
        if {[string match set_driving_cell* [string trim $line]]} continue
        if {[string match *set_driving_cell* $line]} { error "set_driving_cell not on a line of its own in $func_sdc" }
        puts $sdc_out $line
    }
    close $sdc_in
    close $sdc_out
    read_sdc $view_dir/func_$view.sdc
    set_propagated_clock [all_clocks]

    # timing model
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name primula_$view $view_dir/primula_$view.lib
}
