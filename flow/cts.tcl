source flow/settings.tcl
source flow/restitch.tcl
load_stage $build_dir/place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires estimated on M5, where the tree runs
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -max_skew 40
set_propagated_clock [all_clocks]

# port budgets move to the built tree's mean arrival
set ::clock_tree_built 1
uplevel #0 [list source $sdc_file]
estimate_parasitics -placement

# chains in the tree's order, then the new scan wires repaired
restitch_chains $core_chains
estimate_parasitics -placement
repair_design

repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
