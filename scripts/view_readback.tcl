# Read-back of one Liberty view of primula, timed as a top would see it

source flow/settings.tcl
source scripts/port_arcs.tcl

read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design primula_top

# clock, outputs and on-chip variation as the functional constraints give them
set sdc_in [open $func_sdc]
set sdc_text [read $sdc_in]
close $sdc_in
if {![regexp -line {^create_clock .*-period ([\d.]+)} $sdc_text -> period]} { error "no clock period in $func_sdc" }
if {![regexp -line {^set_load ([\d.]+) \[all_outputs\]} $sdc_text -> load]} { error "no output load in $func_sdc" }
create_clock -name clk -period $period [get_ports clk]
set_load $load [all_outputs]

# The view's clock-to-output arcs carry no derate and its setup and hold checks carry the block's,
# so the top applies its own derates to the arcs. With an ideal clock the timer takes the view's
# clock tree path off the arcs, so the clock is propagated, as at a top after its tree is built.
set derates [regexp -all -line -inline {^set_timing_derate -(?:early|late) [\d.]+ -cell_delay$} $sdc_text]
if {[llength $derates] != 2} { error "no early and late cell derate in $func_sdc" }
foreach derate $derates { eval $derate }
set_propagated_clock [all_clocks]

# The figures count from the clock edge at the port, so the port delays are zero.
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

write_port_arcs $view_probe_ports $::env(VIEW_ARCS)
