set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(SETTLING_DB)
set spef $::env(SETTLING_SPEF)
set cycle $::env(SETTLING_CYCLE_PS)
set report_file $::env(SETTLING_REPORT)

proc fail {message} {
  puts "scan_en settling: $message"
  exit 1
}

foreach path [list $design $spef {*}$::env(SETTLING_SDC)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# slow libraries; the macros have one typical view, which serves every corner
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2\[12\]*.lib*]
  }
}
if {[llength $libraries] != 15} {
  fail "found [llength $libraries] cell libraries for corner SS, expected 15"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $design

# the port budgets need the clock arrivals, so the parasitics come before the constraints and again after them
read_spef $spef
set ::env(SIGNOFF_MODE) capture
set ::clock_tree_built 1
foreach sdc $::env(SETTLING_SDC) {
  source $sdc
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Every timed mode holds scan_en constant, so the capture mode's constant is lifted and the port is launched by a
# clock of the settle cycle instead. The capture mode runs both clocks at the slow period, so every scan-enable
# pin is checked against one cycle after the fall, with the capture clock's latency and the setup uncertainty.
foreach clock {core_clk apb_clk} {
  set period [get_property [get_clocks $clock] period]
  if {abs($period - $cycle) > 0.01} {
    fail "$clock has a period of $period ps in the capture mode, not the $cycle ps cycle"
  }
}
unset_case_analysis [get_ports scan_en]
create_clock -name scan_en_settle -period $cycle
set_input_delay 0 -clock scan_en_settle [get_ports scan_en]

# the scan_en tree, through its buffers and inverters
set enable_pins {}
set other_loads {}
set tree_cells 0
set flop_pins 0
set gate_pins 0
set pending [list [get_ports scan_en]]
while {[llength $pending]} {
  set driver [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_cells -of_objects $load]
    set master [get_lib_cells -of_objects $instance]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      incr tree_cells
      lappend pending {*}[get_pins -of_objects $instance -filter "direction == output"]
    } elseif {[get_property $load lib_pin_name] eq "SE"} {
      lappend enable_pins $load
      if {[string match ICG* [get_property $instance ref_name]]} {
        incr gate_pins
      } else {
        incr flop_pins
      }
    } else {
      lappend other_loads $load
    }
  }
}

# scan flops and clock gates of the netlist; a spare flop with every input on a tie net is in no chain
set tie_nets [dict create]
foreach tie_pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ TIE*"] -filter "direction == output"] {
  foreach tie_net [get_nets -quiet -of_objects $tie_pin] {
    dict set tie_nets [get_full_name $tie_net] 1
  }
}
set scan_flops 0
set clock_gates 0
set unused_spares 0
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {[string match ICG* $master]} {
    incr clock_gates
    continue
  }
  if {![string match SDF* $master]} {
    continue
  }
  set tied 1
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![dict exists $tie_nets [get_full_name $net]]} {
      set tied 0
      break
    }
  }
  if {$tied && [string match spare_* [get_full_name $instance]]} {
    incr unused_spares
  } else {
    incr scan_flops
  }
}

# each pin's need: arrival, plus its setup to its clock, less that clock's latency there
set report [open $report_file w]
puts $report "scan_en settling at SS, parasitics $spef, cycle $cycle ps"
puts $report "[llength $enable_pins] scan-enable pins after $tree_cells buffers and inverters, $scan_flops scan flops and\
  $clock_gates clock gates in the netlist, $unused_spares unused spare flops left out"
set rows {}
set unknown {}
foreach pin $enable_pins {
  set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6 || abs($arrival) > 1e6} {
    lappend unknown [get_full_name $pin]
    continue
  }
  lappend rows [list [get_full_name $pin] $arrival $slack $pin]
}
if {[llength $unknown]} {
  close $report
  fail "[llength $unknown] scan-enable pins without a timed check, such as [lrange $unknown 0 2]"
}
if {![llength $rows]} {
  close $report
  fail "scan_en reaches no scan-enable pin"
}
set by_slack [lsort -real -index 2 $rows]
set by_arrival [lsort -real -decreasing -index 1 $rows]
lassign [lindex $by_slack 0] worst_pin worst_arrival worst_slack worst_object
lassign [lindex $by_arrival 0] latest_pin latest_arrival

# the worst pin's terms from its path, which also give the setup uncertainty that the budget takes off
with_output_to_variable path_text {report_checks -to $worst_object -path_delay max -format full_clock_expanded -digits 3}
puts $report "\nworst pin\n$path_text"
set instance [string range $worst_pin 0 [expr {[string last / $worst_pin] - 1}]]
set terms [dict create]
foreach line [split $path_text \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty$} $line -> value]} {
    dict set terms uncertainty [expr {-$value}]
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time$} $line -> value]} {
    dict set terms setup [expr {-$value}]
  } elseif {![dict exists $terms arrival] && [regexp {^\s*([0-9.]+)\s+data arrival time$} $line -> value]} {
    dict set terms arrival $value
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)$} $line -> value edge]} {
    dict set terms edge $edge
  } elseif {[dict exists $terms edge] && [llength $words] >= 4
            && [lindex $words 3] eq "$instance/CLK"} {
    dict set terms latency [expr {[lindex $words 1] - [dict get $terms edge]}]
  }
}
foreach term {uncertainty setup arrival edge latency} {
  if {![dict exists $terms $term]} {
    close $report
    fail "no $term in the path report of $worst_pin"
  }
}
set budget [expr {$cycle - [dict get $terms uncertainty]}]
set worst_need [expr {$budget - $worst_slack}]
set own_need [expr {[dict get $terms arrival] + [dict get $terms setup] - [dict get $terms latency]}]
if {abs($own_need - $worst_need) > 0.5} {
  close $report
  fail "the terms of $worst_pin give a need of $own_need ps, its slack one of $worst_need ps"
}

puts $report [format "worst need %.1f ps at %s: arrival %.1f + setup %.1f - latency %.1f" $worst_need $worst_pin \
  [dict get $terms arrival] [dict get $terms setup] [dict get $terms latency]]
puts $report "\nneed (ps)   arrival (ps)   pin"
foreach row $by_slack {
  lassign $row name arrival slack
  puts $report [format "%9.1f %14.1f   %s" [expr {$budget - $slack}] $arrival $name]
}
foreach load $other_loads {
  puts $report "other load of the tree: [get_full_name $load]"
}
close $report

set expected [expr {$scan_flops + $clock_gates}]
set verdict PASS
set failures {}
if {[llength $enable_pins] != $expected} {
  lappend failures "[llength $enable_pins] scan-enable pins on the tree, but the netlist has $scan_flops scan flops and\
    $clock_gates clock gates"
}
if {$worst_need > $budget} {
  lappend failures [format "%s needs %.1f ps, over the %.1f ps budget" $worst_pin $worst_need $budget]
}
# a load other than a scan-enable pin is timed in no mode either, and this check does not time it
if {[llength $other_loads]} {
  lappend failures "[llength $other_loads] other loads of the tree, such as [get_full_name [lindex $other_loads 0]]"
}
if {[llength $failures]} {
  set verdict FAIL
}
puts [format "scan_en settling: worst arrival %.1f ps at %s, worst need %.1f ps at %s against %.0f ps, %d pins (%d scan flops, %d clock gates): %s" \
  $latest_arrival $latest_pin $worst_need $worst_pin $budget [llength $enable_pins] $flop_pins $gate_pins $verdict]
foreach failure $failures {
  puts "scan_en settling: $failure"
}
exit [expr {$verdict ne "PASS"}]
