source flow/settings.tcl
set ::clock_tree_built 1
load_stage $build_dir/eco.odb

filler_placement $fill_cells
global_connect
check_placement

report_design_area

# the database is written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

exec $::env(PYTHON_EXE) flow/merge_gds.py $build_dir/final.def $build_dir/final.gds >@ stdout 2>@ stderr
