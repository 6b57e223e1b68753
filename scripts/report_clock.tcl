# Clock arrivals of the final database by clock gate, and at the macros by owner

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set work_dir $::env(REPORT_WORK)

read_db $build_dir/finish.odb
set ::clock_tree_built 1
load_timing
read_spef $build_dir/final.spef

source scripts/clock_report.tcl
clock_report $work_dir/clock.txt

# Every macro hangs from the ungated tree. Its clock pins are grouped by the bank or copy-buffer
# pair that owns it, so that they can be set beside that owner's registers.
lassign [clock_sinks [[[ord::get_db_block] findBTerm clk] getNet]] groups
set owners {}
foreach pin_name [lsort -dictionary [dict get $groups macros]] {
    if {[regexp {^g_bank\\\[([0-9]+)\\\]\.u_bank\.} $pin_name -> bank]} {
        dict lappend owners "bank $bank" $pin_name
    } elseif {[regexp {^u_copy_buffer\.g_ram\\\[([0-9]+)\\\]\.} $pin_name -> index]} {
        dict lappend owners "copy-buffer pair [expr {$index % 8}]" $pin_name
    } else {
        error "macro clock pin $pin_name belongs to no bank or copy-buffer pair"
    }
}

set out [open $work_dir/macros.txt w]
foreach scene [sta::scenes] {
    puts $out "scene [$scene name]"
    dict for {owner pin_names} $owners {
        lassign [arrival_stats [$scene name] $pin_names] count first mean last
        puts $out [format "  macros of %-20s %3d  first %6.1f  mean %6.1f  last %6.1f" $owner $count $first $mean $last]
    }
}
close $out
puts "report_clock: done"
