# Clock tree of primula, with the SRAM clock pins hung on the register tree, and timing repair

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/place.odb
load_timing
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set bank_count [llength [lsearch -all -regexp [lmap group [$block getGroups] {$group getName}] {^bank_\d+$}]]
if {$bank_count != 8 && $bank_count != 16} { error "the layout has $bank_count bank fences" }

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, balanced by an insertion delay
# they don't have. Their pins are taken off clk for the build and then get two buffers each,
# fed from the net two levels above the nearest leaf of the ungated register tree. The first
# stands beside the leaf's parent buffer and the second at the macro's pin, so the pair takes
# the place of those two levels and keeps the long wire off both the tree and the macro pin.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            dict lappend macro_pins [$inst getName] $iterm
            $iterm disconnect
        }
    }
}
puts "clock tree: [dict size $macro_pins] macros taken off the tree"

# Bank clock gates
# The placer puts a gate where its enable logic pulls it. With the four-entry record slot it put
# the gates of banks 4, 5 and 7 between their SRAMs, and the weak gate's long output net left bank
# 5's registers 88 ps after the rest. Moved to the centre of their registers, every bank's branch
# came 15 to 38 ps late. Each bank's gate therefore stands at the edge of its fence that faces the
# middle band, where the tree arrives, above the centre of its registers.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getGroup] eq "NULL"} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sum_x 0.0
    set count 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set sum_x [expr {$sum_x + [lindex [[$iterm getInst] getLocation] 0]}]
        incr count
    }
    if {!$count} continue
    set boxes [[[$inst getGroup] getRegion] getBoundaries]
    set low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set south [expr {($low + $high) / 2 < [[$block getCoreArea] yCenter]}]
    set edge [expr {$south ? $high : $low}]
    set x [expr {int($sum_x / $count)}]
    set nearest {}
    foreach box $boxes {
        if {($south && [$box yMax] != $edge) || (!$south && [$box yMin] != $edge)} continue
        set clamped [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
        if {$nearest eq {} || abs($clamped - $x) < abs($nearest - $x)} { set nearest $clamped }
    }
    set row [expr {int(round(0.27 * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
    $inst setLocation $nearest [expr {$south ? $edge - 2 * $row : $edge + $row}]
    incr moved_gates
}
detailed_placement
puts "clock tree: $moved_gates bank clock gates moved to the edge of their fences"

# The tree is built without timing, so that no skew is spent on purpose: port budgets and the
# port register checks count from the mean arrival.
set tree_buffers [set clock_tree_buffers_$bank_count]
clock_tree_synthesis -no_timing -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew \
    -sink_clustering_size $clock_cluster_size {*}[expr {[llength $tree_buffers] ? [list -buf_list $tree_buffers] : {}}]

# Leaf buffers whose registers all lie in one bank join that bank's fence at the centre of their
# registers. The tree builder legalizes its buffers outside the fences, and joining the fence alone
# left them at its edge: in run 15 a third of a bank's leaves drove 60 to 100 um of wire, and 32
# registers behind them missed the clock slew limit at TT.
proc fence_of_loads {inst} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return NULL }
    set groups {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        set group [[$iterm getInst] getGroup]
        dict set groups [expr {$group eq "NULL" ? "none" : [$group getName]}] 1
    }
    if {[dict size $groups] != 1 || [dict keys $groups] eq "none"} { return NULL }
    return [[ord::get_db_block] findGroup [dict keys $groups]]
}

proc load_centre {inst} {
    set output [$inst findITerm Y]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

set moved 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match clkbuf_leaf_* [$inst getName]]} continue
    set fence [fence_of_loads $inst]
    if {$fence ne "NULL"} {
        $fence addInst $inst
        $inst setLocation {*}[load_centre $inst]
        incr moved
    }
}
detailed_placement
puts "clock tree: $moved leaf buffers joined the fence of their registers at their centre"

# The tree builder legalizes its own buffers, and one above the leaves that it wanted inside a
# fence lands outside it, far away if there is no room at the fence's edge (a BUFx24 above a
# bank's leaves stood 101 um from their centre). A buffer that drives only one fence's buffers
# and lies more than 30 um from their centre joins the fence at that centre.
set reach [expr {30.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set rejoined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match clkbuf_* [$inst getName]]} continue
    set fence [fence_of_loads $inst]
    if {$fence eq "NULL"} continue
    lassign [load_centre $inst] centre_x centre_y
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach} continue
    $fence addInst $inst
    $inst setLocation $centre_x $centre_y
    puts "clock tree: [$inst getName] joins [$fence getName] at its loads, [format %.1f [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / [[ord::get_db_tech] getDbUnitsPerMicron]}]] um away"
    incr rejoined
}
if {$rejoined} { detailed_placement }
puts "clock tree: $rejoined buffers above the leaves joined the fence of their loads"

# Leaf nets of the ungated tree: nets reached from clk through buffers and inverters alone that
# clock at least one register.
proc ungated_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set clocks_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            set name [$master getName]
            if {[regexp {^(BUF|INV)} $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[$master isSequential] && ![string match ICG* $name]} {
                set clocks_register 1
            }
        }
        if {$clocks_register} { lappend leaves $net }
    }
    return $leaves
}

set leaf_drivers {}
foreach net [ungated_leaves [[$block findBTerm clk] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend leaf_drivers [$driver getInst] }
}
if {![llength $leaf_drivers]} { error "no leaf of the ungated clock tree found" }

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
dict for {name iterms} $macro_pins {
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq {} || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set source [[$nearest findITerm A] getNet]
    set parent [[$source getFirstOutput] getInst]
    if {[regexp {^BUF} [[$parent getMaster] getName]]} { set source [[$parent findITerm A] getNet] }
    lassign [$parent getLocation] parent_x parent_y

    set first [odb::dbInst_create $block $buffer_master macro_clock_buffer_${index}_0]
    set middle_net [odb::dbNet_create $block macro_clock_net_${index}_0]
    $middle_net setSigType CLOCK
    [$first findITerm A] connect $source
    [$first findITerm Y] connect $middle_net
    $first setLocation $parent_x $parent_y
    $first setPlacementStatus PLACED
    if {[$parent getGroup] ne "NULL"} { [$parent getGroup] addInst $first }

    set second [odb::dbInst_create $block $buffer_master macro_clock_buffer_${index}_1]
    set net [odb::dbNet_create $block macro_clock_net_${index}_1]
    $net setSigType CLOCK
    [$second findITerm A] connect $middle_net
    [$second findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $second setLocation $pin_x $pin_y
    $second setPlacementStatus PLACED
    # A bank's channel is inside its fence, so the buffer at its pin joins the fence.
    if {[regexp {^g_bank\\\[(\d+)\\\]} $name -> bank]} { [$block findGroup bank_$bank] addInst $second }
    puts [format "clock tree: %s on %s, %.1f um from the nearest leaf" $name [$source getName] [expr {$nearest_distance / 1000.0}]]
    incr index
}
global_connect
detailed_placement

# Port budgets follow the tree, so the constraints are read again now that it is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
source scripts/clock_report.tcl
source scripts/clock_balance.tcl

# SRAM clock pins
# At 16 banks the SRAMs of the north banks stand 57 to 87 um from the nearest ungated leaf, and
# their pairs brought them 17 to 33 ps after the registers. Hold repair then put up to four hold
# cells on paths into their write data, which missed setup by up to 37 ps after the detailed route.
# There each pair is fed from the tap and through the buffer that bring it nearest its target.
set macro_target [set macro_clock_target_$bank_count]
if {[llength $macro_target]} {
    puts "clock tree: [retime_macro_clocks func_ss $macro_target] macro clock pairs changed"
    detailed_placement
    estimate_parasitics -placement
}

# Clock-gate taps
# The tree builder balances gated branches coarsely, and in run 13 the registers behind the gates
# of banks 2, 3 and 6 came 20 to 40 ps after the ungated registers once routed. Each gate whose
# registers' mean lies more than 10 ps (6 ps at 16 banks) from the ungated mean on estimated wires
# is fed from another point of the tree now, ahead of timing repair, and the ECO stage balances what
# routing changes.
retap_clock_gates func_ss [set clock_gate_tolerance_$bank_count] 60 80 24
detailed_placement
read_constraints
estimate_parasitics -placement

# Port registers
# A register on a port path that lies further than 20 ps from the mean arrival at SS moves to a
# leaf of its own gate nearer the mean (sign-off allows 37 ps, and routing moves arrivals by some ps).
# At 16 banks an input register that misses setup from its port also moves to a leaf of the late
# band, where it has the slack behind it to spare.
balance_port_registers 20 [set port_late_band_$bank_count]
detailed_placement
estimate_parasitics -placement

report_stage cts_tree
clock_report $build_dir/reports/cts_tree_clock.txt

# timing repair at both corners, with the hold buffers freed
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_checks -path_delay max -scenes func_ss -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $build_dir/reports/cts_paths.txt
report_checks -path_delay min -scenes {func_ff scan_shift_ff} -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build_dir/reports/cts_hold_paths.txt
report_cts -out_file $build_dir/reports/cts_tree.txt
clock_report $build_dir/reports/cts_clock.txt

write_db $build_dir/cts.odb
