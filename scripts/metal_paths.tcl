# slack of the paths that the metal-only change made, at one corner and in one mode, timed as sign-off times
# them: that corner alone, the sign-off run's parasitics of METAL_DB (METAL_SPEF), propagated clocks and on-chip
# variation, in ps. In the func mode: the core copy of bypass_disable through its three delay registers, and from the
# last one through each lane gate; in the shift mode: each used flop's scan input and the scan input that its QN
# now drives. The registers come from the stage's list of changes (METAL_CHANGES).
set platform $::env(PLATFORM_DIR)
set corner $::env(METAL_CORNER)
set mode $::env(METAL_MODE)

# one corner a session
suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(METAL_DB)

# the SPEF names hierarchical nets with its own divider
proc read_parasitics {spef} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {$divider eq ""} {
    error "metal paths: no DIVIDER line in $spef"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# the SDC's port budgets ask for the clock arrivals, so the parasitics come first; they are read again after the
# SDC, since the timer keeps the reduced net models that it made before the SDC's loads
read_parasitics $::env(METAL_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(METAL_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_parasitics $::env(METAL_SPEF)

# the used registers and lane gates, from the stage's report
set registers [dict create]
set lane_gates {}
set file [open $::env(METAL_CHANGES)]
foreach line [split [read $file] \n] {
  if {[regexp {^register (\S+) is (\S+) at } $line -> name spare]} {
    dict set registers $name $spare
  }
  if {[regexp {^lane (\d) \S+ on (\S+)$} $line -> lane net]} {
    lappend lane_gates $lane $net
  }
}
close $file
if {[dict size $registers] != 6 || [llength $lane_gates] < 8} {
  error "metal paths: [dict size $registers] registers and [expr {[llength $lane_gates] / 2}] lane loads in $::env(METAL_CHANGES)"
}

proc path_slack {kind args} {
  set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  format %.1f [get_property [lindex $ends 0] slack]
}

set found 0
proc report_path {label args} {
  set setup [path_slack max {*}$args]
  set hold [path_slack min {*}$args]
  if {$setup eq "none" || $hold eq "none"} {
    error "metal paths: no path for $label"
  }
  puts "metal path: $::mode $::corner $label setup $setup ps hold $hold ps"
  incr ::found
}
if {$mode eq "func"} {
  set chain {u_control.ctrl_copy[8] u_control.bypass_delay[0] u_control.bypass_delay[1] u_control.bypass_delay[2]}
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    report_path "$from to $to" -from [get_pins [dict get $registers $from]/CLK] -to [get_pins [dict get $registers $to]/D]
  }
  set last [dict get $registers u_control.bypass_delay\[2\]]
  foreach {lane net} $lane_gates {
    set gate [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    report_path "u_control.bypass_delay\[2\] through lane $lane gate [get_full_name $gate]" \
      -from [get_pins $last/CLK] -through $gate
  }
} else {
  dict for {name spare} $registers {
    report_path "scan into $spare ($name)" -to [get_pins $spare/SI]
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $spare/QN]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "SI"} {
        report_path "scan from $spare into [get_full_name $pin]" -from [get_pins $spare/CLK] -to $pin
      }
    }
  }
}
puts "metal paths: $mode $corner, $found paths"
