# Timing ECO of primula on the routed design: repair on extracted wires, then an incremental route

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/clock_eco.odb
set ::clock_tree_built 1
load_timing
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Port budgets count from the register whose clock arrives nearest the mean, and that pick is
# made when the constraints are read. Read before the extracted wires, it fell on another register
# than the one sign-off picks on its extracted wires, and the ECO repaired against the wrong
# reference (run 20: flow +10.9 ps, sign-off +7.4 ps on desc_valid). The constraints are therefore
# read again after every extraction, so that the pick is made on the extracted wires.
extract_rc $build_dir/eco_before.spef
read_constraints
report_stage eco_before

# Every repair runs, and each changes nothing where nothing misses. Nets whose cells were added,
# sized or moved are routed again by the incremental global and detailed route.
global_route -start_incremental

repair_design -case_ports
repair_scan_enable

# Repair can take an input port's buffer away and leave the port on logic. Each such port gets a
# buffer again, which then drives all of its loads. A delay cell left there counts as a buffer.
set block [ord::get_db_block]
set port_index 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name port_buffer_$port_index -net_name port_net_$port_index
    puts "eco: buffer put back on port [$bterm getName]"
    incr port_index
}

# Hold is repaired to 7 ps, so that at least 5 ps remain at FF once the new cells are routed,
# because a chip that times this block flat reads its hold 4 to 6 ps worse. Setup is repaired to
# 12 ps and hold repair keeps 8 ps of setup slack where it adds delay, so that the routed result
# keeps the 10 ps at SS that the block is signed off with. Setup repair here changes only the
# cells of failing paths: sizing every cell of the routed design took the wires off 7,200 nets in
# a trial, and the new route left setup 64 ps short.
repair_timing -setup -setup_margin 12 -few_cells
repair_timing -hold -hold_margin 7 -setup_margin 8

# Hold cells are weak, and one that drives a long wire can break the slew limit, so the
# electrical repair runs again behind them.
repair_design -case_ports

detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

extract_rc $build_dir/eco.spef
read_constraints

# At 16 banks the repair above ends once its steps gain less than they cost, and the new wires of
# its hold cells then left internal endpoints up to 1.9 ps short in sign-off (run 25). There the
# cells of every path under the repair's 12 ps take a faster threshold flavour of the same
# footprint, on the routed wires, unless that costs hold (scripts/late_path_swap.tcl). Eight banks
# meet the aim without it and keep the stage as it was.
set bank_count [llength [lsearch -all -regexp [lmap group [$block getGroups] {$group getName}] {^bank_\d+$}]]
if {$bank_count != 8 && $bank_count != 16} { error "the layout has $bank_count bank fences" }
if {$bank_count == 16} {
    source scripts/late_path_swap.tcl
    puts "eco: [swap_late_paths func_ss 12 {func_ff scan_shift_ff} $hold_margin 3] threshold swaps kept"
}
report_stage eco

write_db $build_dir/eco.odb
