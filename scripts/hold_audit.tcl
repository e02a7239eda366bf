source flow/settings.tcl
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set out_dir $::env(HOLD_AUDIT_DIR)
file mkdir $out_dir
if {[info exists ::env(HOLD_AUDIT_DB)]} {
  set db_file $::env(HOLD_AUDIT_DB)
} else {
  set db_file $build_dir/final.odb
}
set ::clock_tree_built 1
load_stage $db_file

# parasitics
# extract_parasitics alone leaves the timer without the wires, so they pass through a SPEF file;
# a sign-off SPEF can stand in, but only one written from this same database
if {[string match *cts.odb $db_file] || [string match *place.odb $db_file]} {
  # a stage before routing has no wires to extract: the placement estimate that its repair read
  estimate_parasitics -placement
  set rc_source "placement estimate"
} elseif {[info exists ::env(HOLD_AUDIT_SPEF_DIR)]} {
  read_spef -corner slow $::env(HOLD_AUDIT_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(HOLD_AUDIT_SPEF_DIR)/FF.spef
  set rc_source "SPEF from $::env(HOLD_AUDIT_SPEF_DIR)"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/final.spef
  read_spef $out_dir/final.spef
  set rc_source "extraction with rcx_patterns.rules"
}

set report [open $out_dir/hold_audit.rpt w]
proc say {args} {
  puts $::report [join $args]
}
say "database $db_file, mode $::env(SIGNOFF_MODE), $rc_source"
sta::redirect_string_begin
report_worst_slack -min
report_worst_slack -max
say [string trim [sta::redirect_string_end]]

# floorplan regions
proc macro_label {inst} {
  regexp {g_(dist|conf)\\?\[(\d+)\\?\]} [$inst getName] -> kind number
  return $kind$number
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macros {}
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set label([$inst getId]) [macro_label $inst]
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [expr {[$box xMin] / $dbu}] $inst]
}
if {[llength $macros] != 20 || [dict size $rows] != 2} {
  error "expected 20 macros in two rows, found [llength $macros] in [dict size $rows]"
}

set channels {}
set sram_east 0.0
foreach y [lsort -integer [dict keys $rows]] side {south north} {
  set row [lmap entry [lsort -real -index 0 [dict get $rows $y]] {lindex $entry 1}]
  set box [[lindex $row 0] getBBox]
  set row_low($side) [expr {[$box yMin] / $dbu}]
  set row_high($side) [expr {[$box yMax] / $dbu}]
  foreach {west east} $row {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      error "[$west getName] and [$east getName] do not face each other"
    }
    set channel "[macro_label $west]|[macro_label $east]"
    dict set channels $channel [list [expr {[[$west getBBox] xMax] / $dbu}] $row_low($side) [expr {[[$east getBBox] xMin] / $dbu}] $row_high($side)]
    foreach inst [list $west $east] {
      set macro_channel([$inst getId]) $channel
      set edge [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
      set pin_edge([$inst getId]) [list [expr {$edge / $dbu}] $row_low($side) $row_high($side)]
    }
    set sram_east [expr {max($sram_east, [[$east getBBox] xMax] / $dbu)}]
  }
}

proc region {x y} {
  global channels sram_east row_low row_high
  dict for {channel box} $channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $channel
    }
  }
  if {$x > $sram_east} {
    return east
  }
  if {$y > $row_high(south) && $y < $row_low(north)} {
    return band
  }
  if {$y >= $row_high(north)} {
    return "north strip"
  }
  if {$y <= $row_low(south)} {
    return "south strip"
  }
  return "between macros"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_edge_distance {macro_id x y} {
  lassign $::pin_edge($macro_id) edge y0 y1
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
  expr {abs($x - $edge) + $dy}
}

proc place_class {region macro_ids} {
  if {[string match *|* $region]} {
    foreach id $macro_ids {
      if {$::macro_channel($id) eq $region} {
        return "own channel"
      }
    }
    return "other channel"
  }
  return $region
}

# netlist cones
# a cone stops at registers, macros, ports and the select buffer, and keeps only the kind of each stop
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {![info exists master_kinds($name)]} {
    if {[$master isBlock]} {
      set master_kinds($name) macro
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $name]} {
      set master_kinds($name) register
    } elseif {[string match TIE* $name]} {
      set master_kinds($name) tie
    } else {
      set master_kinds($name) logic
    }
  }
  return $master_kinds($name)
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}

proc unit {inst} {
  regexp {^([^.]+)} [string map {\\ {}} [$inst getName]] -> name
  return $name
}

proc forward_keys {net} {
  global forward_memo
  set id [$net getId]
  if {[info exists forward_memo($id)]} {
    return $forward_memo($id)
  }
  set forward_memo($id) {}
  set keys [dict create]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set keys port 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [master_kind [$inst getMaster]] {
      macro {
        set class [dict get {addr_in addr wd_in wd we_in we ce_in ce clk clk} [regsub {\[.*} $pin {}]]
        dict set keys "macro:[$inst getId]:$class" 1
      }
      register {
        switch $pin {
          SI { dict set keys "si:[unit $inst]" 1 }
          D { dict set keys "d:[unit $inst]" 1 }
          default { dict set keys "pin:$pin" 1 }
        }
      }
      logic {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [set next [signal_net $out]] ne ""} {
            foreach key [forward_keys $next] {
              dict set keys $key 1
            }
          }
        }
      }
    }
  }
  set forward_memo($id) [dict keys $keys]
}

proc backward_keys {net} {
  global backward_memo select_net
  set id [$net getId]
  if {[info exists backward_memo($id)]} {
    return $backward_memo($id)
  }
  if {$id == [$select_net getId]} {
    return [set backward_memo($id) select]
  }
  set backward_memo($id) {}
  set keys [dict create]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      regexp {^(scan_en|scan_mode|scan_in|[a-z]+)} [$bterm getName] -> port
      dict set keys "port:$port" 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    switch [master_kind [$inst getMaster]] {
      macro { dict set keys macro_read 1 }
      register { dict set keys "reg:[unit $inst]" 1 }
      tie { dict set keys tie 1 }
      logic {
        foreach in [$inst getITerms] {
          if {[$in getIoType] eq "INPUT" && [set previous [signal_net $in]] ne ""} {
            foreach key [backward_keys $previous] {
              dict set keys $key 1
            }
          }
        }
      }
    }
  }
  set backward_memo($id) [dict keys $keys]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [signal_net $iterm]
    }
  }
  return ""
}

# bist select
# the mux cells are the first loads of the select buffer's output past its repeaters
set select_buffer [$block findInst u_mbist.u_bist_select.u_select_buf]
if {$select_buffer eq "NULL"} {
  error "no select buffer u_mbist.u_bist_select.u_select_buf"
}
set select_net [output_net $select_buffer]
set select_loads {}
set pending [list $select_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend pending [output_net $inst]
    } else {
      lappend select_loads $inst
    }
  }
}

# hold buffers
# the repair names its buffers hold<n>; every other name is left to the repair's other steps
set hold_file [open $out_dir/hold_buffers.csv w]
puts $hold_file "name,cell,x,y,region,place,category,branch,macros,classes,lookup,edge_distance"
set counts [dict create]
set buffer_info [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  set forward {}
  set backward {}
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net eq ""} {
      continue
    }
    switch [$iterm getIoType] {
      OUTPUT { set forward [forward_keys $net] }
      INPUT { set backward [backward_keys $net] }
    }
  }
  lassign [inst_center $inst] x y
  set region [region $x $y]

  set macro_ids {}
  set classes {}
  foreach key $forward {
    if {[regexp {^macro:(\d+):(\w+)$} $key -> id class] && $class ne "clk"} {
      lappend macro_ids $id
      lappend classes $class
    }
  }
  set macro_ids [lsort -unique -integer $macro_ids]
  set classes [lsort -unique $classes]
  set lookup [expr {"reg:u_capture" in $backward}]
  set sources [lsearch -all -inline -not -exact $backward select]
  set distance ""

  if {[llength $macro_ids]} {
    set category "macro input"
    if {"select" ni $backward} {
      if {$sources eq "reg:u_mbist"} {
        set branch "bist, ahead of select"
      } elseif {$lookup} {
        set branch "lookup, ahead of select"
      } elseif {"reg:u_train" in $backward} {
        set branch "training, ahead of select"
      } else {
        set branch "other, ahead of select"
      }
    } elseif {[llength $sources] == 0} {
      set branch "select line"
    } elseif {"reg:u_mbist" in $sources} {
      set branch "past select"
    } else {
      set branch "functional leg at select"
    }
    set place [place_class $region $macro_ids]
    set distance [format %.1f [tcl::mathfunc::min {*}[lmap id $macro_ids {pin_edge_distance $id $x $y}]]]
  } elseif {[lsearch $forward d:u_mbist] >= 0 || ([llength $sources] && [lsearch -all -inline -not $sources reg:u_mbist] eq "")} {
    set category "mbist engine"
    set branch [expr {[lsearch $forward si:*] >= 0 ? "scan shift" : "functional"}]
    set place $region
  } elseif {[lsearch $forward si:*] >= 0} {
    set category scan
    set branch shift
    set place $region
  } else {
    set category other
    set branch [lsort -unique [lmap key $forward {lindex [split $key :] 0}]]
    set place $region
  }

  set cell [[$inst getMaster] getName]
  dict incr counts [list $category $cell]
  dict set buffer_info [$inst getName] [list $category $branch $macro_ids $classes $place $lookup]
  set labels [lmap id $macro_ids {set label($id)}]
  puts $hold_file [join [list [$inst getName] $cell [format %.2f $x] [format %.2f $y] "\"$region\"" "\"$place\"" "\"$category\"" "\"$branch\"" [join $labels " "] [join $classes " "] $lookup $distance] ,]
}
close $hold_file

# hold paths
# a path's buffer delay sums the output-pin delays of the hold buffers on it, which are their cell delays
proc path_reports {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full -fields input_pin -digits 3
  set text [sta::redirect_string_end]
  set paths {}
  foreach chunk [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    regexp {^(\S+)} $chunk -> start
    set path [dict create start $start clocks {} buffers 0.0 buffer_count 0 crpr 0.0 uncertainty 0.0]
    foreach line [split $chunk \n] {
      if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> value]} {
        dict lappend path clocks $value
      } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+(hold\d+)/Y\s} $line -> value name]} {
        dict set path buffers [expr {[dict get $path buffers] + $value}]
        dict incr path buffer_count
        dict lappend path buffer_names $name
      } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty} $line -> value]} {
        dict set path uncertainty $value
      } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> value]} {
        dict set path crpr $value
      } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+library (hold|setup) time} $line -> value]} {
        dict set path check $value
      } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> value] && ![dict exists $path arrival]} {
        dict set path arrival $value
      } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
        dict set path slack $value
      }
    }
    if {![dict exists $path slack] || [llength [dict get $path clocks]] != 2} {
      error "unparsed path from $start"
    }
    lappend paths $path
  }
  return $paths
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc extreme {function values} {
  if {![llength $values]} {
    return ""
  }
  format %.1f [tcl::mathfunc::$function {*}$values]
}

# macro input pins at the fast corner
# without buffers, each of the eight worst paths loses its own buffer delay and the least result is kept;
# the loads change too when buffers go, so this is an estimate
set capture_registers [get_cells u_capture.*]
set pin_file [open $out_dir/macro_pins.csv w]
puts $pin_file "macro,pin,class,slack,buffer_delay,buffer_count,slack_without,start,launch_clock,capture_clock,crpr,data_delay,lookup_slack,lookup_buffer_delay,lookup_setup_slack_slow,lookup_setup_buffer_delay_slow,setup_slack_slow,setup_buffer_delay_slow"
set pin_rows {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] ne "INPUT" || [signal_net $iterm] eq "" || $pin eq "clk"} {
      continue
    }
    set class [dict get {addr_in addr wd_in wd we_in we ce_in ce} [regsub {\[.*} $pin {}]]
    set sta_pin [get_pins [string map {\\ {}} [$macro getName]]/$pin]
    set paths [path_reports -path_delay min -corner fast -to $sta_pin -endpoint_path_count 8 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      error "no hold path to [get_full_name $sta_pin]"
    }
    set worst [lindex $paths 0]
    set without [tcl::mathfunc::min {*}[lmap path $paths {expr {[dict get $path slack] - [dict get $path buffers]}}]]
    lassign [dict get $worst clocks] launch capture
    set data_delay [expr {[dict get $worst arrival] - $launch - [dict get $worst buffers]}]

    set lookup_slack ""
    set lookup_buffers ""
    set lookup_setup_slack ""
    set lookup_setup_buffers ""
    if {$class ne "wd"} {
      set lookup [path_reports -path_delay min -corner fast -from $capture_registers -to $sta_pin]
      if {[llength $lookup]} {
        set lookup_slack [dict get [lindex $lookup 0] slack]
        set lookup_buffers [dict get [lindex $lookup 0] buffers]
      }
      set lookup [path_reports -path_delay max -corner slow -from $capture_registers -to $sta_pin]
      if {[llength $lookup]} {
        set lookup_setup_slack [dict get [lindex $lookup 0] slack]
        set lookup_setup_buffers [dict get [lindex $lookup 0] buffers]
      }
    }
    set setup [lindex [path_reports -path_delay max -corner slow -to $sta_pin] 0]

    set row [dict create macro $label([$macro getId]) pin $pin class $class slack [dict get $worst slack] \
      buffer_delay [dict get $worst buffers] buffer_count [dict get $worst buffer_count] slack_without $without \
      start [dict get $worst start] launch $launch capture $capture crpr [dict get $worst crpr] data_delay $data_delay \
      lookup_slack $lookup_slack lookup_buffers $lookup_buffers lookup_setup_slack $lookup_setup_slack lookup_setup_buffers $lookup_setup_buffers setup_slack [dict get $setup slack] setup_buffers [dict get $setup buffers] \
      uncertainty [dict get $worst uncertainty] check [dict get $worst check]]
    lappend pin_rows $row
    puts $pin_file [join [lmap field {macro pin class slack buffer_delay buffer_count slack_without start launch capture crpr data_delay lookup_slack lookup_buffers lookup_setup_slack lookup_setup_buffers setup_slack setup_buffers} {
      set value [dict get $row $field]
      expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
    }] ,]
  }
}
close $pin_file

# clock arrivals at the fast corner, early
# arrival_min of a clock pin is the fast corner's early arrival, the least over both corners
set register_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_min_rise]
  set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$db_inst getMaster] isBlock]} {
    set macro_arrival($label([$db_inst getId])) $arrival
  } elseif {[string is double -strict $arrival] && $arrival < 1e6} {
    lappend register_arrivals $arrival
  }
}

# buffers off the macro pins
# mbist engine buffers and macro input buffers on lookup paths get the worst path through them
set through_rows {}
dict for {name info} $buffer_info {
  lassign $info category branch macro_ids classes place lookup
  if {$category ne "mbist engine" && !($category eq "macro input" && $lookup)} {
    continue
  }
  set paths [path_reports -path_delay min -corner fast -through [get_pins $name/Y]]
  set setup [path_reports -path_delay max -corner slow -through [get_pins $name/Y]]
  if {![llength $paths]} {
    lappend through_rows [list $name $category $branch $place untimed "" "" ""]
    continue
  }
  set path [lindex $paths 0]
  lappend through_rows [list $name $category $branch $place [dict get $path start] [dict get $path slack] [dict get $path buffers] [dict get [lindex $setup 0] slack]]
}

# bist multiplexers
set mux_rows {}
foreach inst $select_loads {
  set macro_ids {}
  foreach key [forward_keys [output_net $inst]] {
    if {[regexp {^macro:(\d+):(\w+)$} $key -> id class] && $class ne "clk"} {
      lappend macro_ids $id
    }
  }
  set macro_ids [lsort -unique -integer $macro_ids]
  lassign [inst_center $inst] x y
  set region [region $x $y]
  if {[llength $macro_ids] == 1} {
    set id [lindex $macro_ids 0]
    lappend mux_rows [list $label($id) [place_class $region $macro_ids] [pin_edge_distance $id $x $y]]
  } elseif {[llength $macro_ids]} {
    lappend mux_rows [list "several macros" $region ""]
  } else {
    lappend mux_rows [list "no macro" $region ""]
  }
}
set engine_places [dict create]
foreach inst [get_cells u_mbist.*] {
  set db_inst [sta::sta_to_db_inst $inst]
  dict incr engine_places [region {*}[inst_center $db_inst]]
}

# tables
proc table {title header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap cell $row width $widths {expr {max($width, [string length $cell])}}]
  }
  say ""
  say $title
  foreach row [concat [list $header] $rows] {
    set line {}
    foreach cell $row width $widths {
      lappend line [format %-${width}s $cell]
    }
    say [string trimright [join $line "  "]]
  }
}

set buffer_cells [lsort -unique [lmap key [dict keys $counts] {lindex $key 1}]]
set category_rows {}
foreach category {"macro input" "mbist engine" scan other} {
  set row [list $category]
  set total 0
  foreach cell $buffer_cells {
    set count [expr {[dict exists $counts [list $category $cell]] ? [dict get $counts [list $category $cell]] : 0}]
    lappend row $count
    incr total $count
  }
  lappend category_rows [concat $row $total]
}
table "hold buffers by what they drive" [concat category [lmap cell $buffer_cells {regsub {_ASAP7_75t} $cell ""}] total] $category_rows

set places {"own channel" "other channel" band "north strip" "south strip" "between macros" east}
set macro_counts [dict create]
set branch_counts [dict create]
set place_counts [dict create]
dict for {name info} $buffer_info {
  lassign $info category branch macro_ids classes place lookup
  if {$category ne "macro input"} {
    continue
  }
  if {[llength $macro_ids] == 1} {
    set macro $label([lindex $macro_ids 0])
    foreach class $classes {
      dict incr macro_counts [list $macro $class]
    }
  } else {
    set macro "several"
    dict incr macro_counts [list several [join $classes /]]
  }
  dict incr macro_counts [list $macro $place]
  if {$lookup} {
    dict incr macro_counts [list $macro lookup]
  }
  dict incr branch_counts [list $branch $place]
  dict incr branch_counts [list $branch total]
}
proc count_of {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}
set macro_rows {}
foreach macro [concat [lsort -dictionary [lmap id [array names label] {set label($id)}]] several] {
  set row [list $macro]
  foreach class {addr wd we ce} {
    lappend row [count_of $macro_counts [list $macro $class]]
  }
  lappend row [count_of $macro_counts [list $macro lookup]]
  foreach place $places {
    lappend row [count_of $macro_counts [list $macro $place]]
  }
  lappend macro_rows $row
}
dict for {key count} $macro_counts {
  if {[lindex $key 0] eq "several" && [lindex $key 1] ni [concat $places lookup]} {
    lappend macro_rows [list "several: [lindex $key 1]" $count]
  }
}
table "macro input buffers by macro, pin class and place (a buffer on several pin classes counts once in each)" \
  [concat macro addr wd we ce lookup $places] $macro_rows

set branch_rows {}
foreach branch {"training, ahead of select" "lookup, ahead of select" "bist, ahead of select" "other, ahead of select" "select line" "functional leg at select" "past select"} {
  lappend branch_rows [concat [list $branch [count_of $branch_counts [list $branch total]]] [lmap place $places {count_of $branch_counts [list $branch $place]}]]
}
table "macro input buffers by branch of the bist select" [concat branch total $places] $branch_rows

# timing tables
# the margin is the one that cts.tcl and route.tcl give repair_timing -hold (flow/settings.tcl)
set repair_margin $hold_margin
set timing_rows {}
set cause_rows {}
foreach class {addr wd we ce} {
  foreach macro [lsort -dictionary [lmap id [array names label] {set label($id)}]] {
    set rows [lmap row $pin_rows {expr {[dict get $row macro] eq $macro && [dict get $row class] eq $class ? $row : [continue]}}]
    set delays [lmap row $rows {dict get $row buffer_delay}]
    set buffered [llength [lmap delay $delays {expr {$delay > 0 ? $delay : [continue]}}]]
    set failing [llength [lmap row $rows {expr {[dict get $row slack_without] < 0 ? 1 : [continue]}}]]
    set short [llength [lmap row $rows {expr {[dict get $row slack_without] < $repair_margin ? 1 : [continue]}}]]
    lappend timing_rows [list $macro $class [llength $rows] $buffered [tcl::mathfunc::max 0 {*}[lmap row $rows {dict get $row buffer_count}]] [mean $delays] [extreme max $delays] \
      [extreme min [lmap row $rows {dict get $row slack}]] [extreme min [lmap row $rows {dict get $row slack_without}]] $failing $short]
  }
  set rows [lmap row $pin_rows {expr {[dict get $row class] eq $class ? $row : [continue]}}]
  set clock_terms [lmap row $rows {expr {[dict get $row capture] - [dict get $row launch] + [dict get $row crpr]}}]
  set skews [lmap row $rows {expr {$macro_arrival([dict get $row macro]) - [dict get $row launch]}}]
  set needs [lmap row $rows term $clock_terms {expr {[dict get $row check] + [dict get $row uncertainty] + $term}}]
  set data_delays [lmap row $rows {dict get $row data_delay}]
  lappend cause_rows [list $class [llength $rows] [mean [lmap row $rows {dict get $row check}]] [mean [lmap row $rows {dict get $row uncertainty}]] \
    [mean $clock_terms] [mean $skews] [extreme max $skews] [mean $needs] [mean $data_delays] [extreme min $data_delays] \
    [mean [lmap row $rows {dict get $row buffer_delay}]]]
}
table "fast-corner hold at the macro input pins (worst path per pin; delay is the hold buffers' cell delay on it, ps; the last column counts pins under the repair's margin of $repair_margin ps without buffers)" \
  {macro class pins "pins buffered" "most buffers" "mean delay" "max delay" "min slack" "min slack without" "pins failing without" "pins under margin without"} $timing_rows

table "what the hold check asks of the data path at the fast corner, means over pins (ps)" \
  {class pins "hold arc" uncertainty "capture-launch-crpr" "macro-launch early skew" "max early skew" "need" "data delay" "min data delay" "buffer delay"} $cause_rows

set clock_rows {}
foreach macro [lsort -dictionary [lmap id [array names label] {set label($id)}]] {
  set rows [lmap row $pin_rows {expr {[dict get $row macro] eq $macro ? $row : [continue]}}]
  lappend clock_rows [list $macro [format %.1f $macro_arrival($macro)] [mean [lmap row $rows {dict get $row launch}]] \
    [mean [lmap row $rows {dict get $row capture}]] [mean [lmap row $rows {dict get $row crpr}]]]
}
lappend clock_rows [list "all registers" [mean $register_arrivals] [extreme min $register_arrivals] [extreme max $register_arrivals] ""]
table "clock arrival at the fast corner (ps): macro clk early, launching registers early and macro clk late on the worst paths; the last row gives mean, least and most over every register" \
  {macro "clk early" "launch early" "clk late" crpr} $clock_rows

# bist multiplexers and engine
set mux_counts [dict create]
foreach row $mux_rows {
  lassign $row macro place distance
  dict incr mux_counts [list $macro $place]
  dict incr mux_counts [list $macro total]
  if {$distance ne ""} {
    dict lappend mux_counts [list $macro distance] $distance
  }
}
set mux_table {}
foreach macro [lsort -unique -dictionary [lmap key [dict keys $mux_counts] {lindex $key 0}]] {
  set distances [expr {[dict exists $mux_counts [list $macro distance]] ? [dict get $mux_counts [list $macro distance]] : {}}]
  lappend mux_table [concat [list $macro [count_of $mux_counts [list $macro total]]] [lmap place $places {count_of $mux_counts [list $macro $place]}] \
    [list [mean $distances] [extreme max $distances]]]
}
table "bist select loads (the multiplexers) by the macro they feed and place; distance to the macro's pin edge in um" \
  [concat macro cells $places {"mean distance" "max distance"}] $mux_table
table "bist engine registers by place" {place registers} [lmap {place count} $engine_places {list $place $count}]

set through_table {}
foreach row $through_rows {
  lassign $row name category branch place start slack delay setup
  lappend through_table [list $name $category $branch $place $start $slack [expr {$delay eq "" ? "" : [format %.1f $delay]}] $setup]
}
table "mbist engine buffers and macro input buffers on lookup paths: worst fast-corner hold path and slow-corner setup slack through each (ps)" \
  {buffer category branch place start "hold slack" "buffer delay" "setup slack"} $through_table

# lookup (S2) paths
set lookup_rows {}
foreach row $pin_rows {
  if {[dict get $row lookup_slack] eq ""} {
    continue
  }
  dict lappend lookup_by [list [dict get $row macro] [dict get $row class]] $row
}
foreach key [lsort -dictionary -index 0 [dict keys $lookup_by]] {
  set rows [dict get $lookup_by $key]
  set delays [lmap row $rows {dict get $row lookup_buffers}]
  set setup_delays [lmap row $rows {dict get $row lookup_setup_buffers}]
  lappend lookup_rows [concat $key [list [llength $rows] [llength [lmap delay $delays {expr {$delay > 0 ? 1 : [continue]}}]] [extreme max $delays] \
    [extreme min [lmap row $rows {dict get $row lookup_slack}]] [extreme min [lmap row $rows {expr {[dict get $row lookup_slack] - [dict get $row lookup_buffers]}}]] \
    [llength [lmap delay $setup_delays {expr {$delay > 0 ? 1 : [continue]}}]] [extreme max $setup_delays] \
    [extreme min [lmap row $rows {dict get $row lookup_setup_slack}]] [extreme min [lmap row $rows {expr {[dict get $row lookup_setup_slack] + [dict get $row lookup_setup_buffers]}}]]]]
}
table "lookup (S2) paths from the S1 registers into the macro pins: worst fast-corner hold path and worst slow-corner setup path, with the hold buffers' delay on each (ps)" \
  {macro class pins "hold paths buffered" "max hold delay" "min hold slack" "min hold slack without" "setup paths buffered" "max setup delay" "min setup slack" "min setup slack without"} $lookup_rows

close $report
puts "hold audit: [dict size $buffer_info] hold buffers, report in $out_dir/hold_audit.rpt"
