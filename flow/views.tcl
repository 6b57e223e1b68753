# Hand-off views of primula: LEF abstract, netlist and SDC, or Liberty and SPEF of one corner

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
set view $::env(VIEW)

read_db $build_dir/finish.odb
set ::clock_tree_built 1

if {$view eq "abstract"} {
    load_timing
    write_abstract_lef $view_dir/primula.lef
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical_cells [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_cells $view_dir/primula.v
    write_sdc -mode func $view_dir/primula.sdc
    return
}

# One corner a session, or the model of the fast corner takes the slow clock-to-output. The
# constraints lose set_driving_cell, which would count the clock port's driver into every arc.
set libs [dict get [list ss $slow_libs ff $fast_libs] $view]
foreach lib $libs { read_liberty $lib }
set sdc_in [open $func_sdc]
set sdc_out [open $view_dir/func_$view.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
read_sdc $view_dir/func_$view.sdc
source $platform_dir/setRC.tcl

extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
write_spef $view_dir/primula_$view.spef
read_spef $view_dir/primula_$view.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name primula_$view $view_dir/primula_$view.lib
