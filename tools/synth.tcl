lassign $argv out_dir threads sdc top
set sources [lrange $argv 4 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

set_thread_count $threads

# libraries: LVT first, SLVT where timing needs it, RVT for the kit cells that the RTL names, macros last
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2\[12\]*.lib*]
  }
}
lappend libraries $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram7_256x32.lib
read_liberty $libraries

# flops without a scan twin stay out, so that every register can become SDFH in layout;
# the asynchronous-reset flop stays for the reset synchronizers, which are never scanned
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  *_ASAP7_75t_R
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/fakeram7_256x34.lef $lef_dir/fakeram7_256x32.lef]

read_rtl -top $top $sources

set_reset_inputs {core_rst_n apb_rst_n}

# registers keep their names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set mode func
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

report_results
report_cell_usage
report_design_area
report_checks -path_count 5 -group_path_count 5
report_wns
report_tns
