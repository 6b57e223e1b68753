# Clock balance of the routed primula: clock-gate taps and port registers

# Clock arrival of the rising edge at a pin, midway between early and late, in ps.
proc arrival_at {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {scene pin_names} {
    set sum 0.0
    foreach name $pin_names { set sum [expr {$sum + [arrival_at $scene [get_pins $name]]}] }
    expr {$sum / [llength $pin_names]}
}

# Each gate's registers are moved as a group by feeding the gate from another point of the
# ungated tree, through one buffer where that lands closer, or by another size of the buffers
# that the gate drives. The candidates are the gate's own net
# with a buffer (later), and the nets one and two levels above it (earlier by a buffer's delay
# each). A buffer stands at the tap net's pin nearest the gate, so the tap net carries only its
# input. Each candidate is tried on estimated wires, and its shift of every gate and of a sample
# of the ungated registers is added to the offsets measured at the start. A candidate is kept
# when it lowers the sum of the squared offsets of all groups by a tenth or more, because a tap
# that loads a shared net also moves the other gates on it.
proc retap_clock_gates {scene tolerance reach_um slew_limit nearby_nets} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [clock_sinks [[$block findBTerm clk] getNet]] groups
    set ungated [dict get $groups ungated]
    set ungated_mean [mean_arrival $scene $ungated]
    set offsets {}
    dict for {gate pin_names} $groups {
        if {$gate in {ungated macros gates}} continue
        dict set offsets $gate [expr {[mean_arrival $scene $pin_names] - $ungated_mean}]
        puts [format "clock taps: %s %+.1f ps from the ungated mean" $gate [dict get $offsets $gate]]
    }
    set sample {}
    for {set i 0} {$i < [llength $ungated]} {incr i 100} { lappend sample [lindex $ungated $i] }

    estimate_parasitics -placement
    set masters {NONE BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
    set root_masters {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
        BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
    set tree_nets [ungated_nets [[$block findBTerm clk] getNet]]
    set first_index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_gate_tap_*]]
    set index $first_index
    set order [lsort -real -decreasing -index 1 [lmap {gate offset} $offsets { list $gate [expr {abs($offset)}] }]]
    foreach entry $order {
        set gate [lindex $entry 0]
        if {abs([dict get $offsets $gate]) <= $tolerance} continue
        set inst [$block findInst $gate]
        set source [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] gate_x gate_y

        # the gate's net, the nets above it through buffers, and the nearest other nets of the
        # ungated tree, whose arrivals differ by a few ps
        set taps [list $source]
        set net $source
        foreach level {1 2} {
            set driver [[$net getFirstOutput] getInst]
            if {![regexp {^BUF} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
            lappend taps $net
        }
        set gate_arrival [arrival_at $scene [get_pins $gate/CLK]]
        set nearby {}
        foreach net $tree_nets {
            if {$net in $taps} continue
            set distance [lindex [nearest_pin $net $gate_x $gate_y] 0]
            if {$distance eq {} || $distance > $reach_um * $units} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set net_arrival [arrival_at $scene [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
            if {$net_arrival < $gate_arrival - 60.0 || $net_arrival > $gate_arrival + 20.0} continue
            lappend nearby [list $net $distance]
        }
        foreach entry [lrange [lsort -real -index 1 $nearby] 0 $nearby_nets-1] { lappend taps [lindex $entry 0] }

        set base [gate_arrivals $scene $offsets $sample]
        set best_cost [expr {0.9 * [squared_offsets $offsets]}]
        set best {}
        foreach tap $taps {
            lassign [nearest_pin $tap $gate_x $gate_y] distance pin_x pin_y
            if {$distance > $reach_um * $units} continue
            foreach master $masters {
                if {$tap eq $source && $master eq "NONE"} continue
                set undo [connect_gate $inst $tap $master $pin_x $pin_y tap_trial]
                estimate_parasitics -placement
                set trial [shifted_offsets $offsets $base [gate_arrivals $scene $offsets $sample]]
                set slew [expr {[get_property [get_pins $gate/CLK] slew_max] * 1.0}]
                disconnect_gate $inst $source $undo
                if {$slew > $slew_limit} {
                    puts [format "clock taps:   %s through %s: slew %.1f ps at the gate" [$tap getName] $master $slew]
                    continue
                }
                set cost [squared_offsets $trial]
                puts [format "clock taps:   %s through %s: %s %+.1f, largest %.1f ps" [$tap getName] $master \
                    $gate [dict get $trial $gate] [largest_offset $trial]]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list tap $tap $master $trial]
                }
            }
        }

        # other sizes of the buffers that the gate drives, for steps finer than a tap
        foreach root [gate_roots $inst] {
            set old_master [$root getMaster]
            foreach master $root_masters {
                if {$master eq [$old_master getName]} continue
                $root swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set trial [shifted_offsets $offsets $base [gate_arrivals $scene $offsets $sample]]
                set slew [expr {[get_property [get_pins [$root getName]/Y] slew_max] * 1.0}]
                $root swapMaster $old_master
                if {$slew > $slew_limit} continue
                set cost [squared_offsets $trial]
                puts [format "clock taps:   %s as %s: %s %+.1f, largest %.1f ps" [$root getName] $master \
                    $gate [dict get $trial $gate] [largest_offset $trial]]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list size $root $master $trial]
                }
            }
        }
        estimate_parasitics -placement

        if {![llength $best]} {
            puts [format "clock taps: %s kept at %+.1f ps, no tap or size lowers the offsets" $gate [dict get $offsets $gate]]
            continue
        }
        lassign $best kind tap master offsets
        if {$kind eq "size"} {
            $tap swapMaster [[ord::get_db] findMaster $master]
            foreach iterm [list [$tap findITerm A] [$tap findITerm Y]] {
                set net [$iterm getNet]
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
            estimate_parasitics -placement
            puts [format "clock taps: %s resized to %s, %+.1f ps expected, largest offset %.1f ps" \
                $gate $master [dict get $offsets $gate] [largest_offset $offsets]]
            incr index
            continue
        }
        lassign [nearest_pin $tap $gate_x $gate_y] distance pin_x pin_y
        connect_gate $inst $tap $master $pin_x $pin_y clock_gate_tap_$index
        foreach net [list $source $tap] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        estimate_parasitics -placement
        puts [format "clock taps: %s fed from %s through %s, %+.1f ps expected, largest offset %.1f ps" \
            $gate [$tap getName] $master [dict get $offsets $gate] [largest_offset $offsets]]
        incr index
    }
    global_connect
    return [expr {$index - $first_index}]
}

# Each SRAM's pair of clock buffers (flow/cts.tcl) hangs two levels above the nearest leaf of the
# ungated tree. The pair's first buffer is fed from that net or the one above it, in one of three
# sizes, whichever brings the SRAM's clock pins nearest the target after the mean of a sample of
# the ungated registers. A net above takes at most two pairs, since each one's load makes the
# registers below it later: in a trial without that bound, eleven copy-buffer pairs went onto one.
proc retime_macro_clocks {scene target} {
    set block [ord::get_db_block]
    lassign [clock_sinks [[$block findBTerm clk] getNet]] groups
    set ungated [dict get $groups ungated]
    set sample {}
    for {set i 0} {$i < [llength $ungated]} {incr i 50} { lappend sample [lindex $ungated $i] }
    estimate_parasitics -placement
    set register_mean [mean_arrival $scene $sample]
    set masters {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
    set changed 0
    set raised {}
    foreach first [$block getInsts] {
        if {![regexp {^macro_clock_buffer_(\d+)_0$} [$first getName] -> index]} continue
        set second [$block findInst macro_clock_buffer_${index}_1]
        set pins {}
        foreach iterm [[[$second findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
        set input [$first findITerm A]
        set source [$input getNet]
        set old_master [[$first getMaster] getName]
        set old_offset [expr {[mean_arrival $scene $pins] - $register_mean}]
        set taps [list $source]
        set driver [[$source getFirstOutput] getInst]
        if {[regexp {^BUF} [[$driver getMaster] getName]]} {
            set upper [[$driver findITerm A] getNet]
            if {![dict exists $raised [$upper getName]] || [dict get $raised [$upper getName]] < 2} { lappend taps $upper }
        }
        set best [list $source $old_master $old_offset]
        foreach tap $taps {
            foreach master $masters {
                $input disconnect
                $input connect $tap
                $first swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set offset [expr {[mean_arrival $scene $pins] - $register_mean}]
                if {abs($offset - $target) < abs([lindex $best 2] - $target)} { set best [list $tap $master $offset] }
            }
        }
        lassign $best tap master offset
        $input disconnect
        $input connect $tap
        $first swapMaster [[ord::get_db] findMaster $master]
        if {$tap ne $source || $master ne $old_master} { incr changed }
        if {$tap ne $source} {
            dict incr raised [$tap getName]
            estimate_parasitics -placement
            set register_mean [mean_arrival $scene $sample]
        }
        puts [format "clock tree: %s %+.1f ps from the registers, %+.1f ps fed from %s through %s" \
            [lindex [split [lindex $pins 0] /] 0] $old_offset $offset [$tap getName] $master]
    }
    estimate_parasitics -placement
    return $changed
}

# Nets of the ungated tree that drive buffers or registers, from the clock pin's net down to the
# gates.
proc ungated_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return $nets
}

# Buffers on a gate's output net, the roots of its branch.
proc gate_roots {inst} {
    set roots {}
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend roots [$iterm getInst]
        }
    }
    return $roots
}

# Clock arrival behind every gate (at the outputs of its branch's roots, or at the gate's output
# where it has none), and the mean over the sample of ungated registers.
proc gate_arrivals {scene offsets sample} {
    set block [ord::get_db_block]
    set arrivals [dict create ungated [mean_arrival $scene $sample]]
    dict for {gate offset} $offsets {
        set inst [$block findInst $gate]
        set pins [lmap root [gate_roots $inst] { string cat [$root getName] /Y }]
        if {![llength $pins]} { set pins [list $gate/GCLK] }
        dict set arrivals $gate [mean_arrival $scene $pins]
    }
    return $arrivals
}

proc shifted_offsets {offsets base now} {
    set ungated_shift [expr {[dict get $now ungated] - [dict get $base ungated]}]
    dict map {gate offset} $offsets {
        expr {$offset + [dict get $now $gate] - [dict get $base $gate] - $ungated_shift}
    }
}

proc squared_offsets {offsets} {
    tcl::mathop::+ {*}[lmap {gate offset} $offsets { expr {$offset * $offset} }]
}

proc largest_offset {offsets} {
    tcl::mathfunc::max {*}[lmap {gate offset} $offsets { expr {abs($offset)} }]
}

proc nearest_pin {net x y} {
    set nearest {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} continue
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} { set nearest [list $distance $pin_x $pin_y] }
    }
    return $nearest
}

# Connects a gate's clock pin to a tap net, through a new buffer at (x, y) unless master is
# NONE, and returns what disconnect_gate needs to undo it.
proc connect_gate {inst tap master x y name} {
    set block [ord::get_db_block]
    set clock_iterm [$inst findITerm CLK]
    $clock_iterm disconnect
    if {$master eq "NONE"} {
        $clock_iterm connect $tap
        return {}
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $clock_iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return [list $buffer $net]
}

proc disconnect_gate {inst source undo} {
    set clock_iterm [$inst findITerm CLK]
    $clock_iterm disconnect
    if {[llength $undo]} {
        lassign $undo buffer net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    $clock_iterm connect $source
}

# Sign-off holds the registers on port paths to within 5% of the period of the mean clock
# arrival. A port register that arrives further than the window from the mean at SS moves to the
# nearest leaf net behind the same clock gate whose arrival is within half the window. Given a
# late band, an input register whose setup slack from its port is below the band's aim, and whose
# outputs keep theirs met after the move, goes to a leaf in that band after the mean, at least the
# band's low end later than now and within the band's reach (a mirror register moved 118 um came
# 24 ps late with 62 ps of clock slew at SS). The input budget counts from a register at the mean, so the
# capture clock is the only part of such a path that the layout still owns.

# Register instances on a path from or to a data port, in either mode.
proc port_registers {} {
    set names {}
    foreach mode {func scan_shift} {
        set_mode $mode
        set inputs [get_ports -quiet [lmap port [get_ports -quiet *] {
            set name [get_full_name $port]
            if {$name in {clk scan_en} || [get_property $port direction] ne "input"} continue
            set name
        }]]
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            dict set names [get_full_name [get_cells -of_objects $pin]] 1
        }
        foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            dict set names [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set_mode func
    return [dict keys $names]
}

# Registers that capture from a data input in the functional mode, with the setup slack at their
# data pin and at their outputs (ps).
proc input_registers {} {
    set_mode func
    set inputs [get_ports -quiet [lmap port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {$name in {clk scan_en rst_n} || [get_property $port direction] ne "input"} continue
        set name
    }]]
    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $found $name]} continue
        set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"]
        if {![llength $outputs]} continue
        set data_slack [get_property $pin slack_max]
        set output_slack [tcl::mathfunc::min {*}[lmap output $outputs { get_property $output slack_max }]]
        if {$data_slack eq "" || $output_slack eq ""} continue
        dict set found $name [list $data_slack $output_slack]
    }
    return $found
}

proc balance_port_registers {window {late_band {}}} {
    # window and band in ps, as report_arrival gives times
    set block [ord::get_db_block]
    set scene func_ss
    set units [[ord::get_db_tech] getDbUnitsPerMicron]

    # every register clock pin behind the tree, by the leaf net that clocks it
    set arrivals {}
    set leaf_arrival {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || ![$master isSequential]} continue
            if {[string match ICG* [$master getName]]} continue
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set time [arrival_at $scene [get_pins $pin_name]]
            lappend arrivals $time
            dict lappend leaf_arrival [$net getName] $time
        }
    }
    if {![llength $arrivals]} { error "no register clock pin found on a clock net" }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    set inputs {}
    if {[llength $late_band]} {
        lassign $late_band late_low late_high slack_aim late_reach
        set inputs [input_registers]
    }

    # A leaf takes at most three moved registers, since each one's wire makes the leaf later for
    # all of its registers (a leaf that took nine in a trial ended 24 ps late).
    set taken {}
    set moved 0
    set outside 0
    set late 0
    foreach name [port_registers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set time [arrival_at $scene [get_pins $name/CLK]]
        set low [expr {$mean - $window / 2.0}]
        set high [expr {$mean + $window / 2.0}]
        set beyond [expr {abs($time - $mean) > $window}]
        set to_band 0
        if {[dict exists $inputs $name] && $time < $mean + $late_low} {
            lassign [dict get $inputs $name] data_slack output_slack
            set shift [expr {$mean + $late_high - $time}]
            set to_band [expr {$data_slack < $slack_aim && $output_slack - $shift >= 0}]
        }
        if {!$beyond && !$to_band} continue
        if {$beyond} { incr outside }
        set reach {}
        if {$to_band} {
            set low [expr {max($mean, $time) + $late_low}]
            set high [expr {$mean + $late_high}]
            set reach [expr {$late_reach * $units}]
            incr late
        }
        # the leaf nets behind the same clock gate: nets whose driver hangs from the same gate net
        set gate [clock_gate_of [$clock_iterm getNet]]
        lassign [$inst getLocation] x y
        set best NULL
        foreach {net_name times} $leaf_arrival {
            set leaf_time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            if {$leaf_time < $low || $leaf_time > $high} continue
            if {[dict exists $taken $net_name] && [dict get $taken $net_name] >= 3} continue
            set net [$block findNet $net_name]
            if {[clock_gate_of $net] ne $gate} continue
            lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$reach ne {} && $distance > $reach} continue
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_time $leaf_time
            }
        }
        if {$best eq "NULL"} {
            puts [format "clock tree: port register %s at %.1f ps (mean %.1f) has no leaf to move to" $name [expr {$time}] [expr {$mean}]]
            continue
        }
        dict incr taken [$best getName]
        set old_net [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $best
        foreach net [list $old_net $best] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts [format "clock tree: port register %s from %.1f ps to the leaf %s at %.1f ps, %.1f um away (mean %.1f ps)" \
            $name [expr {$time}] [$best getName] [expr {$best_time}] [expr {$best_distance / double($units)}] [expr {$mean}]]
        incr moved
    }
    puts "clock tree: $outside port registers outside [format %.1f $window] ps of the mean, $late inputs for the late band, $moved moved"
    return $moved
}

# The clock gate above a clock net, or "clk" for the ungated tree.
proc clock_gate_of {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return clk }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return clk }
        set net [$input getNet]
    }
}

