# Layout settings of primula, by stage

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram_256x64.lef \
    $platform_dir/lef/fakeregfile_128x64.lef]
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib
set fast_libs {}
foreach lib $slow_libs { lappend fast_libs [string map {_SS_ _FF_} $lib] }
set typical_libs {}
foreach lib $slow_libs { lappend typical_libs [string map {_SS_ _TT_} $lib] }
set func_sdc constraints/func.sdc
set shift_sdc constraints/scan_shift.sdc
set rc_rules $platform_dir/rcx_patterns.rules
# cut resistance in ohms, from the platform's RC settings (V9 as V8)
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set site_name asap7sc7p5t
set row_height 0.27

# Small drive strengths are barred to ease routing. Repair may size a scan flop among the SDFH
# strengths, but adds no other flop, latch or clock gate.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# routing
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set top_supply_layer M9

# floorplan
# Each bank count has its own outline, picked by the bank count of the netlist. Its height is the
# smallest whole number of rows at which cells and macros fill at most 58% of the core, with W = 2H.
# Eight banks: the netlist of the frozen RTL. 16 banks: the first 16-bank synthesis, 35,615.5 um2
# of cells as scan flops and 26,966.0 um2 of macros (57.90%).
set die_size_8 {358.56 179.28}
set die_size_16 {468.18 234.09}
set target_utilization 0.58
set core_margin 1.08
set bank_channel_width 9.0
set copy_channel_width 6.28
set keepout_origin {0.35 0.45}
set keepout_size {30.0 30.0}
set keepout_layers {M1 M2 M3 M4}
set keepout_row_margin 2.16
set keepout_halo 6.0
set fence_density 0.73
set fence_least_area 800.0
set fence_least_gap 4.0
set column_pin_reach 10.0
set station_gap 4.0

# scan
set scan_chain_count 16
set scan_twins {DFFHQNx1 SDFHx1}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_halo 1.08

# power grid (width, pitch, offset in um)
set rail_width 0.018
set m5_strap {0.12 5.4 0.300}
# The M6 straps and the M9 straps each stand twice as dense as the rest, which the register-file
# column needs to keep its static drop under the limit.
set m6_strap {0.288 2.7 0.513}
set m8_strap {1.6 13.5 5.0}
set m9_strap {0.544 6.75 5.0}
set register_file_m5_strap {0.12 1.08 0.300}
set macro_grid_halo 1.0
set stack_cut_pitch {0.34 0.08}
set upper_cut_pitch 0.114

# placement
set place_density 0.70
set max_fanout 32
set place_seed 1

# clock tree (times in ps)
set clock_wire_layer M5
set clock_max_skew 25
set clock_sink_slew 40
set clock_cluster_size 16
# Each bank count has its own tree buffers and port-register band, picked by the bank count of the
# layout. The 16-bank trunk runs about 110 um further from the clock pin, and with the builder's own
# buffers it reached the bank gates 100 ps later than at eight banks, which every port path pays as
# OCV. Strong buffers alone bring the registers 68 ps earlier on estimated wires. The band (low and
# high in ps after the mean, the setup slack below which an input register joins it, and the
# farthest leaf in um) is the subject of balance_port_registers in scripts/clock_balance.tcl.
set clock_tree_buffers_8 {}
set clock_tree_buffers_16 {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set port_late_band_8 {}
set port_late_band_16 {4 10 20 40}
# SRAM clock pins after the ungated registers' mean (ps), aimed at by retime_macro_clocks where set
set macro_clock_target_8 {}
set macro_clock_target_16 5
# A gated group further than this from the ungated mean on estimated wires is retapped (ps). At 16
# banks groups 8 to 10 ps late on estimated wires came 10 to 12 ps late once routed.
set clock_gate_tolerance_8 10
set clock_gate_tolerance_16 6
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_R
set clock_repair_skew 25
set clock_repair_rounds 3
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin 5
set hold_margin 5

# routing
set layer_adjustments {M2 0.2 M3 0.15 M4 0.0 M5 0.05 M6 0.0 M7 0.05}
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# hand-off views
# One input and one output of each interface, whose arcs the read-back of each Liberty view compares
# with the block's own timing. The verdict interface has outputs only.
set view_probe_ports {desc_valid desc_ready verdict_valid pb_rd_tvalid pb_req_valid mir_tready mir_tvalid \
    rec_tready rec_tvalid}

# Every stage loads the same kit views.
proc load_kit {} {
    global tech_lef cell_lefs macro_lefs slow_libs
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib $slow_libs { read_liberty $lib }
}

# Stages from the clock tree on time both modes at both corners, one scene each.
proc load_timing {} {
    global slow_libs fast_libs platform_dir
    foreach lib $slow_libs { read_liberty $lib }
    foreach lib $fast_libs {
        if {$lib ni $slow_libs} { read_liberty $lib }
    }
    read_constraints
    source $platform_dir/setRC.tcl
}

proc read_constraints {} {
    global slow_libs fast_libs func_sdc shift_sdc
    foreach {mode sdc} [list scan_shift $shift_sdc func $func_sdc] {
        set_mode $mode
        read_sdc $sdc
        if {[lsearch [lmap scene [sta::scenes] {$scene name}] ${mode}_ss] < 0} {
            define_scene ${mode}_ss -mode $mode -liberty $slow_libs
            define_scene ${mode}_ff -mode $mode -liberty $fast_libs
        }
    }
}

# The functional constraints hold scan_en by case analysis, and the electrical repair would then
# leave weak cells on the long wires of its buffer tree. The tree is repaired with scan_en free in
# that mode too, and held again afterwards; the shift constraints leave it free and time it.
proc repair_scan_enable {} {
    set_mode func
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_mode func
    set_case_analysis 0 [get_ports scan_en]
}

# Slack of every scene, cell counts and threshold flavours, written for the run record.
proc report_stage {stage} {
    set report_dir $::env(BUILD_DIR)/reports
    file mkdir $report_dir
    set out [open $report_dir/${stage}_summary.txt w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [sta::worst_slack_scene $scene max]
        set hold [sta::worst_slack_scene $scene min]
        set tns [sta::total_negative_slack_scene_cmd $scene max]
        puts $out [format "%-14s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $name \
            [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
    }
    set flavours {L 0 R 0 SL 0}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
            dict incr flavours $flavour
            incr cells
        }
    }
    puts $out "cells $cells"
    dict for {flavour count} $flavours {
        puts $out [format "flavour %-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    close $out
    puts [read [set in [open $report_dir/${stage}_summary.txt]]][close $in]
}

# Extracted parasitics of the routed design, read into the session. The router's own extractor
# grounds about half of the coupling capacitance that openroad's extractor keeps, and on run 13
# that left hold at FF 3.1 ps better than the sign-off timing read it. The layout therefore goes
# out as a DEF to openroad's extractor, and its SPEF comes back.
proc extract_rc {spef} {
    file delete $spef
    write_def $spef.def
    exec env EXTRACT_DEF=$spef.def EXTRACT_SPEF=$spef \
        openroad -exit -no_splash -threads 1 scripts/extract_rc.tcl > $spef.log 2>@1
    if {![file exists $spef]} { error "extraction wrote no $spef (see $spef.log)" }
    file delete $spef.def
    read_spef $spef
}
