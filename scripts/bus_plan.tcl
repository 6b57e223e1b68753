# Routed bus plan of primula: width, layers, repeaters, wire length and setup slack of every hop

# Each bus is a chain of stages, and a hop joins two neighbouring stages. A stage is a label and
# the name patterns of its registers or macros. The label "ports" marks port patterns, whose inputs
# launch a hop and whose outputs capture one.
set buses {
    descriptor       {{ports desc_valid desc_data*} {intake u_desc_ingress.intake_*} {hash u_key_hash.hash_*}}
    dispatch         {{issue u_dispatch.issue_* u_dispatch.product_*} {station u_dispatch.g_quadrant*.u_cmd_station.*} {B0 g_bank*.u_bank.b0_*}}
    {time base}      {{timer u_config_regs.time_base* u_config_regs.aging_timeout*} {station u_config_regs.g_quadrant*.u_time_station.*} {bank g_bank*.u_bank.time_now* g_bank*.u_bank.timeout*}}
    {result return}  {{B3 g_bank*.u_bank.b3_*} {station u_verdict_merge.g_quadrant*.u_return_station.*} {merge u_verdict_merge.u_verdict_station.* u_copy_alloc.*}}
    verdict          {{line u_dispatch.delay_*} {station u_verdict_merge.u_verdict_station.*} {output u_verdict_merge.verdict_data* u_verdict_merge.output_valid*} {ports verdict_valid verdict_data*}}
    {packet request} {{line u_dispatch.delay_*} {grant u_copy_alloc.granted_*} {queue u_copy_alloc.queue_entry*} {output u_copy_alloc.pb_req_*} {ports pb_req_valid pb_req_data*}}
    {packet data}    {{ports pb_rd_t*} {intake u_copy_fill.beat_*} {write u_copy_buffer.write_*} {macros u_copy_buffer.g_ram*.u_macro}}
    mirror           {{read u_copy_buffer.read_data*} {output u_mirror_egress.mir_* u_mirror_egress.skid_*} {ports mir_t*}}
    records          {{slot g_bank*.u_bank.slot_*} {station u_record_export.g_quadrant*.u_record_station.*} {landing u_record_export.g_quadrant*.landing_record*} {output u_record_export.out_*} {ports rec_tvalid rec_tdata*}}
}

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
file delete $build_dir/reports/bus_plan.txt $build_dir/reports/bus_plan.tsv

# routed design and timing
# OpenROAD refuses a database written by a newer release, so the DEF written at the same step is
# read in its place.
if {[catch {read_db $build_dir/finish.odb} message]} {
    puts "finish.odb is not readable here ($message), so final.def is read instead"
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $build_dir/final.def
    set layout_file final.def
} else {
    set layout_file finish.odb
}
set ::clock_tree_built 1
load_timing
read_spef $build_dir/final.spef
# the port budgets count from a reference register picked on the clock's arrivals, so read them
# again now that the extracted wires are loaded, as the finish stage and sign-off do
read_constraints
set_mode func
if {![llength [all_clocks]]} { error "mode func has no clock, so no slack can be measured" }
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# keep-out, placed as the floorplan places it
set die [$block getDieArea]
set keepout_left [expr {int(round([lindex $keepout_origin 0] * [$die xMax]))}]
set keepout_bottom [expr {int(round([lindex $keepout_origin 1] * [$die yMax]))}]
set keepout [list $keepout_left $keepout_bottom \
    [expr {$keepout_left + int(round([lindex $keepout_size 0] * $microns))}] \
    [expr {$keepout_bottom + int(round([lindex $keepout_size 1] * $microns))}]]

# registers and macros, which end every trace
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set stop($inst) 1
        lappend registers [string map {\\ {}} [$inst getName]] $inst
    }
}

proc stage_members {bus label patterns} {
    set members {}
    foreach pattern $patterns {
        set found 0
        if {$label eq "ports"} {
            foreach bterm [[ord::get_db_block] getBTerms] {
                if {[string match $pattern [$bterm getName]]} { lappend members $bterm; incr found }
            }
        } else {
            foreach {name inst} $::registers {
                if {[string match $pattern $name]} { lappend members $inst; incr found }
            }
        }
        if {!$found} { error "bus $bus, stage $label: pattern $pattern matches no register, macro or port" }
    }
    return $members
}

# The hop's nets lie on paths from the launch outputs to the capture inputs. They are found by
# tracing forward through combinational cells, then back from the capture pins that were reached.
proc trace_hop {launch capture} {
    set pending {}
    foreach member $launch {
        set launched($member) 1
        if {[string match *BTerm $member]} {
            if {[$member getIoType] eq "INPUT"} { lappend pending [$member getNet] }
            continue
        }
        foreach iterm [$member getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
    foreach member $capture {
        if {[string match *BTerm $member]} {
            if {[$member getIoType] eq "OUTPUT"} { set target($member) [$member getName] }
            continue
        }
        foreach iterm [$member getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in $::macro_clock_pins} continue
            if {[[$member getMaster] isBlock] || $pin eq "D"} { set target($iterm) "[$member getName]/$pin" }
        }
    }

    set reached {}
    for {set i 0} {$i < [llength $pending]} {incr i} {
        set net [lindex $pending $i]
        if {[info exists forward($net)]} continue
        set forward($net) 1
        foreach term [concat [$net getBTerms] [$net getITerms]] {
            if {[info exists target($term)]} { lappend reached $term }
            if {![string match *ITerm $term] || ![$term isInputSignal] || [info exists ::stop([$term getInst])]} continue
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }

    # Sources outside the launch stage feed the same logic and are left out of the width.
    set reached [lsort -unique $reached]
    set pending [lmap term $reached { $term getNet }]
    set sources {}
    for {set i 0} {$i < [llength $pending]} {incr i} {
        set net [lindex $pending $i]
        if {[info exists hop($net)]} continue
        set hop($net) 1
        foreach bterm [$net getBTerms] {
            if {[info exists launched($bterm)] && [$bterm getIoType] eq "INPUT"} { lappend sources $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[info exists ::stop($inst)]} {
                if {[info exists launched($inst)]} { lappend sources $inst }
                continue
            }
            set cells($inst) 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [info exists forward([$input getNet])]} { lappend pending [$input getNet] }
            }
        }
    }
    list [lsort -unique $sources] [lmap term $reached { set target($term) }] [array names hop] [array names cells]
}

# Wire length by layer, summed over the segments of the routed paths, in total and inside the
# keep-out. Vias change the layer only, and the short extensions at the path ends are left out.
# One decoder is reused for every wire, because OpenROAD crashed when decoders were deleted and
# made anew.
set decoder [odb::dbWireDecoder]
proc layer_lengths {wire} {
    lassign $::keepout kx1 ky1 kx2 ky2
    set lengths {}
    set inside {}
    set decoder $::decoder
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $last]} {
                lassign $last x0 y0
                dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
                set low_x [expr {max(min($x, $x0), $kx1)}]
                set high_x [expr {min(max($x, $x0), $kx2)}]
                set low_y [expr {max(min($y, $y0), $ky1)}]
                set high_y [expr {min(max($y, $y0), $ky2)}]
                if {$high_x >= $low_x && $high_y >= $low_y && $high_x - $low_x + $high_y - $low_y > 0} {
                    dict incr inside $layer [expr {$high_x - $low_x + $high_y - $low_y}]
                }
            }
            set last [list $x $y]
        }
    }
    list $lengths $inside
}

# A net faces the keep-out when the box around its pins overlaps it, so that a straight route
# could meet it. Such a net either has wire over the keep-out or goes around it.
proc faces_keepout {net} {
    lassign $::keepout kx1 ky1 kx2 ky2
    set xs {}
    set ys {}
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0 }
    expr {[tcl::mathfunc::min {*}$xs] < $kx2 && [tcl::mathfunc::max {*}$xs] > $kx1 &&
          [tcl::mathfunc::min {*}$ys] < $ky2 && [tcl::mathfunc::max {*}$ys] > $ky1}
}

proc worst_slack {args} {
    set slacks [lmap path [find_timing_paths {*}$args -path_delay max -scenes func_ss -group_path_count 1] { $path slack }]
    if {![llength $slacks]} { return none }
    format %.1f [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]
}

# A station stage counts its bus_station instances, one per quadrant.
proc stage_row {bus label members} {
    set instances {}
    foreach member $members {
        if {[string match *BTerm $member]} continue
        if {[regexp {^(.*_station)\.} [string map {\\ {}} [$member getName]] -> instance]} { lappend instances $instance }
    }
    list stage $bus $label [llength $members] [llength [lsort -unique $instances]]
}

# one row per hop
set rows {}
set table {}
set unmeasured {}
foreach {bus stages} $buses {
    lassign [lindex $stages 0] from
    set launch [stage_members $bus $from [lrange [lindex $stages 0] 1 end]]
    lappend table [stage_row $bus $from $launch]
    foreach stage [lrange $stages 1 end] {
        set label [lindex $stage 0]
        set capture [stage_members $bus $label [lrange $stage 1 end]]
        lappend table [stage_row $bus $label $capture]
        set hop_name "$from -> $label"
        lassign [trace_hop $launch $capture] bits ends nets cells
        if {![llength $ends]} { error "bus $bus, hop $hop_name: no path from $from reaches $label" }

        set counts {repeaters 0 hold 0 logic 0}
        foreach inst $cells {
            switch -regexp -- [[$inst getMaster] getName] {
                {^(BUF|INV)} { dict incr counts repeaters }
                {^HB} { dict incr counts hold }
                default { dict incr counts logic }
            }
        }

        set lengths {}
        set by_layer {}
        set over_layer {}
        set facing 0
        set over 0
        foreach net $nets {
            if {[$net getWire] eq "NULL"} continue
            lassign [layer_lengths [$net getWire]] parts inside
            lappend lengths [expr {[tcl::mathop::+ 0 {*}[dict values $parts]] / double($microns)}]
            dict for {layer part} $parts { dict incr by_layer $layer $part }
            dict for {layer part} $inside { dict incr over_layer $layer $part }
            if {[faces_keepout $net]} {
                incr facing
                if {[dict size $inside]} { incr over }
            }
        }
        if {[llength $lengths] < [llength $nets]} {
            lappend unmeasured "$bus, $hop_name: [expr {[llength $nets] - [llength $lengths]}] of [llength $nets] nets have no routed wire"
        }
        set layer_total [tcl::mathop::+ 0 {*}[dict values $by_layer]]
        set layers {}
        foreach layer [lsort -dictionary [dict keys $by_layer]] {
            set share [expr {round(100.0 * [dict get $by_layer $layer] / $layer_total)}]
            if {$share >= 5} { lappend layers $layer:$share }
        }

        set from_objects [lmap member $bits { expr {[string match *BTerm $member] ? [get_ports [$member getName]] : [get_cells [$member getName]]} }]
        set to_objects [lmap end $ends { expr {[string match */* $end] ? [get_pins $end] : [get_ports $end]} }]
        set hop_slack [worst_slack -from $from_objects -to $to_objects]
        set end_slack [worst_slack -to $to_objects]
        if {$hop_slack eq "none"} { lappend unmeasured "$bus, $hop_name: no constrained path from $from to $label" }

        set width [expr {min([llength $bits], [llength $ends])}]
        set longest [format %.1f [tcl::mathfunc::max 0 {*}$lengths]]
        set mean [format %.1f [expr {[tcl::mathop::+ 0 {*}$lengths] / max([llength $lengths], 1)}]]
        lappend rows [list $bus $hop_name $width [llength $bits] [llength $ends] \
            [llength $nets] [join $layers " "] {*}[dict values $counts] $longest $mean $hop_slack $end_slack]
        set wire_by_layer [lmap layer [lsort -dictionary [dict keys $by_layer]] {
            format %s:%.1f $layer [expr {[dict get $by_layer $layer] / double($microns)}]
        }]
        set over_lengths [lmap layer [lsort -dictionary [dict keys $over_layer]] {
            format %s:%.1f $layer [expr {[dict get $over_layer $layer] / double($microns)}]
        }]
        lappend table [list hop $bus $from $label $width [llength $bits] [llength $ends] [llength $nets] \
            {*}[dict values $counts] $longest $mean [join $wire_by_layer " "] \
            $hop_slack $end_slack $facing $over [join $over_lengths " "]]
        set from $label
        set launch $capture
    }
}

# paths from an input port straight to an output port, which the neighbours would have to budget
set through [llength [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay max \
    -scenes func_ss -group_path_count 1000 -unconstrained]]

# report
set out [open $build_dir/reports/bus_plan.txt w]
puts $out "Routed bus plan of [$block getName] from $layout_file and final.spef, setup at func_ss in ps, lengths in um"
puts $out ""
set format "%-15s %-18s %5s %5s %5s %5s  %-38s %4s %4s %5s %7s %6s %7s %7s"
puts $out [format $format bus hop width from to nets "layers (% of wire)" rep hold logic longest mean hop end]
foreach row $rows { puts $out [format $format {*}$row] }
puts $out ""
puts $out "from: launch registers or input ports with a path to the capture stage; to: capture pins reached"
puts $out "width: the smaller of from and to, so that a broadcast counts its source and a merge its destination"
puts $out "rep: buffers and inverters; hold: hold delay cells; logic: other cells on the hop's paths"
puts $out "hop: worst slack of paths from the launch stage; end: worst slack of any path into the same pins"
if {[llength $unmeasured]} {
    puts $out ""
    puts $out "Not measured:"
    foreach line $unmeasured { puts $out "  $line" }
}
close $out

# The same figures, tab-separated, for the bus plan document.
set out [open $build_dir/reports/bus_plan.tsv w]
puts $out [join [list layout [$block getName] $layout_file final.spef func_ss] \t]
puts $out [join [concat keepout [lmap value $keepout { format %.2f [expr {$value / double($microns)}] }]] \t]
foreach row $table { puts $out [join $row \t] }
puts $out "through\t$through"
foreach line $unmeasured { puts $out "unmeasured\t$line" }
close $out
puts [read [set in [open $build_dir/reports/bus_plan.txt]]][close $in]
