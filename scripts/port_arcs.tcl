# Port arcs of primula or of its Liberty view, for the read-back check of the views

# Clock-to-output of each output and setup and hold of each input, both edges, written one to a
# line in ps. Times count from the clock edge at the clk port and leave out the clock uncertainty,
# which the constraints of the top add again, so the block and its Liberty view give equal figures.
proc write_port_arcs {ports file} {
    set out [open $file w]
    foreach name $ports {
        set port [get_ports $name]
        if {[llength $port] != 1} { error "write_port_arcs: no single port $name" }
        if {[get_property $port direction] eq "input"} {
            set arcs {setup max from hold min from}
        } else {
            set arcs {output_max max to output_min min to}
        }
        foreach {arc side where} $arcs {
            foreach edge {rise fall} {
                with_output_to_variable text [list report_checks -${edge}_$where $port -path_delay $side \
                    -format full -digits 3]
                puts $out [format "%-16s %-10s %-4s %s" $name $arc $edge [port_arc_figure $text $name $arc]]
            }
        }
    }
    close $out
}

proc port_arc_figure {text name arc} {
    set edges {}
    set uncertainty 0
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            lappend edges $time
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delay]} {
            set uncertainty $delay
        } elseif {[regexp {^\s*\S+\s+(-?[\d.]+)\s+[v^]\s+(\S+) \(in\)$} $line -> time port] && $port eq $name} {
            set input $time
        } elseif {![info exists arrival] && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
            set arrival $time
        } elseif {![info exists required] && [regexp {^\s*(-?[\d.]+)\s+data required time} $line -> time]} {
            set required $time
        }
    }
    if {![info exists arrival]} { return none }
    switch $arc {
        output_max - output_min { return [format %.2f [expr {$arrival - [lindex $edges 0]}]] }
    }
    if {![info exists input] || ![info exists required] || [llength $edges] != 2} { return none }
    set window [expr {$required - $uncertainty - [lindex $edges 1]}]
    set path [expr {$arrival - $input}]
    return [format %.2f [expr {$arc eq "setup" ? $path - $window : $window - $path}]]
}
