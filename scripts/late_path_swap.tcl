# Threshold swaps on the late paths of a routed primula, sourced by flow/eco.tcl.
#
# swap_late_paths gives each logic cell of a path that keeps less than `margin` ps of setup slack at
# `scene` the next faster flavour of the same cell (R to L, then L to SL). The flavours of a cell
# share its footprint and pins, so no wire moves and nothing is routed again. After each round, a
# swapped cell through which a hold check of `hold_scenes` keeps less than `hold_floor` ps, or less
# than it kept before, takes its old flavour back. Registers, clock gates, macros, cells that are
# not to be used and the clock network stay as they are, so no clock pin changes. Returns the
# count of swaps kept.

proc late_path_faster_flavour {master} {
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> base]} { return ${base}L }
    if {[regexp {^(.*_ASAP7_75t_)L$} $master -> base]} { return ${base}SL }
    return ""
}

# worst hold slack through the outputs of a cell
proc late_path_hold_slack {cell scenes} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "output"} continue
        foreach path [find_timing_paths -path_delay min -through $pin -scenes $scenes -group_path_count 1] {
            set slack [get_property $path slack]
            if {$slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

proc swap_late_paths {scene margin hold_scenes hold_floor rounds} {
    global dont_use_cells
    set kept 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $margin]
        # cells of the late paths, each once, with the worst hold through its output before the swap
        set cells [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $cells $name]} continue
                set master [get_property $cell ref_name]
                if {[regexp {^(SDF|DFF|ICG|ASYNC|DHL|DLL|fake)} $master]} continue
                set faster [late_path_faster_flavour $master]
                if {$faster eq "" || [llength [get_lib_cells */$faster]] == 0} continue
                set skip 0
                foreach pattern $dont_use_cells {
                    if {[string match $pattern $faster]} { set skip 1 }
                }
                if {$skip} continue
                dict set cells $name [list $master $faster [late_path_hold_slack $cell $hold_scenes]]
            }
        }
        if {[dict size $cells] == 0} {
            puts "late path swap, round $round: [llength $paths] paths under $margin ps, no cell to swap"
            break
        }
        dict for {name entry} $cells {
            lassign $entry master faster
            replace_cell $name $faster
        }
        # take back the swaps that cost hold
        set back 0
        dict for {name entry} $cells {
            lassign $entry master faster before
            set after [late_path_hold_slack [get_cells $name] $hold_scenes]
            if {$after < $hold_floor && $after < $before} {
                replace_cell $name $master
                incr back
            }
        }
        set swapped [expr {[dict size $cells] - $back}]
        incr kept $swapped
        puts "late path swap, round $round: [llength $paths] paths under $margin ps,\
            [dict size $cells] cells swapped, $back taken back for hold"
        if {$swapped == 0} break
    }
    return $kept
}
