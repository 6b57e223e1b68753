# Hand-off views of primula: LEF abstract, netlist and SDC, or the Liberty view of one corner

source flow/settings.tcl
source scripts/port_arcs.tcl
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set view $::env(VIEW)
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "primula"}]
if {$view ni {abstract ss tt ff}} { error "VIEW must be abstract, ss, tt or ff, not '$view'" }

read_db $build_dir/finish.odb
set ::clock_tree_built 1

if {$view eq "abstract"} {
    # abstract with the pins as placed, the supply straps and the obstructions
    write_abstract_lef $view_dir/$view_name.lef

    # netlist without taps and fill
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical_cells [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_cells $view_dir/$view_name.v

    # constraints of both modes, port budgets resolved against the routed tree on its extracted
    # wires, so that the reference register is the one the finish stage and sign-off pick
    load_timing
    read_spef $build_dir/final.spef
    read_constraints
    foreach mode {func scan_shift} {
        write_sdc -mode $mode $view_dir/${view_name}_$mode.sdc
    }
} else {
    # Each corner gets a session of its own. With several loaded, the fast model would take the
    # slow corner's clock-to-output.
    set libs [dict get [list ss $slow_libs tt $typical_libs ff $fast_libs] $view]
    foreach lib $libs { read_liberty $lib }
    source $platform_dir/setRC.tcl
    read_spef $view_dir/${view_name}_$view.spef

    # The model is written from a copy of the constraints without set_driving_cell, because the
    # model writer counts the clock port's driver into every arc.
    set view_sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : $func_sdc}]
    set sdc_in [open $view_sdc]
    set sdc_out [open $work_dir/func_$view.sdc w]
    foreach line [split [read -nonewline $sdc_in] \n] {
        if {[string match set_driving_cell* [string trim $line]]} continue
        if {[string match *set_driving_cell* $line]} { error "set_driving_cell not on a line of its own in $view_sdc" }
        puts $sdc_out $line
    }
    close $sdc_in
    close $sdc_out
    read_sdc $work_dir/func_$view.sdc
    set_propagated_clock [all_clocks]

    # The constraints as the timer holds them must give the clock port no driver.
    write_sdc $work_dir/func_${view}_read.sdc
    set sdc_in [open $work_dir/func_${view}_read.sdc]
    foreach line [split [read -nonewline $sdc_in] \n] {
        if {[regexp {^set_(driving_cell|drive)\M.*\[get_ports \{?([^]\}]*)\}?\]} $line -> kind ports]
            && "clk" in $ports} {
            error "the clock port still has a driver: $line"
        }
    }
    close $sdc_in

    # timing model
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name ${view_name}_$view $view_dir/${view_name}_$view.lib

    # the block's own arcs at the probe ports, for the read-back check
    write_port_arcs $view_probe_ports $work_dir/block_$view.txt
}
