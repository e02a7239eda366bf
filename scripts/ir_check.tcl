# Estimate of the static drop of each rail from the bumps of each alignment in IR_BUMPS, at a vectorless
# power, for the sweep over the chip's bump array; sign-off judges the drop, and this only ranks alignments.
source flow/settings.tcl
set design $::env(IR_DESIGN)
set bump_files [lsort [glob $::env(IR_BUMPS)]]
set out_dir $::env(IR_OUT)
file mkdir $out_dir

set ::clock_tree_built 1
load_stage $design
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# the technology file leaves M8 and M9 without resistance; they get M7's sheet value
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}

# vectorless power at the virus toggle rate, from the routed wires' parasitics when there are any
if {[string match *place.odb $design] || [string match *cts.odb $design]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
# the macros take their own Liberty power, whose clock pin energy holds in every cycle
set_power_activity -global -activity 0.5
set_power_activity -input -activity 0.5
report_power -scene slow

# feed points of the bumps: a 2 um square on an M9 strap at each
foreach bump_file $bump_files {
  set alignment [file rootname [file tail $bump_file]]
  set bumps [read [open $bump_file]]
  foreach {net_name volts} {VDD 0.63 VSS 0.0} {
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    if {![regexp "\n$net_name = \\\[(.*?)\\\]\n" $bumps -> points]} {
      puts "ir FAIL no feed points of $net_name in $bump_file"
      exit 1
    }
    set source_file $out_dir/$net_name.vsrc
    set out [open $source_file w]
    foreach {whole x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $points] {
      puts $out "$x, $y, 2.0, $volts"
    }
    close $out
    set voltage_file $out_dir/$net_name.voltage.csv
    analyze_power_grid -corner slow -net $net_name -vsrc $source_file -voltage_file $voltage_file

    # worst instance terminal from the voltage map
    set worst 0.0
    set place ""
    set in [open $voltage_file]
    gets $in
    while {[gets $in line] >= 0} {
      lassign [split $line ,] instance terminal layer x y voltage
      if {![string is double -strict $voltage]} {
        puts "ir FAIL unparsed line in $voltage_file: $line"
        exit 1
      }
      set drop [expr {abs($volts - $voltage)}]
      if {$drop > $worst} {
        set worst $drop
        set place "$instance ($x, $y)"
      }
    }
    close $in
    if {$place eq ""} {
      puts "ir FAIL empty voltage map for $net_name"
      exit 1
    }
    set pct [expr {100.0 * $worst / 0.63}]
    puts [format "ir report %s %s %.2f%% (%.1f mV) at %s" $alignment $net_name $pct [expr {$worst * 1000}] $place]
  }
}
