# Clock arrival, skew and slew of primula's tree, by scene

# Sinks are grouped by what drives their branch: the ungated tree, or one clock gate.
proc clock_sinks {root_net} {
    set groups {}
    set pins {}
    set pending [list [list $root_net ungated]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net group
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend pins $pin_name
            if {![$iterm isInputSignal]} continue
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock]} {
                dict lappend groups macros $pin_name
            } elseif {[string match ICG* $name]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                dict lappend groups gates $pin_name
                set output [$inst findITerm GCLK]
                if {[$output getNet] ne "NULL"} { lappend pending [list [$output getNet] [$inst getName]] }
            } elseif {[$master isSequential]} {
                dict lappend groups $group $pin_name
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $group] }
                }
            }
        }
    }
    return [list $groups $pins]
}

# Arrival of the rising edge at each pin, midway between early and late, as sign-off takes it.
proc arrival_stats {scene pin_names} {
    set values {}
    foreach name $pin_names {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name]]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend values [expr {($early + $late) / 2.0}]
        }
    }
    set count [llength $values]
    if {!$count} { return [list 0 0 0 0] }
    list $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::max {*}$values]
}

# Writes the report and returns the worst clock-pin slew over all scenes, in ps.
proc clock_report {file_name} {
    set block [ord::get_db_block]
    lassign [clock_sinks [[$block findBTerm clk] getNet]] groups pins
    set out [open $file_name w]
    set worst_slew 0.0
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        puts $out "scene $scene_name"

        # registers of the ungated tree, each gated branch, macros and gates
        lassign [arrival_stats $scene_name [dict get $groups ungated]] count first mean last
        set register_mean $mean
        set register_first $first
        set register_last $last
        set branch_means {}
        dict for {group pin_names} $groups {
            if {$group in {ungated macros gates}} continue
            lassign [arrival_stats $scene_name $pin_names] branch_count branch_first branch_mean branch_last
            lappend branch_means [list $group $branch_count $branch_first $branch_mean $branch_last]
            set register_first [expr {min($register_first, $branch_first)}]
            set register_last [expr {max($register_last, $branch_last)}]
        }
        puts $out [format "  registers, ungated  %6d  first %6.1f  mean %6.1f  last %6.1f" $count $first $mean $last]
        foreach branch $branch_means {
            lassign $branch group branch_count branch_first branch_mean branch_last
            puts $out [format "  registers behind %-40s %5d  first %6.1f  mean %6.1f  last %6.1f" $group $branch_count $branch_first $branch_mean $branch_last]
        }
        puts $out [format "  insertion delay     first %6.1f  last %6.1f  skew %6.1f" $register_first $register_last [expr {$register_last - $register_first}]]
        foreach kind {macros gates} {
            if {![dict exists $groups $kind]} continue
            lassign [arrival_stats $scene_name [dict get $groups $kind]] kind_count kind_first kind_mean kind_last
            puts $out [format "  %-18s %6d  first %6.1f  mean %6.1f  last %6.1f  offset from registers %+6.1f" \
                $kind $kind_count $kind_first $kind_mean $kind_last [expr {$kind_mean - $register_mean}]]
        }

        # slew at every pin of the clock network
        set scene_slew 0.0
        set slew_pin ""
        foreach name $pins {
            set slew [get_property [get_pins $name] slew_max]
            if {$slew ne "" && $slew > $scene_slew} {
                set scene_slew $slew
                set slew_pin $name
            }
        }
        puts $out [format "  worst clock slew    %6.1f at %s" $scene_slew $slew_pin]
        set worst_slew [expr {max($worst_slew, $scene_slew)}]
    }
    close $out
    return $worst_slew
}
