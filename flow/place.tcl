source flow/settings.tcl
load_stage $build_dir/scan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes by the reset pins, whose loads include the kept bypass gates of the synchronizers
foreach port {core_rst_n apb_rst_n} {
  insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_in -net_name ${port}_in
}
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

save_stage place
