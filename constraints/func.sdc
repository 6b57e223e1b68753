# Primula-MSU functional mode (times in ps, loads in fF)

# clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds scan_en low, which is how the chip drives it outside test. The scan
# enable's tree and the chains are timed in the scan_shift constraints, where scan_en is free.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so their own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west edge, match-action stage
set west_inputs [get_ports {desc_valid desc_data[*]}]
set west_outputs [get_ports {desc_ready verdict_valid verdict_data[*]}]
set_input_delay {*}$outside -max 260 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 300 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# east edge, packet buffer
set east_inputs [get_ports {pb_req_ready pb_rd_tvalid pb_rd_tlast pb_rd_tdata[*] pb_rd_tid[*]}]
set east_outputs [get_ports {pb_req_valid pb_req_data[*] pb_rd_tready}]
set_input_delay {*}$outside -max 400 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 370 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# north edge, egress scheduler
set north_inputs [get_ports mir_tready]
set north_outputs [get_ports {mir_tvalid mir_tlast mir_tdata[*] mir_tkeep[*] mir_tdest[*]}]
set_input_delay {*}$outside -max 370 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 370 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# south edge, host DMA
set south_inputs [get_ports rec_tready]
set south_outputs [get_ports {rec_tvalid rec_tdata[*]}]
set_input_delay {*}$outside -max 330 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 330 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# reset and scan pins
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 370 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 370 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# A scan input reaches only the scan-data pin of its chain's first flop, which scan_en, held low
# here, deselects. Its setup check is therefore false in this mode; the equivalence proof of the
# routed netlist with scan_en at 0 shows that no scan input reaches a functional register. Hold
# stays timed, as for every clocked port.
set_false_path -setup -from [get_ports {scan_in[*]}]
