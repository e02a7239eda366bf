source flow/settings.tcl
set ::clock_tree_built 1
load_stage $build_dir/cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/route_drc.rpt
check_wiring

report_worst_slack -max
report_worst_slack -min
report_tns

save_stage route
