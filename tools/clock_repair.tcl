# Clock repair on the routed design (laypnr), sourced by flow/clock_eco.tcl

repair_clock_tree -max_skew $clock_repair_skew -max_slew $clock_sink_slew -rounds $clock_repair_rounds \
    -judge_by skew \
    -route_args "-bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $report_dir/clock_eco_drc.rpt"
