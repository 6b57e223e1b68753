# Synthesis of primula for the slow corner (gatesyn script)
# Words: netlist, report folder, NUM_BANKS, SDC, then the RTL files in order.

lassign $argv netlist report_dir num_banks sdc
set rtl_files [lrange $argv 4 end]
set_thread_count $::env(SYNTH_THREADS)

# slow-corner libraries, LVT first, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Every flop must be DFFHQNx1, whose scan twin SDFHx1 is swapped in after the floorplan.
# The smallest drive strengths are barred as in the kit's own flow, to ease routing.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*
}

# registers as written, never stored inverted
set_design_rules -same_polarity
set_keep_registers
set_register_policy keep

# Each bank stays one module, so that its cells carry the bank's path and the floorplan can
# fence them by name.
set_keep_hierarchy flow_bank

read_rtl -top primula -parameter NUM_BANKS=$num_banks {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated cells and must stay even where an enable is constant.
set_dont_touch [get_cells -hierarchical *u_clock_gate*]

# The inner stages guide the equivalence checker and leave the netlist unchanged.
synthesize -stages [file dirname $netlist]/stages
report_results
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_netlist -flat -paths $netlist
