source flow/settings.tcl
load_stage $build_dir/place.odb

set tech [ord::get_db_tech]
set block [ord::get_db_block]

# the technology file leaves M8 and M9 without resistance; they get M7's sheet value, as sign-off does
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}

# vectorless estimate at the virus toggle rate; each macro takes its Liberty read power at one access
# a cycle (about 3.2 mW) plus the 2.5 mW of the power target
set activity 0.5
set macro_watts 0.0057
set_power_activity -global -activity $activity
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
  }
}

# feed points of the bumps, as sign-off reads them: a 2 um square on an M9 strap at each
set bumps [read [open signoff/fersmite_vp.bumps.toml]]
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net_name volts} {VDD 0.63 VSS 0.0} {
  regexp "$net_name = \\\[(.*?)\\\]\n" $bumps -> points
  set source_file $build_dir/ir_estimate_$net_name.vsrc
  set out [open $source_file w]
  foreach {whole x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $points] {
    puts $out "$x, $y, 2.0, $volts"
  }
  close $out
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $build_dir/ir_estimate_$net_name.csv
}
