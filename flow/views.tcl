set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(PNR_THREADS)

# one corner a session, so that each view carries its own corner's delays
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $build_dir/final.odb

set ::clock_tree_built 1
set ::timing_view 1
set mode func
source constraints/fersmite_vp.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

file mkdir $build_dir/views
write_timing_model -library_name fersmite_vp_$corner $build_dir/views/fersmite_vp_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $build_dir/views/fersmite_vp.lef
}
