# Scan insertion of primula: flop swap, a rough placement and chains stitched by location

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# flop swap
# Each DFFHQNx1 becomes the SDFHx1 of the same threshold flavour. The two masters differ in pin
# count, which swapMaster refuses, so the flop is made anew under its own name, on its own nets
# and in its own fence.
lassign $scan_twins plain_flop scan_flop
set scan_en_net [port_net scan_en]
set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp "^${plain_flop}_(.*)$" [[$inst getMaster] getName] -> flavour]} { lappend plain_flops [list $inst $flavour] }
}
foreach entry $plain_flops {
    lassign $entry inst flavour
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster ${scan_flop}_$flavour] $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_en_net
    if {$group ne "NULL"} { $group addInst $scan_inst }
}
puts "scan: [llength $plain_flops] flops swapped to $scan_flop"

set plain_left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ${scan_flop}_* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain_left "[plain_name $inst] ([$master getName])"
    }
}
if {[llength $plain_left]} { error "flops without a scan twin: [lrange $plain_left 0 9]" }

# rough placement for stitching
global_placement -skip_io -density $place_density -random_seed $place_seed

# chains
# Flops are shared out in equal numbers to strips from west to east. A chain runs north through
# the west half of its strip and back south through the east half, so it starts and ends at the
# south edge beside its own scan pins.
set flops {}
foreach inst [$block getInsts] {
    if {![string match ${scan_flop}_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [plain_name $inst]]
}
set flops [lsort -integer -index 1 [lsort -dictionary -index 3 $flops]]
set flop_count [llength $flops]
set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set north_going [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
    set south_going [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
    set order [concat $north_going $south_going]

    set previous_net [port_net "scan_in\[$chain\]"]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain_${chain}_[llength $order]_[lindex $entry 3]"]
            $output connect $previous_net
        }
        puts $chain_file "$chain [lindex $entry 3]"
    }

    # The RTL ties scan_out low, so its tie cell and any buffer after it go, unless they drive
    # something else, and the port joins the last flop's output.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$out_port getNet]
    $out_port disconnect
    while {$tied_net ne "NULL"} {
        set driver [$tied_net getFirstOutput]
        if {[llength [$tied_net getITerms]] > 1 || [llength [$tied_net getBTerms]] > 0} break
        odb::dbNet_destroy $tied_net
        set tied_net NULL
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match BUF* $master]} {
            set tied_net [[$cell findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            error "scan_out\[$chain\] is driven by $master, not a tie"
        }
        odb::dbInst_destroy $cell
    }
    $out_port connect $previous_net
    puts "scan: chain $chain has [llength $order] flops"
}
close $chain_file

write_verilog $build_dir/scan.v
write_db $build_dir/scan.odb
