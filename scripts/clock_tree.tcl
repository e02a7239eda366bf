set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set mode $::env(SIGNOFF_MODE)
set design $::env(CLOCK_DESIGN)
set report_file $::env(CLOCK_REPORT)
set max_insertion $::env(CLOCK_MAX_INSERTION_PS)
set max_skew $::env(CLOCK_MAX_SKEW_PS)

proc fail {message} {
  puts "clock tree: $message"
  exit 1
}

# layout
if {![file exists $design]} {
  fail "no database at $design"
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x34.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_def $design
}

# libraries of the corner; the macros have one typical view, which serves every corner
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]
  }
}
if {[llength $libraries] != 15} {
  fail "found [llength $libraries] cell libraries for corner $corner, expected 15"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# constraints of the mode, noting any clock-path transition limit on the way
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limit
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        set clock_slew_limit $word
      }
    }
  }
  sdc_set_max_transition {*}$args
}
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# parasitics
# a named SPEF that is missing stops the check, so that no run falls back to the estimate unseen
if {[info exists ::env(CLOCK_SPEF)] && ![file exists $::env(CLOCK_SPEF)]} {
  error "clock tree: no parasitics file $::env(CLOCK_SPEF)"
}
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# walk each tree from its source; inverters flip the edge that reaches a sink
set report [open $report_file w]
puts $report "mode $mode, corner $corner, parasitics $parasitics"
set failures {}
set measured 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set waveform [$clock waveform]
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} {
    continue
  }
  set tree_pins {}
  set sinks {}
  set visited [dict create]
  set pending {}
  foreach source $sources {
    lappend pending [list $source 0]
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] driver inverted
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $visited $load_name]} {
        continue
      }
      dict set visited $load_name 1
      set instance [get_cells -of_objects $load]
      set outputs {}
      foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        if {[llength [get_property $output clocks]]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs] == 0} {
        # a clock gate that case analysis holds off stops its branch; it is no register of the tree
        if {[string match {ICG*} [get_property [get_lib_cells -of_objects $instance] name]]} {
          continue
        }
        lappend sinks [list $load $inverted]
        continue
      }
      lappend tree_pins $load
      set flip [string match {*INV*} [get_property [get_lib_cells -of_objects $instance] name]]
      foreach output $outputs {
        lappend tree_pins $output
        lappend pending [list $output [expr {$inverted ^ $flip}]]
      }
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }

  # insertion delay at every sink
  incr measured
  set latencies {}
  puts $report "\nclock $name: [llength $sinks] sinks, [llength $tree_pins] tree pins"
  puts $report "sink latency (ps)"
  foreach sink $sinks {
    lassign $sink pin inverted
    set edge [lindex $waveform $inverted]
    set latency [expr {[get_property $pin arrival_max_rise] - $edge}]
    lappend latencies $latency
    puts $report [format "  %-70s %8.1f" [get_full_name $pin] $latency]
  }
  set max_latency [tcl::mathfunc::max {*}$latencies]
  set min_latency [tcl::mathfunc::min {*}$latencies]
  set mean_latency [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$latencies]] / [llength $latencies]}]
  set skew [expr {$max_latency - $min_latency}]

  # slew at every pin of the tree and at the sinks
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  puts $report "tree pin slew (ps)"
  foreach pin [concat $tree_pins [lmap sink $sinks {lindex $sink 0}]] {
    set slew [get_property $pin slew_max]
    puts $report [format "  %-70s %8.1f" [get_full_name $pin] $slew]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
      incr over
    }
  }

  set summary [format "%s %s %s: insertion max %.1f mean %.1f min %.1f ps, skew %.1f ps, worst slew %.1f ps at %s" \
    $mode $corner $name $max_latency $mean_latency $min_latency $skew $worst_slew $worst_pin]
  puts $summary
  puts $report $summary
  if {$max_latency > $max_insertion} {
    lappend failures "$name insertion $max_latency ps above $max_insertion ps"
  }
  if {$skew > $max_skew} {
    lappend failures "$name skew $skew ps above $max_skew ps"
  }
  if {$over} {
    lappend failures "$name has $over clock pins above the SDC's clock-path transition of $clock_slew_limit ps"
  }
}
if {$clock_slew_limit eq ""} {
  puts "clock tree: the SDC sets no clock-path transition limit, so slews are reported only"
}
close $report
if {$measured == 0} {
  lappend failures "no clock reaches a sink"
}

foreach failure $failures {
  puts "clock tree: $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
exit 0
