set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set check $::env(VIEW_CHECK)
set_thread_count $::env(PNR_THREADS)

set failures 0
set report_file $views_dir/readback_$check.rpt
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set report_file $views_dir/readback_${check}_$corner.rpt
}
if {[info exists ::env(VIEW_REPORT)]} {
  set report_file $::env(VIEW_REPORT)
}
set report [open $report_file w]

proc note {line} {
  puts $::report $line
  puts $line
}

proc verdict {ok line} {
  if {$ok} {
    note "readback PASS $line"
  } else {
    note "readback FAIL $line"
    incr ::failures
  }
}

proc finish {} {
  close $::report
  exit [expr {$::failures > 0}]
}

proc need_file {path} {
  if {![file exists $path]} {
    verdict 0 "missing $path"
    finish
  }
}

proc read_corner_libraries {corner {scene ""}} {
  global platform
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]
    }
  }
  read_liberty {*}$option $platform/lib/NLDM/fakeram7_256x34.lib
  read_liberty {*}$option $platform/lib/NLDM/fakeram7_256x32.lib
}

proc worst_slacks {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# ports of the netlist, as declared in its module header
proc netlist_ports {netlist} {
  set ports {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  return $ports
}

need_file $views_dir/fersmite_vp.v
switch $check {
  lef {
    set lef_file $views_dir/fersmite_vp.lef
    if {[info exists ::env(VIEW_LEF)]} {
      set lef_file $::env(VIEW_LEF)
    }
    need_file $lef_file
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $lef_file
    set master [[ord::get_db] findMaster fersmite_vp]
    verdict [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "abstract $lef_file holds block fersmite_vp"
    if {$master eq "NULL"} {
      finish
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    note "size [expr {[$master getWidth] / double($units)}] x [expr {[$master getHeight] / double($units)}] um"

    # pins against the netlist's ports
    set bits 0
    foreach port [netlist_ports $views_dir/fersmite_vp.v] {
      lassign $port direction range name
      if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        incr bits [expr {abs($high - $low) + 1}]
      } else {
        incr bits
      }
    }
    set signal_pins 0
    set shapeless {}
    set shapes {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set type [$mterm getSigType]
      if {$type ni {POWER GROUND}} {
        incr signal_pins
      }
      set count 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          dict lappend shapes [$layer getName] [list $name $type [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          incr count
        }
      }
      if {!$count} {
        lappend shapeless $name
      }
    }
    verdict [expr {$signal_pins == $bits}] "$signal_pins signal pins for $bits port bits of the netlist"
    verdict [expr {![llength $shapeless]}] "[llength $shapeless] pins without a shape [lrange $shapeless 0 4]"

    # obstructions, and none over a pin of its layer
    set obstructions {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set covered {}
    dict for {layer boxes} $obstructions {
      set pin_count [expr {[dict exists $shapes $layer] ? [llength [dict get $shapes $layer]] : 0}]
      note [format "obstructions %-6s %6d shapes, %4d pin shapes on the layer" $layer [llength $boxes] $pin_count]
      if {!$pin_count} continue
      foreach shape [dict get $shapes $layer] {
        lassign $shape name type x0 y0 x1 y1
        foreach box $boxes {
          lassign $box a0 b0 a1 b1
          if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
            lappend covered "$name on $layer"
            break
          }
        }
      }
    }
    verdict [expr {[dict size $obstructions] > 0}] "obstructions on [dict size $obstructions] layers"
    verdict [expr {![llength $covered]}] "[llength $covered] pin shapes under an obstruction of their layer [lrange $covered 0 4]"

    # supply straps under every bump pad; the pad is 20 um square (Fersmite-VP integration notes, Power)
    set pad 20.0
    set limits [open signoff/fersmite_vp.limits.toml]
    regexp {top_supply_layer\s*=\s*"(\S+)"} [read $limits] -> supply_layer
    close $limits
    set bumps_file signoff/fersmite_vp.bumps.toml
    set bumps {}
    set file [open $bumps_file]
    foreach line [split [read $file] \n] {
      if {[regexp {^# (\S+) bump at \(([-0-9.]+), ([-0-9.]+)\)} $line -> net x y]} {
        lappend bumps [list $net $x $y]
      }
    }
    close $file
    verdict [expr {[llength $bumps] > 0}] "[llength $bumps] bump sites in $bumps_file"
    set supply_shapes [expr {[dict exists $shapes $supply_layer] ? [dict get $shapes $supply_layer] : {}}]
    foreach bump $bumps {
      lassign $bump net x y
      set left [expr {round(($x - $pad / 2) * $units)}]
      set right [expr {round(($x + $pad / 2) * $units)}]
      set bottom [expr {round(($y - $pad / 2) * $units)}]
      set top [expr {round(($y + $pad / 2) * $units)}]
      set straps 0
      set other 0
      foreach shape $supply_shapes {
        lassign $shape name type x0 y0 x1 y1
        if {$x0 < $left || $x1 > $right || $y0 > $bottom || $y1 < $top} continue
        if {$name eq $net} {
          incr straps
        } else {
          incr other
        }
      }
      verdict [expr {$straps > 0}] "$net bump at ($x, $y): $straps $net and $other other straps of $supply_layer run under the whole pad as pins"
    }
  }

  liberty {
    set liberty_file $views_dir/fersmite_vp_$corner.lib
    if {[info exists ::env(VIEW_LIBERTY)]} {
      set liberty_file $::env(VIEW_LIBERTY)
    }
    set lef_file $views_dir/fersmite_vp.lef
    set block_file $views_dir/check/block_$corner.tcl
    foreach path [list $liberty_file $lef_file $block_file] {
      need_file $path
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $lef_file
    read_liberty $liberty_file

    # the block alone under a top of the same ports
    set ports [netlist_ports $views_dir/fersmite_vp.v]
    set top_file $views_dir/check/top_$corner.v
    set top [open $top_file w]
    puts $top "module fersmite_vp_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
      lassign $port direction range name
      puts $top "  $direction $range $name;"
    }
    puts $top "  fersmite_vp u_block ("
    puts $top "    [join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] ",\n    "]"
    puts $top "  );"
    puts $top "endmodule"
    close $top
    read_verilog $top_file
    link_design fersmite_vp_top

    # The budgets count from the reference register's clock arrival, which the block's own constraints take at its
    # register nearest the mean. The neighbours are placed there: inputs launch at that register's arrival, and
    # outputs are captured at it, while the model's clock pin sees the edge at once.
    source $block_file
    rename set_input_delay sdc_set_input_delay
    rename set_output_delay sdc_set_output_delay
    proc shift_delay {direction words} {
      global reference_arrival
      set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
      lassign $reference_arrival($clock) early late
      set late_side [expr {"-min" ni $words}]
      set shifted {}
      set done 0
      foreach word $words {
        if {!$done && [string is double -strict $word]} {
          if {$direction eq "input"} {
            set word [expr {$word + ($late_side ? $late : $early)}]
          } else {
            set word [expr {$word - ($late_side ? $early : $late)}]
          }
          set done 1
        }
        lappend shifted $word
      }
      return $shifted
    }
    proc set_input_delay {args} {
      sdc_set_input_delay {*}[shift_delay input $args]
    }
    proc set_output_delay {args} {
      sdc_set_output_delay {*}[shift_delay output $args]
    }

    # The block's constraints give clocks, uncertainty, budgets, loads and derates. The model's arcs to outputs
    # carry no derate of their own, and its checks at the inputs already hold the block's, so the derates stay.
    set ::timing_view 1
    set ::env(SIGNOFF_MODE) func
    source constraints/fersmite_vp.sdc
    set_propagated_clock [all_clocks]

    note "liberty $liberty_file, corner $corner, func mode"
    foreach clock {core_clk apb_clk} {
      lassign $reference_arrival($clock) early late
      note [format "%s: period %.0f ps, budgets from %s at %.1f ps early and %.1f ps late" \
        $clock [get_property [get_clocks $clock] period] $reference_pin($clock) $early $late]
    }
    note ""
    note [format "%-24s %5s %10s %10s %8s %10s %10s %8s  %s" group ports setup block diff hold block diff worst]

    set groups {
      {rename in} input {rn_*}
      {verify and training in} input {vf_* tr_*}
      {prediction out} output {pd_*}
      {mismatch out} output {mm_*}
      {APB in} input {apb_p*}
      {APB out} output {apb_p*}
      {scan in} input {scan_in*}
      {scan out} output {scan_out*}
      {resets} input {core_rst_n apb_rst_n}
    }
    set results {}
    foreach {label direction patterns} $groups {
      set members [get_ports $patterns -filter "direction == $direction"]
      set worst {"" ""}
      set block_worst {"" ""}
      set worst_port {"" ""}
      set missing {}
      foreach port $members {
        set name [get_full_name $port]
        set margins [list [get_property $port slack_max] [get_property $port slack_min]]
        set block [expr {[info exists block_slack($name)] ? $block_slack($name) : {}}]
        foreach side {0 1} {
          set margin [lindex $margins $side]
          set own [lindex $block $side]
          if {[finite $own] && ![finite $margin]} {
            lappend missing $name
          }
          if {[finite $margin] && ([lindex $worst $side] eq "" || $margin < [lindex $worst $side])} {
            lset worst $side $margin
            lset worst_port $side $name
          }
          if {[finite $own] && ([lindex $block_worst $side] eq "" || $own < [lindex $block_worst $side])} {
            lset block_worst $side $own
          }
        }
      }
      set cells [list $label [llength $members]]
      foreach side {0 1} {
        set margin [lindex $worst $side]
        set own [lindex $block_worst $side]
        lappend cells [expr {$margin eq "" ? "-" : [format %.1f $margin]}]
        lappend cells [expr {$own eq "" ? "-" : [format %.1f $own]}]
        lappend cells [expr {$margin eq "" || $own eq "" ? "-" : [format %+.1f [expr {$margin - $own}]]}]
      }
      lappend cells [join [lsort -unique [lsearch -all -inline -not $worst_port ""]] " "]
      note [format "%-24s %5s %10s %10s %8s %10s %10s %8s  %s" {*}$cells]
      lappend results [list $label $worst $missing [llength $members]]
    }
    note ""
    note "margins in ps: the model's under the top, the block's own with its netlist and parasitics, and the"
    note "difference; outputs lose the common clock path credit inside the block, which the model cannot hold"
    note "resets: bounded by set_max_delay from the ports, which the model turns into a setup arc against the clock,"
    note "so their margin is listed but not judged"
    note ""
    foreach result $results {
      lassign $result label worst missing count
      if {$label eq "resets"} continue
      lassign $worst setup hold
      verdict [expr {$count > 0}] "$label: $count ports in the model"
      verdict [expr {![llength $missing]}] "$label: [llength $missing] ports timed in the block but not in the model [lrange $missing 0 3]"
      foreach side {setup hold} value [list $setup $hold] {
        verdict [expr {$value ne "" && $value >= 0}] "$label: $side margin [expr {$value eq "" ? "missing" : [format "%.1f ps" $value]}] at $corner"
      }
    }
  }

  spef {
    set spef_file $views_dir/fersmite_vp_$corner.spef
    if {[info exists ::env(VIEW_SPEF)]} {
      set spef_file $::env(VIEW_SPEF)
    }
    need_file $spef_file
    need_file $build_dir/final.log
    read_corner_libraries $corner
    read_verilog $views_dir/fersmite_vp.v
    link_design fersmite_vp
    read_spef $spef_file
    note "netlist $views_dir/fersmite_vp.v, parasitics $spef_file, corner $corner"

    # every driver with a load has its wires
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set understood [expr {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]}]
    verdict $understood "annotation report read"
    if {!$understood} {
      finish
    }
    set loaded {}
    set open 0
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      # a name that the netlist lacks counts as a loaded driver
      set loads 1
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      }
      if {$loads} {
        lappend loaded $name
      } else {
        incr open
      }
    }
    note "annotation: $unannotated drivers without parasitics, $open of them on nets without a load, $partial in part"
    verdict [expr {![llength $loaded]}] "[llength $loaded] drivers with a load have no parasitics [lrange $loaded 0 4]"
    verdict [expr {$partial == 0}] "$partial drivers have parasitics in part"

    # slack in the layout's own mode, against the layout's last report
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) flow
    source constraints/fersmite_vp.sdc
    lassign [worst_slacks] setup hold
    set log [open $build_dir/final.log]
    set text [read $log]
    close $log
    set flow_setup ""
    set flow_hold ""
    regexp {worst slack max (\S+)} $text -> flow_setup
    regexp {worst slack min (\S+)} $text -> flow_hold
    verdict [expr {[finite $flow_setup] && [finite $flow_hold]}] "layout report $build_dir/final.log gives setup $flow_setup and hold $flow_hold ps over its slow and fast corners"
    verdict [expr {[finite $setup] && [finite $hold]}] [format "worst slack at %s: setup %.2f ps, hold %.2f ps" $corner $setup $hold]
    if {[finite $flow_setup] && [finite $flow_hold] && [finite $setup] && [finite $hold]} {
      note [format "difference to the layout's figures over its slow and fast corners: setup %+.2f ps, hold %+.2f ps" \
        [expr {$setup - $flow_setup}] [expr {$hold - $flow_hold}]]
    }
  }

  sdc {
    set corners $::env(VIEW_CORNERS)
    set sources $::env(VIEW_CONSTRAINTS)
    foreach path $sources {
      need_file $path
    }
    set record_file $views_dir/check/sdc_slack.tcl
    need_file $record_file
    source $record_file

    # write_sdc output as items by kind, each a key and a value. The file runs in an interpreter that knows only
    # the writer's commands and list, so that any other line fails the check instead of being skipped.
    set path_options {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to -comment}
    set value_options [dict create \
      create_clock {-name -period -waveform -comment} \
      create_generated_clock {-name -source -master_clock -divide_by -multiply_by -duty_cycle -edges -edge_shift \
        -comment} \
      set_input_delay {-clock -reference_pin} \
      set_output_delay {-clock -reference_pin} \
      set_false_path $path_options \
      set_max_delay $path_options \
      set_min_delay $path_options \
      set_multicycle_path $path_options \
      group_path [concat $path_options -name -weight] \
      set_case_analysis {} \
      set_logic_zero {} \
      set_logic_one {} \
      set_logic_dc {} \
      set_disable_timing {-from -to}]
    set kinds {
      clocks {create_clock create_generated_clock}
      {port delays} {set_input_delay set_output_delay}
      exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path group_path}
      {case analysis} {set_case_analysis set_logic_zero set_logic_one set_logic_dc}
      {disabled arcs} {set_disable_timing}
    }
    set other_commands {
      current_design set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
      set_clock_groups set_clock_sense set_sense set_clock_gating_check set_ideal_network set_ideal_latency
      set_ideal_transition set_timing_derate set_driving_cell set_drive set_load set_input_transition
      set_max_transition set_max_capacitance set_max_fanout set_fanout_load set_port_fanout_number
      set_min_pulse_width set_max_time_borrow set_data_check set_max_area set_operating_conditions
      set_wire_load_model set_wire_load_mode set_wire_load_selection_group set_resistance set_voltage
    }
    set object_commands {
      get_ports port get_pins pin get_cells cell get_nets net get_clocks clock get_lib_cells lib_cell
      get_lib_pins lib_pin
    }

    proc sdc_objects {kind args} {
      if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
        error "objects of kind $kind by [join $args]"
      }
      return [list @objects {*}[lmap name [lindex $args 0] {format %s:%s $kind $name}]]
    }

    # names of the objects in a word, sorted, or the word itself with numbers at 4 digits
    proc sdc_value {word} {
      if {[lindex $word 0] eq "@objects"} {
        return [lsort -unique [lrange $word 1 end]]
      }
      if {[llength $word] > 1 && [lindex $word 0 0] eq "@objects"} {
        set names {}
        foreach part $word {
          if {[lindex $part 0] ne "@objects"} {
            error "a list that mixes objects and words: $word"
          }
          lappend names {*}[lrange $part 1 end]
        }
        return [lsort -unique $names]
      }
      if {[string is double -strict $word]} {
        set number [format %.4f $word]
        if {$number eq "-0.0000"} {
          set number 0.0000
        }
        return $number
      }
      if {[llength $word] > 1} {
        return [lmap part $word {sdc_value $part}]
      }
      return $word
    }

    proc sdc_record {command args} {
      lappend ::sdc_commands [list $command $args]
      return ""
    }

    proc sdc_unknown {args} {
      error "command [lindex $args 0] is not one that write_sdc writes"
    }

    proc option {options name {default ""}} {
      if {[dict exists $options $name]} {
        return [dict get $options $name]
      }
      return $default
    }

    # options with a value, flags and positional words of one command, with the -through options in order
    proc sdc_parse {command words} {
      global value_options
      set takes [option $value_options $command]
      set options {}
      set flags {}
      set throughs {}
      set positional {}
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
          if {$word ni $takes} {
            lappend flags $word
            continue
          }
          incr index
          if {$index >= [llength $words]} {
            error "$command $word without a value"
          }
          set value [sdc_value [lindex $words $index]]
          if {[string match *through $word]} {
            lappend throughs "$word {$value}"
          } else {
            dict set options $word $value
          }
        } else {
          lappend positional [sdc_value $word]
        }
      }
      return [list $options [lsort $flags] $throughs $positional]
    }

    # {kind key value} for each constraint of one command
    proc sdc_constraints {command words} {
      global kinds other_commands
      set kind other
      foreach {name commands} $kinds {
        if {$command in $commands} {
          set kind $name
        }
      }
      if {$kind eq "other"} {
        if {$command ni $other_commands} {
          error "command $command is not one that write_sdc writes"
        }
        return [list [list other "$command [join [lmap word $words {sdc_value $word}]]" 1]]
      }
      lassign [sdc_parse $command $words] options flags throughs positional
      set items {}
      switch $kind {
        clocks {
          set period [option $options -period]
          set waveform [option $options -waveform]
          if {$waveform eq "" && [string is double -strict $period]} {
            set waveform [list 0.0000 [format %.4f [expr {$period / 2.0}]]]
          }
          set sources [lindex $positional 0]
          set name [option $options -name [lindex [split [lindex $sources 0] :] end]]
          set value "period $period waveform {$waveform} sources {$sources}"
          foreach option [lsort [dict keys $options]] {
            if {$option ni {-name -period -waveform -comment}} {
              append value " $option [dict get $options $option]"
            }
          }
          if {[llength $flags]} {
            append value " [join $flags]"
          }
          lappend items [list clocks "$command $name" $value]
        }
        {port delays} {
          lassign $positional delay objects
          set limits [lsearch -all -inline -regexp $flags {^-(min|max)$}]
          set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
          set clock_edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
          set extra [lsearch -all -inline -not -regexp $flags {^-(min|max|rise|fall|clock_fall|add_delay)$}]
          set limit [expr {[llength $limits] ? [join [lmap word $limits {string range $word 1 end}] /] : "min/max"}]
          set edge [expr {[llength $edges] ? [join [lmap word $edges {string range $word 1 end}] /] : "rise/fall"}]
          set clock [string map {clock: ""} [join [option $options -clock]]]
          set value "$delay reference [join [option $options -reference_pin]]"
          if {[llength $extra]} {
            append value " [join $extra]"
          }
          foreach object $objects {
            set port [string map {port: ""} $object]
            lappend items [list {port delays} "$command $port $limit $edge clock $clock $clock_edge" $value]
          }
        }
        exceptions {
          set key "$command [join $flags]"
          foreach option {-from -rise_from -fall_from} {
            if {[dict exists $options $option]} {
              append key " $option {[dict get $options $option]}"
            }
          }
          if {[llength $throughs]} {
            append key " [join $throughs]"
          }
          foreach option {-to -rise_to -fall_to -name} {
            if {[dict exists $options $option]} {
              append key " $option {[dict get $options $option]}"
            }
          }
          lappend items [list exceptions [string trim [regsub -all { +} $key " "]] [join $positional]]
        }
        {case analysis} {
          if {$command eq "set_case_analysis"} {
            lassign $positional value objects
            if {[string is double -strict $value]} {
              set value [format %g $value]
            }
          } else {
            set value [string range $command 4 end]
            set objects [lindex $positional 0]
          }
          foreach object $objects {
            lappend items [list {case analysis} "case $object" $value]
          }
        }
        {disabled arcs} {
          set arc [join $flags]
          foreach option {-from -to} {
            if {[dict exists $options $option]} {
              append arc " $option [dict get $options $option]"
            }
          }
          foreach object [lindex $positional 0] {
            lappend items [list {disabled arcs} [string trim "set_disable_timing $object [string trim $arc]"] ""]
          }
        }
      }
      return $items
    }

    # items of one written file, as a dict kind -> key -> value, with the lines that could not be placed
    proc sdc_items {path} {
      global kinds other_commands object_commands value_options
      set parser [interp create -safe]
      foreach command [$parser eval {info commands}] {
        if {$command ne "list"} {
          $parser hide $command
        }
      }
      foreach command [concat [dict keys $value_options] $other_commands] {
        interp alias $parser $command {} sdc_record $command
      }
      foreach {command kind} $object_commands {
        interp alias $parser $command {} sdc_objects $kind
      }
      interp alias $parser unknown {} sdc_unknown
      set file [open $path]
      set script [read $file]
      close $file
      set ::sdc_commands {}
      set problems {}
      if {[catch {$parser invokehidden eval $script} message]} {
        lappend problems "$path: $message"
      }
      interp delete $parser
      set items [dict create]
      foreach kind [concat [dict keys $kinds] other] {
        dict set items $kind [dict create]
      }
      foreach record $::sdc_commands {
        lassign $record command words
        if {[catch {sdc_constraints $command $words} found]} {
          lappend problems "$path: $found"
          continue
        }
        foreach item $found {
          lassign $item kind key value
          if {$kind eq "other"} {
            dict update items $kind other {
              dict incr other $key
            }
          } elseif {[dict exists $items $kind $key]} {
            lappend problems "$path: $key given twice"
          } else {
            dict set items $kind $key $value
          }
        }
      }
      return [list $items $problems]
    }

    proc compare_constraints {mode kind source view sdc_file} {
      set missing {}
      set extra {}
      set changed {}
      dict for {key value} $source {
        if {![dict exists $view $key]} {
          lappend missing "missing $key ([dict get $source $key])"
        } elseif {[dict get $view $key] ne $value} {
          lappend changed "$key [dict get $view $key] in the file, $value in the source"
        }
      }
      dict for {key value} $view {
        if {![dict exists $source $key]} {
          lappend extra "extra $key ([dict get $view $key])"
        }
      }
      set differences [concat $missing $changed $extra]
      foreach difference $differences {
        puts $::report "  $mode $kind: $difference"
      }
      set line [format "%s %s: %d in the source constraints, %d in %s, %d missing, %d changed, %d extra" $mode $kind \
        [dict size $source] [dict size $view] $sdc_file [llength $missing] [llength $changed] [llength $extra]]
      if {[llength $differences]} {
        append line ": [join [lrange $differences 0 2] {; }]"
      }
      verdict [expr {![llength $differences]}] $line
    }

    define_corners {*}$corners
    foreach corner $corners {
      read_corner_libraries $corner $corner
      need_file $views_dir/fersmite_vp_$corner.spef
    }
    read_verilog $views_dir/fersmite_vp.v
    note "netlist $views_dir/fersmite_vp.v at [join $corners {, }], each written constraint file read alone and"
    note "compared with [join $sources {, }] as read in its mode, both as the timer holds them"
    set modes {func shift capture mbist}
    if {[info exists ::env(VIEW_MODES)]} {
      set modes $::env(VIEW_MODES)
    }
    if {[info exists ::env(VIEW_MODE)]} {
      set modes [list $::env(VIEW_MODE)]
    }
    foreach mode $modes {
      set sdc_file $views_dir/fersmite_vp_$mode.sdc
      if {[info exists ::env(VIEW_SDC)]} {
        set sdc_file $::env(VIEW_SDC)
      }
      need_file $sdc_file

      # the source constraints in this mode, as the view was written from them
      link_design fersmite_vp
      foreach corner $corners {
        read_spef -corner $corner $views_dir/fersmite_vp_$corner.spef
      }
      set ::clock_tree_built 1
      set ::env(SIGNOFF_MODE) $mode
      foreach path $sources {
        source $path
      }
      set source_copy $views_dir/check/sdc_source_$mode.sdc
      write_sdc $source_copy

      # the written file alone
      link_design fersmite_vp
      foreach corner $corners {
        read_spef -corner $corner $views_dir/fersmite_vp_$corner.spef
      }
      read_sdc $sdc_file
      lassign [worst_slacks] setup hold
      lassign $written_slack($mode) written_setup written_hold
      note [format "%-6s setup %8.2f ps (%8.2f when written), hold %8.2f ps (%8.2f when written)" \
        $mode $setup $written_setup $hold $written_hold]
      set same [expr {[finite $setup] && [finite $hold] && abs($setup - $written_setup) < 0.01 && abs($hold - $written_hold) < 0.01}]
      verdict $same "$sdc_file times as the project's constraints in mode $mode"

      # both as the timer holds them
      set view_copy $views_dir/check/sdc_readback_[file tail $sdc_file]
      write_sdc $view_copy

      lassign [sdc_items $source_copy] source_items source_problems
      lassign [sdc_items $view_copy] view_items view_problems
      set problems [concat $source_problems $view_problems]
      verdict [expr {![llength $problems]}] \
        "$mode: [llength $problems] commands of $source_copy and $view_copy not understood [lrange $problems 0 2]"
      set clock_count [dict size [dict get $source_items clocks]]
      set delay_count [dict size [dict get $source_items {port delays}]]
      verdict [expr {$clock_count > 0 && $delay_count > 0}] \
        "$mode: $clock_count clocks and $delay_count port delays in the source constraints"
      foreach kind [concat [dict keys $kinds] other] {
        compare_constraints $mode $kind [dict get $source_items $kind] [dict get $view_items $kind] $sdc_file
      }
    }
  }

  default {
    verdict 0 "unknown check $check"
  }
}
finish
