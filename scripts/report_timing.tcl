# Worst paths and clock arrivals of one mode and corner, timed again from sign-off's own files

source flow/settings.tcl
set signoff_dir $::env(SIGNOFF_OUT)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set work_dir $::env(REPORT_WORK)

# The kit's Liberty of the corner, or sign-off's own copy of a file where it keeps one.
foreach lib $slow_libs {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {[file exists $signoff_dir/liberty$lib]} { set lib $signoff_dir/liberty$lib }
    read_liberty $lib
}
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/$corner.spef

# Sign-off writes its constraints in ns and fF, where the kit's Liberty counts in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $signoff_dir/timing/$mode/$corner/effective.sdc

# one full path to each endpoint that the list names
proc endpoint {name} {
    if {[string first / $name] < 0} { return [get_ports $name] }
    set split [string last / $name]
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]
    set pin [get_pins -quiet $instance[string range $name $split end]]
    if {$pin eq ""} { error "no pin $name in the database" }
    return $pin
}

set in [open $work_dir/endpoints.txt]
set out [open $work_dir/paths.txt w]
while {[gets $in line] >= 0} {
    lassign $line side name
    set to [endpoint $name]
    with_output_to_variable text [list report_checks -path_delay $side -to $to -format full_clock_expanded -digits 6]
    puts $out "ENDPOINT $side $name"
    puts $out $text
}
close $in
close $out

puts "report_timing: done"
