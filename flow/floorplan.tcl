# Floorplan of primula: outline, rows, tracks, macros, keep-out, bank fences and pins

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

load_kit
read_verilog $build_dir/synth.v
link_design primula
read_sdc $func_sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc plain_name {inst} { string map {\\ {}} [$inst getName] }
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# area of the scan-inserted netlist
proc scan_area {inst} {
    lassign $::scan_twins plain_flop scan_flop
    set master [$inst getMaster]
    if {[regexp "^${plain_flop}_(.*)$" [$master getName] -> flavour]} {
        set master [[ord::get_db] findMaster ${scan_flop}_$flavour]
    }
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [scan_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [scan_area $inst]}]
    }
}

# flow-state banks
set bank_macros {}
foreach inst [$block getInsts] {
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.u_ram_(lo|hi)\.u_macro$} [plain_name $inst] -> bank half]} {
        dict set bank_macros $bank $half $inst
    }
}
set bank_count [dict size $bank_macros]
dict for {bank halves} $bank_macros {
    if {[dict size $halves] != 2} { error "bank $bank has only RAM_[dict keys $halves] in the netlist" }
}
if {$bank_count != 8 && $bank_count != 16} { error "the netlist has $bank_count banks" }
if {[info exists ::env(NUM_BANKS)] && $::env(NUM_BANKS) != $bank_count} {
    error "the netlist has $bank_count banks, but NUM_BANKS is $::env(NUM_BANKS)"
}

# outline
lassign [set die_size_$bank_count] die_width die_height
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "utilization: cells %.1f um2 (scan flops counted), macros %.1f um2, core %.1f um2, %.2f%%" \
    $cell_area $macro_area [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# bank tiles
# Each tile holds RAM_lo mirrored and RAM_hi upright, so both pin edges face the channel between them.
# place_macro moves a macro by up to half an M4 pitch to put its pins on tracks, so the rows
# are aimed that far inside the core to stay flush without crossing its edge.
set snap_allowance [expr {[um [[$tech findLayer M4] getPitch]] / 2.0}]
set ram_master [[dict get $bank_macros 0 lo] getMaster]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
set tile_width [expr {2.0 * $ram_width + $bank_channel_width}]

# Tiles abut from the west edge. A tile whose channel would pass under the keep-out's columns
# moves east of the keep-out with the tiles after it, since the keep-out would cut its fence's
# mouth to a narrow strip and crowd the bank's routes around the keep-out's corner.
set keepout_left [expr {[lindex $keepout_origin 0] * $die_width}]
set keepout_right [expr {$keepout_left + [lindex $keepout_size 0]}]
set tile_lefts {}
set next_left $core_left
for {set row_bank 0} {$row_bank < $bank_count / 2} {incr row_bank} {
    set channel_left [expr {$next_left + $ram_width}]
    if {$channel_left + $bank_channel_width > $keepout_left && $channel_left < $keepout_right} {
        set next_left [expr {$keepout_right + $keepout_row_margin}]
    }
    lappend tile_lefts $next_left
    set next_left [expr {$next_left + $tile_width}]
}
set row_length [expr {$next_left - $core_left}]
dict for {bank halves} $bank_macros {
    set row_bank [expr {$bank % ($bank_count / 2)}]
    set tile_left [lindex $tile_lefts $row_bank]
    if {$bank < $bank_count / 2} {
        set tile_bottom [expr {$core_bottom + $snap_allowance}]
    } else {
        set tile_bottom [expr {$core_top - $ram_height - $snap_allowance}]
    }
    place_macro -macro_name [[dict get $halves lo] getName] -location [list $tile_left $tile_bottom] -orientation MY
    place_macro -macro_name [[dict get $halves hi] getName] \
        -location [list [expr {$tile_left + $ram_width + $bank_channel_width}] $tile_bottom] -orientation R0
    dict set bank_tiles $bank [list $tile_left [um [lindex [[dict get $halves lo] getLocation] 1]]]
}

# copy buffer
# Column c of both groups (macros c and c + 8) forms one facing pair, so one 64-bit slice of the
# beat stays local. Pairs 0 to 3 stack in the west column and 4 to 7 in the east column.
set copy_macros {}
foreach inst [$block getInsts] {
    if {[regexp {^u_copy_buffer\.g_ram\[(\d+)\]\.u_ram\.u_macro$} [plain_name $inst] -> index]} {
        dict set copy_macros $index $inst
    }
}
if {[dict size $copy_macros] != 16} { error "the netlist has [dict size $copy_macros] copy-buffer macros" }
set file_master [[dict get $copy_macros 0] getMaster]
set file_width [um [$file_master getWidth]]
set file_height [um [$file_master getHeight]]
set pair_width [expr {2.0 * $file_width + $copy_channel_width}]

# The register file pins stand 24 nm from the ends of the macro's own supply bars, so the router
# reaches them cleanly only where the vertical tracks meet the pin edge as they do at the east
# pair. The west pair therefore stands a whole number of M3, M5 and M7 track steps further west.
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
set track_step 1
foreach layer_name {M3 M5 M7} {
    set pitch [[$tech findLayer $layer_name] getPitch]
    set track_step [expr {$track_step * $pitch / [gcd $track_step $pitch]}]
}
set pair_pitch [expr {ceil($pair_width / [um $track_step]) * [um $track_step]}]
set column_width [expr {$pair_pitch + $pair_width}]
set column_left [expr {$core_right - $column_width}]

# The pairs also keep the absolute place against those tracks that routed clean: the pin edge of
# each upright register file stands 568 nm past a multiple of the common track step.
set pin_edge_phase 568
set upright_left [expr {$column_left + $pair_pitch + $file_width + $copy_channel_width}]
set column_left [expr {$column_left - [um [expr {([dbu $upright_left] - $pin_edge_phase) % $track_step}]]}]
set column_bottom [expr {($core_bottom + $core_top) / 2.0 - 2.0 * $file_height}]
if {$column_left < $core_left + $row_length} {
    error [format "copy-buffer column at x %.2f overlaps the bank rows, which end at %.2f" $column_left [expr {$core_left + $row_length}]]
}
for {set column 0} {$column < 8} {incr column} {
    set pair_left [expr {$column_left + ($column / 4) * $pair_pitch}]
    set pair_bottom [expr {$column_bottom + ($column % 4) * $file_height}]
    place_macro -macro_name [[dict get $copy_macros $column] getName] -location [list $pair_left $pair_bottom] -orientation MY
    place_macro -macro_name [[dict get $copy_macros [expr {$column + 8}]] getName] \
        -location [list [expr {$pair_left + $file_width + $copy_channel_width}] $pair_bottom] -orientation R0
}
dict for {index inst} $copy_macros {
    if {$index < 8} continue
    set phase [expr {[lindex [$inst getLocation] 0] % $track_step}]
    if {$phase != $pin_edge_phase} { error "register file $index stands $phase nm past the track step, not $pin_edge_phase" }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# keep-out
set keepout_bottom [expr {[lindex $keepout_origin 1] * $die_height}]
set keepout_top [expr {$keepout_bottom + [lindex $keepout_size 1]}]
create_blockage -region [list $keepout_left $keepout_bottom $keepout_right $keepout_top]

# Routes that pass the keep-out crowd its edges, where M2 and M4 end, so global placement puts
# no cells in a band around it and leaves those tracks to the routes. The band is soft, so the
# taps in it stay legal and legalization may still use it.
create_blockage -region [list [expr {$keepout_left - $keepout_halo}] [expr {$keepout_bottom - $keepout_halo}] \
    [expr {$keepout_right + $keepout_halo}] [expr {$keepout_top + $keepout_halo}]] -soft

# At eight banks, routes from the middle band to the western banks turn round the keep-out's west
# corners through the corners of the fences of banks 2 and 6. Global placement leaves a 12 um band
# below and above the halo there empty as well (global route overflow 5 tracks in run 17, 1 in
# run 18). The 16-bank band is wide enough that its fences stop well short of the keep-out.
if {$bank_count == 8} {
    foreach {bottom top} [list [expr {$keepout_bottom - $keepout_halo - 12.0}] [expr {$keepout_bottom - $keepout_halo}] \
        [expr {$keepout_top + $keepout_halo}] [expr {$keepout_top + $keepout_halo + 12.0}]] {
        create_blockage -region [list [expr {$keepout_left - 5.0}] $bottom [expr {$keepout_left + 6.0}] $top] -soft
    }
}
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [dbu $keepout_left] [dbu $keepout_bottom] [dbu $keepout_right] [dbu $keepout_top]
}
puts [format "keep-out: %.3f %.3f %.3f %.3f um" $keepout_left $keepout_bottom $keepout_right $keepout_top]

# Rows are split around the keep-out, so that no tap, end cap or rail lands in it. The gap is
# wider than the keep-out by a margin, since rails right at its edge can't reach the straps
# through the blocked M3 and M4.
set gap_left [expr {$keepout_left - $keepout_row_margin}]
set gap_bottom [expr {$keepout_bottom - $keepout_row_margin}]
set gap_right [expr {$keepout_right + $keepout_row_margin}]
set gap_top [expr {$keepout_top + $keepout_row_margin}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $gap_bottom] || [$box yMin] >= [dbu $gap_top]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set row_bottom [$box yMin]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set site_step [$site getWidth]
    odb::dbRow_destroy $row
    set left_sites [expr {([dbu $gap_left] - $row_left) / $site_step}]
    set right_start [expr {$row_left + int(ceil(double([dbu $gap_right] - $row_left) / $site_step)) * $site_step}]
    set right_sites [expr {($row_right - $right_start) / $site_step}]
    odb::dbRow_create $block ${name}_west $site $row_left $row_bottom $orient HORIZONTAL $left_sites $site_step
    odb::dbRow_create $block ${name}_east $site $right_start $row_bottom $orient HORIZONTAL $right_sites $site_step
}

# bank fences
# Each bank's logic is fenced into its channel and a box at the channel's mouth, sized from the
# bank's own cell area so that the fence is filled to the planned density.
set bank_area {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.} [plain_name $inst] -> bank]} {
        dict lappend bank_members $bank $inst
        if {![dict exists $bank_area $bank]} { dict set bank_area $bank 0.0 }
        dict set bank_area $bank [expr {[dict get $bank_area $bank] + [scan_area $inst]}]
    }
}
set channel_area [expr {$bank_channel_width * $ram_height}]

# Pieces of a box {x1 y1 x2 y2} that lie outside a hole.
proc box_minus {box hole} {
    lassign $box x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} { return [list $box] }
    set pieces {}
    if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
    if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
    set top [expr {min($y2, $hy2)}]
    set bottom [expr {max($y1, $hy1)}]
    if {$hx1 > $x1} { lappend pieces [list $x1 $bottom $hx1 $top] }
    if {$hx2 < $x2} { lappend pieces [list $hx2 $bottom $x2 $top] }
    return $pieces
}

proc boxes_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    return $area
}

# The mouth box grows row by row until channel and mouth hold the bank at the fence density,
# leaving out what the keep-out takes.
set keepout_gap [list $gap_left $gap_bottom $gap_right $gap_top]
set mouth_reach {}
dict for {bank tile} $bank_tiles {
    lassign $tile tile_left tile_bottom
    set fence_area [expr {max($fence_least_area, [dict get $bank_area $bank] / $fence_density)}]
    set channel_left [expr {$tile_left + $ram_width}]
    set channel_right [expr {$channel_left + $bank_channel_width}]
    set south [expr {$bank < $bank_count / 2}]
    set mouth_height 0.0
    set pieces {}
    while {$channel_area + [boxes_area $pieces] < $fence_area} {
        set mouth_height [expr {$mouth_height + $row_height}]
        if {$south} {
            set mouth [list $tile_left [expr {$tile_bottom + $ram_height}] [expr {$tile_left + $tile_width}] [expr {$tile_bottom + $ram_height + $mouth_height}]]
        } else {
            set mouth [list $tile_left [expr {$tile_bottom - $mouth_height}] [expr {$tile_left + $tile_width}] $tile_bottom]
        }
        set pieces [box_minus $mouth $keepout_gap]
    }
    dict set mouth_reach $bank [expr {$south ? [lindex $mouth 3] : [lindex $mouth 1]}]

    set region [odb::dbRegion_create $block bank_$bank]
    odb::dbBox_create $region [dbu $channel_left] [dbu $tile_bottom] [dbu $channel_right] [dbu [expr {$tile_bottom + $ram_height}]]
    foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
    set group [odb::dbGroup_create $region bank_$bank]
    foreach inst [dict get $bank_members $bank] { $group addInst $inst }
    puts [format "fence bank_%d: %d cells, %.1f um2 of cells in %.1f um2, reaching %.2f um into the core" $bank \
        [llength [dict get $bank_members $bank]] [dict get $bank_area $bank] \
        [expr {$channel_area + [boxes_area $pieces]}] $mouth_height]
}

# The two rows of fences must leave the middle band open between them.
set half [expr {$bank_count / 2}]
for {set column 0} {$column < $half} {incr column} {
    set gap [expr {[dict get $mouth_reach [expr {$column + $half}]] - [dict get $mouth_reach $column]}]
    if {$gap < $fence_least_gap} {
        error [format "fences of banks %d and %d leave %.2f um between them" $column [expr {$column + $half}] $gap]
    }
}

# pins
# Pins are spread evenly over an edge segment on alternating layers, each snapped to its layer's
# track. Where a macro lies under the segment only the upper layer is used, since the macros block M1 to M4.
proc track_position {layer_name axis position} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "x"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    }
    set index [expr {round(([dbu $position] - $origin) / double($step))}]
    um [expr {$origin + $index * $step}]
}

proc place_edge_pins {ports edge start end layers} {
    global die_width die_height
    set count [llength $ports]
    if {$count == 0} return
    set room [expr {$end - $start}]
    set step [expr {$room / $count}]
    foreach layer_name $layers {
        set pitch [um [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
        if {$step * [llength $layers] < 2.0 * $pitch} {
            error [format "%d pins need more than %.2f um on the %s edge" $count $room $edge]
        }
    }
    set index 0
    foreach port $ports {
        set along [expr {$start + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list [track_position $layer x $along] $die_height] }
            south { set location [list [track_position $layer x $along] 0] }
            east  { set location [list $die_width [track_position $layer y $along]] }
            west  { set location [list 0 [track_position $layer y $along]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus_ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# West edge: descriptors below the middle of the band, verdicts above it, clear of both bank rows.
# At 16 banks they also keep clear of the fences, which leave a wide band open between them, so
# that the intake and verdict registers beside the pins need not go round the fences of banks 0 and 8.
set band_bottom [expr {$core_bottom + $ram_height + 2.0}]
set band_top [expr {$core_top - $ram_height - 2.0}]
if {$bank_count == 16} {
    set band_bottom [expr {[dict get $mouth_reach 0] + 2.0}]
    set band_top [expr {[dict get $mouth_reach [expr {$bank_count / 2}]] - 2.0}]
}
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set west_in [concat desc_valid desc_ready [bus_ports desc_data*]]
set west_out [concat verdict_valid [bus_ports verdict_data*]]
place_edge_pins $west_in west $band_bottom [expr {$band_middle + 4.0}] {M4 M6}
place_edge_pins $west_out west [expr {$band_middle + 6.0}] $band_top {M4 M6}

# East edge: request and read data over the copy-buffer column, on M6 only. Slice c of the
# read data lines up with its facing pair.
set east_ports [concat pb_req_valid pb_req_ready [bus_ports pb_req_data*] pb_rd_tvalid pb_rd_tready pb_rd_tlast [bus_ports pb_rd_tid*]]
place_edge_pins $east_ports east [expr {$column_bottom - 14.0}] [expr {$column_bottom - 1.0}] {M4 M6}
for {set column 0} {$column < 8} {incr column} {
    set slice {}
    for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} { lappend slice "pb_rd_tdata\[$bit\]" }
    set half [expr {($column / 4) * $file_height / 2.0}]
    set slice_bottom [expr {$column_bottom + ($column % 4) * $file_height + $half}]
    place_edge_pins $slice east [expr {$slice_bottom + 0.5}] [expr {$slice_bottom + $file_height / 2.0 - 0.5}] {M6}
}

# North edge: the mirror stream above the copy-buffer column, clear of the north bank row.
set north_start [expr {max($core_left + $row_length + 1.0, $column_left - $column_pin_reach)}]
set north_ports [concat mir_tvalid mir_tready mir_tlast [bus_ports mir_tdest*] [bus_ports mir_tkeep*] [bus_ports mir_tdata*]]
place_edge_pins $north_ports north $north_start [expr {$die_width - 1.0}] {M5 M7}

# South edge: records below the copy-buffer column, the clock at the centre with reset and scan enable
# beside it, and each chain's scan pins over the strip of the core that it serves.
set rec_ports [concat rec_tvalid rec_tready [bus_ports rec_tdata*]]
place_edge_pins $rec_ports south $north_start [expr {$die_width - 1.0}] {M5 M7}
place_pin -pin_name clk -layer M7 -location [list [track_position M7 x [expr {$die_width / 2.0}]] 0] -force_to_die_boundary
place_edge_pins {rst_n} south [expr {$die_width / 2.0 - 3.0}] [expr {$die_width / 2.0 - 1.0}] {M7}
place_edge_pins {scan_en} south [expr {$die_width / 2.0 + 1.0}] [expr {$die_width / 2.0 + 3.0}] {M7}
set strip_width [expr {($north_start - 1.0 - $core_left) / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set strip_left [expr {$core_left + $chain * $strip_width}]
    place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south \
        [expr {$strip_left + 0.25 * $strip_width}] [expr {$strip_left + 0.75 * $strip_width}] {M7}
}

# bus stations
# At 16 banks each quadrant's stations are fenced where the wire on either side of them is about
# equally long. Left to the placer they gather at the hub, and the hop to the far banks carries
# all of its length after them. The dispatch root is fenced as well, since the stations' centroid
# falls in the keep-out and would push the root to whichever side of it the placement draw gives.
proc snap_down {value origin step} { expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step} }
proc snap_up {value origin step} { expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step} }

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc box_center {box} {
    lassign $box x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]
}

# x on the line at height y where a point is as far from one end as from the other
proc balance_x {from to y} {
    lassign $from x1 y1
    lassign $to x2 y2
    set x [expr {($x1 + $x2) / 2.0 + ($x2 >= $x1 ? 1.0 : -1.0) * (abs($y - $y2) - abs($y - $y1)) / 2.0}]
    expr {min(max($x, min($x1, $x2)), max($x1, $x2))}
}

# cells whose names match one of the patterns, and their area as scan flops
proc pattern_cells {name patterns} {
    set members {}
    set area 0.0
    foreach inst [$::block getInsts] {
        set inst_name [plain_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                lappend members $inst
                set area [expr {$area + [scan_area $inst]}]
                break
            }
        }
    }
    if {![llength $members]} { error "$name has no cells named $patterns" }
    list $members $area
}

# A square of whole rows and sites that holds the area at the fence density.
proc fence_size {area} {
    global fence_density row_height site_width
    set height [expr {ceil(sqrt($area / $fence_density) / $row_height) * $row_height}]
    set width [expr {ceil($area / $fence_density / $height / $site_width) * $site_width}]
    list $width $height
}

proc fence_cells {name box members area} {
    global block core_left core_bottom core_right core_top fenced_boxes keepout_halo_box
    lassign $box x1 y1 x2 y2
    if {$x1 < $core_left || $y1 < $core_bottom || $x2 > $core_right || $y2 > $core_top} {
        error [format "%s at %.2f %.2f %.2f %.2f leaves the core" $name {*}$box]
    }
    foreach other [concat [list $keepout_halo_box] [dict values $fenced_boxes]] {
        if {[box_minus $box $other] ne [list $box]} {
            error [format "%s at %.2f %.2f %.2f %.2f meets the keep-out or another fence" $name {*}$box]
        }
    }
    dict set fenced_boxes $name $box
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "fence %s: %d cells, %.1f um2 in %.2f %.2f %.2f %.2f" $name [llength $members] $area {*}$box]
}

# A station stands in the band just off its quadrant's fences, centred on x. One that meets a
# fence placed before it moves east past it.
proc fence_station {name patterns center_x y side} {
    global site_width core_left core_bottom row_height fenced_boxes
    lassign [pattern_cells $name $patterns] members area
    lassign [fence_size $area] width height
    set x1 [snap_down [expr {$center_x - $width / 2.0}] $core_left $site_width]
    if {$side eq "south"} {
        set y1 [snap_up $y $core_bottom $row_height]
    } else {
        set y1 [expr {[snap_down $y $core_bottom $row_height] - $height}]
    }
    set box [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]
    dict for {other other_box} $fenced_boxes {
        if {[box_minus $box $other_box] ne [list $box]} {
            set x1 [expr {[lindex $other_box 2] + $site_width}]
            set box [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]
            puts "station $name moves east of $other"
        }
    }
    fence_cells $name $box $members $area
}

if {$bank_count == 16} {
    set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set fenced_boxes {}
    set keepout_halo_box [list [expr {$keepout_left - $keepout_halo}] [expr {$keepout_bottom - $keepout_halo}] \
        [expr {$keepout_right + $keepout_halo}] [expr {$keepout_top + $keepout_halo}]]

    # Each bank is reached at the middle of its fence's mouth.
    set mouths {}
    dict for {bank tile} $bank_tiles {
        dict set mouths $bank [list [expr {[lindex $tile 0] + $ram_width + $bank_channel_width / 2.0}] [dict get $mouth_reach $bank]]
    }

    # dispatch root
    # The hub of the dispatch and return trees belongs at the banks' centroid. That lies in the
    # keep-out, so the root's registers stand against the keep-out's east side, toward the copy
    # buffer and the record pins.
    set hub_x [expr {[tcl::mathop::+ {*}[lmap point [dict values $mouths] {lindex $point 0}]] / $bank_count}]
    set hub_y [expr {[tcl::mathop::+ {*}[lmap point [dict values $mouths] {lindex $point 1}]] / $bank_count}]
    lassign [pattern_cells dispatch_root {u_dispatch.issue_* u_dispatch.product_* u_dispatch.random* u_dispatch.occupancy* \
        u_dispatch.entered* u_dispatch.in_flight*}] members area
    lassign [fence_size $area] width height
    if {[box_minus [list $hub_x $hub_y $hub_x $hub_y] $keepout_halo_box] eq {}} {
        set x1 [snap_up [lindex $keepout_halo_box 2] $core_left $site_width]
    } else {
        set x1 [snap_down [expr {$hub_x - $width / 2.0}] $core_left $site_width]
    }
    set y1 [snap_down [expr {$hub_y - $height / 2.0}] $core_bottom $row_height]
    fence_cells dispatch_root [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]] $members $area
    set hub [box_center [dict get $fenced_boxes dispatch_root]]

    # Records leave the band's south edge toward the middle of the record pins.
    set record_end [list [expr {($north_start + $die_width) / 2.0}] [dict get $mouth_reach 0]]
    puts [format "stations: hub at %.2f %.2f, records leave at %.2f %.2f" {*}$hub {*}$record_end]

    # Command, time base and return stations sit between the hub and the quadrant's bank farthest
    # from it, the record station between the record pins and the bank farthest from them.
    for {set quadrant 0} {$quadrant < $bank_count / 4} {incr quadrant} {
        set banks [list [expr {4 * $quadrant}] [expr {4 * $quadrant + 1}] [expr {4 * $quadrant + 2}] [expr {4 * $quadrant + 3}]]
        set south [expr {[lindex $banks 0] < $bank_count / 2}]
        set reaches [lmap bank $banks {dict get $mouth_reach $bank}]
        if {$south} {
            set y [expr {[tcl::mathfunc::max {*}$reaches] + $station_gap}]
        } else {
            set y [expr {[tcl::mathfunc::min {*}$reaches] - $station_gap}]
        }
        set side [expr {$south ? "south" : "north"}]

        set far [lindex [lsort -real -decreasing -index 0 [lmap bank $banks {list [distance $hub [dict get $mouths $bank]] $bank}]] 0 1]
        fence_station station_q$quadrant [list u_dispatch.g_quadrant\\\[$quadrant\\\].u_cmd_station.* \
            u_config_regs.g_quadrant\\\[$quadrant\\\].u_time_station.* u_verdict_merge.g_quadrant\\\[$quadrant\\\].u_return_station.*] \
            [balance_x $hub [dict get $mouths $far] $y] $y $side

        set far [lindex [lsort -real -decreasing -index 0 [lmap bank $banks {list [distance $record_end [dict get $mouths $bank]] $bank}]] 0 1]
        fence_station record_station_q$quadrant [list u_record_export.g_quadrant\\\[$quadrant\\\].u_record_station.*] \
            [balance_x [dict get $mouths $far] $record_end $y] $y $side
    }

    # The verdict station stands halfway between the hub and the verdict pins.
    set verdict_point [list $core_left [expr {($band_middle + 6.0 + $band_top) / 2.0}]]
    set y [expr {([lindex $hub 1] + [lindex $verdict_point 1]) / 2.0}]
    fence_station verdict_station [list u_verdict_merge.u_verdict_station.*] [balance_x $hub $verdict_point $y] $y south
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: [lrange $unplaced 0 9]" }

write_db $build_dir/floorplan.odb
