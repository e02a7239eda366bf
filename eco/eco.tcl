source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set ::clock_tree_built 1
load_stage $build_dir/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $eco_dir/eco_changes.rpt w]

proc save_stage_eco {name} {
  write_db $::eco_dir/$name.odb
}

proc note {line} {
  puts $::report $line
  puts "eco: $line"
}

# timing of layout-7 with the router's extraction, the reference for the S4 endpoints
proc extract_and_time {tag} {
  global platform eco_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco_dir/$tag.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/$tag.spef
  }
  note "$tag worst setup [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
}

proc s4_endpoint_slacks {file} {
  set out [open $file w]
  foreach pin [get_pins -of_objects [get_cells {u_predict.u_aligner.s5_*}] -filter "lib_pin_name == D"] {
    puts $out "[get_full_name $pin] [get_property $pin slack_max]"
  }
  close $out
}

extract_and_time layout7
s4_endpoint_slacks $eco_dir/s4_before.txt

# the router follows every edit from here on
global_route -start_incremental

# netlist queries
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match SDF* $name] || [string match DFF* $name] || [string match fakeram* $name]}
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match HB* $name]}
}

proc register_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

# new cells and nets; anchored cells keep the place that they are given
set added_cells {}
set anchored [dict create]
set added_count 0
proc add_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

proc add_net {} {
  incr ::added_count
  return [odb::dbNet_create $::block eco_net_$::added_count]
}

proc drive {inst pin} {
  set net [add_net]
  [$inst findITerm $pin] connect $net
  return $net
}

proc move_pin {inst pin net} {
  set term [$inst findITerm $pin]
  $term disconnect
  $term connect $net
}

# a register's true output: the inverter that an SDFH's QN already drives, or a new one
proc true_output {reg} {
  set qn [pin_net $reg QN]
  foreach term [$qn getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return [tap_output $reg INVx1_ASAP7_75t_L]
}

# a new inverter at a register's QN, placed beside it, so that the register's own loads see one more pin and
# a stub of wire
proc tap_output {reg master} {
  set location [$reg getLocation]
  set inverter [add_cell $master eco_q_[incr ::added_count] [lindex $location 0] [lindex $location 1]]
  [$inverter findITerm A] connect [pin_net $reg QN]
  dict set ::anchored $inverter 1
  return [drive $inverter Y]
}

# bit slices
# A new bit copies the gates of a model bit's next-state logic that depend on the model's own bits (the leaf
# map), and reuses every other net, so the shared selects and enables of the word gain loads and nothing is
# duplicated. Buffers from the layout's repair are passed through; the port's input buffer is copied.
set leaf_map [dict create]
set depends [dict create]
set copies [dict create]

proc depends_on_leaf {net} {
  set name [$net getName]
  if {[dict exists $::leaf_map $name]} {
    return 1
  }
  if {[dict exists $::depends $name]} {
    return [dict get $::depends $name]
  }
  dict set ::depends $name 0
  set term [driver $net]
  set result 0
  if {$term ne "NULL" && ![is_register [$term getInst]]} {
    foreach input [[$term getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [depends_on_leaf [$input getNet]]} {
        set result 1
        break
      }
    }
  }
  dict set ::depends $name $result
  return $result
}

proc slice_net {net} {
  set name [$net getName]
  if {[dict exists $::leaf_map $name]} {
    return [dict get $::leaf_map $name]
  }
  if {![depends_on_leaf $net]} {
    return $net
  }
  if {[dict exists $::copies $name]} {
    return [dict get $::copies $name]
  }
  set term [driver $net]
  set model [$term getInst]
  set first [lindex [$model getITerms] 0]
  if {[is_buffer $model]} {
    foreach input [$model getITerms] {
      if {[$input isInputSignal]} {
        set from [$input getNet]
      }
    }
    if {[llength [$from getBTerms]] == 0} {
      set copy [slice_net $from]
      dict set ::copies $name $copy
      return $copy
    }
  }
  # a copy takes the flow's default threshold voltage, LVT, whatever its model has; repair may change it later
  set location [$model getLocation]
  regsub {_ASAP7_75t_(SL|R)$} [[$model getMaster] getName] {_ASAP7_75t_L} master
  set inst [add_cell $master eco_slice_[incr ::added_count] [lindex $location 0] [lindex $location 1]]
  foreach input [$model getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      [$inst findITerm [[$input getMTerm] getName]] connect [slice_net [$input getNet]]
    }
  }
  set copy [drive $inst [[$term getMTerm] getName]]
  dict set ::copies $name $copy
  note "slice [$inst getName] $master copies [$model getName]"
  return $copy
}

# the four new registers, each at its model bit
proc new_register {model name} {
  set location [$model getLocation]
  set reg [add_cell [[$model getMaster] getName] $name [lindex $location 0] [lindex $location 1]]
  drive $reg QN
  note "register $name [[$model getMaster] getName] after [$model getName]"
  return $reg
}

# a new register takes the database's escaped form of a bus bit in its name, as synthesis's registers do; with
# bare brackets, sign-off read the extracted parasitics of their pins as bus bits and found them missing
set models {
  {u_apb.ctrl_word[0]$_SDFFE_PP0P_} {u_apb.ctrl_word\[7\]$_SDFFE_PP0P_}
  {u_apb.ctrl_copy[0]$_SDFFE_PP0P_} {u_apb.ctrl_copy\[7\]$_SDFFE_PP0P_}
  {u_control.ctrl_copy[0]$_SDFFE_PP0P_} {u_control.ctrl_copy\[7\]$_SDFFE_PP0P_}
}
set new_registers {}
foreach {model_name name} $models {
  set model [register_named $model_name]
  set reg [new_register $model $name]
  lappend new_registers $reg $model
  dict set leaf_map [[pin_net $model QN] getName] [pin_net $reg QN]
}

# the write data of bit 7 is pwdata[2], where bit 0's is pwdata[0]
dict set leaf_map [[port_net {apb_pwdata[0]}] getName] [port_net {apb_pwdata[2]}]

foreach {reg model} $new_registers {
  [$reg findITerm D] connect [slice_net [pin_net $model D]]
}

# store_disable, one cycle behind the core copy
set core_copy [register_named {u_control.ctrl_copy\[7\]$_SDFFE_PP0P_}]
set lane_model [register_named {u_check.lk_hit[0]$_SDFF_PP0_}]
set delay [new_register $lane_model {u_control.store_disable$_DFF_P_}]
[$delay findITerm D] connect [true_output $core_copy]
lappend new_registers $delay $lane_model
set xs {}
set ys {}
foreach lane {0 1 2 3} {
  set location [[register_named "u_check.lk_hit\[$lane\]\$_SDFF_PP0_"] getLocation]
  lappend xs [lindex $location 0]
  lappend ys [lindex $location 1]
}
$delay setLocation [expr {[tcl::mathop::+ {*}$xs] / 4}] [expr {[tcl::mathop::+ {*}$ys] / 4}]
dict set anchored $delay 1

# CTRL read of bit 2
# prdata[4] reads ctrl_copy[2]; the AND that takes ctrl_copy[2] in its next-state logic also takes the select of a
# CTRL read, and bit 2 gets the same term with ctrl_copy[7] ORed onto its own next state.
set read_model [register_named {u_apb.apb_prdata[4]$_SDFFE_PP0P_}]
set source_bit [true_output [register_named {u_apb.ctrl_copy[2]$_SDFFE_PP0P_}]]
set read_select ""
set visited [dict create]
set frontier [list [pin_net $read_model D]]
while {[llength $frontier] && $read_select eq ""} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set term [driver $net]
  if {$term eq "NULL" || [is_register [$term getInst]]} {
    continue
  }
  set inst [$term getInst]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    if {[$input getNet] eq $source_bit} {
      if {![string match AO32* [[$inst getMaster] getName]] || [[$input getMTerm] getName] ni {A2 A3}} {
        error "eco: ctrl_copy\[2\] enters [$inst getName] in an unexpected way"
      }
      set read_select [pin_net $inst A1]
    }
    lappend frontier [$input getNet]
  }
}
if {$read_select eq ""} {
  error "eco: no CTRL read select in the next-state logic of [$read_model getName]"
}

# the select holds no reset, which prdata[4] applies further on, so the term also takes the APB side's
# synchronized reset: the net of its buffer tree, in true polarity, whose driver is nearest the register
set read_bit [register_named {u_apb.apb_prdata[2]$_SDFFE_PP0P_}]
set location [$read_bit getLocation]
set reset_root [[[$block findInst u_apb_reset_sync.u_reset_bypass] findITerm Y] getNet]
set reset_nets [list $reset_root 1]
set reset_net $reset_root
set reset_distance 1e12
set index 0
while {$index < [llength $reset_nets]} {
  lassign [lrange $reset_nets $index [expr {$index + 1}]] net polarity
  incr index 2
  set term [driver $net]
  set place [[$term getInst] getLocation]
  set distance [expr {abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1])}]
  if {$polarity && $distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {![$load isInputSignal] || !([string match BUF* $master] || [string match INV* $master])} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL"} {
      lappend reset_nets $next [expr {[string match INV* $master] ? !$polarity : $polarity}]
    }
  }
}
set read_gate [add_cell AO31x2_ASAP7_75t_L eco_ctrl_read_2 [lindex $location 0] [lindex $location 1]]
[$read_gate findITerm A1] connect $read_select
[$read_gate findITerm A2] connect [true_output [register_named {u_apb.ctrl_copy\[7\]$_SDFFE_PP0P_}]]
[$read_gate findITerm A3] connect $reset_net
[$read_gate findITerm B] connect [pin_net $read_bit D]
move_pin $read_bit D [drive $read_gate Y]
note "ctrl read [$read_gate getName] on [$read_bit getName]/D, select [$read_select getName], reset [$reset_net getName]"

# lk_kind's QN feeds s5_kind's inverter and the next flop's scan input. A hold buffer at that inverter, the
# smallest input of the kit, takes over the scan input, so the QN carries less load and no more wire than in
# layout-7, and an inverter behind the buffer gives the gate its true value.
proc kind_output {reg} {
  set qn [pin_net $reg QN]
  set scan ""
  set load ""
  foreach term [$qn getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[[$term getMTerm] getName] eq "SI"} {
      set scan $term
    } else {
      set load [$term getInst]
    }
  }
  if {$scan eq "" || $load eq ""} {
    error "eco: [$reg getName] drives no scan input or no logic"
  }
  set location [$load getLocation]
  set buffer [add_cell HB1xp67_ASAP7_75t_L eco_kind_tap_[incr ::added_count] [lindex $location 0] [lindex $location 1]]
  dict set ::anchored $buffer 1
  [$buffer findITerm A] connect $qn
  set tapped [drive $buffer Y]
  $scan disconnect
  $scan connect $tapped
  set inverter [add_cell INVx1_ASAP7_75t_L eco_kind_[incr ::added_count] [lindex $location 0] [lindex $location 1]]
  [$inverter findITerm A] connect $tapped
  return [drive $inverter Y]
}

# the gate on each lane's lookup result
# lk_hit's QN has one functional load; it gets (lk_kind and store_disable) or not lk_hit, which is the
# complement of the lookup result that S4 may still use, so the load's own logic is unchanged.
set disable_bit [tap_output $delay INVx3_ASAP7_75t_L]
foreach lane {0 1 2 3} {
  set hit [register_named "u_check.lk_hit\[$lane\]\$_SDFF_PP0_"]
  set kind [register_named "u_check.lk_kind\[$lane\]\$_SDFF_PP0_"]
  set hit_n [pin_net $hit QN]
  set loads {}
  foreach term [$hit_n getITerms] {
    if {[$term isInputSignal] && ![is_register [$term getInst]]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1} {
    error "eco: lk_hit\[$lane\] has [llength $loads] functional loads, not one"
  }
  set load [lindex $loads 0]
  set location [[$load getInst] getLocation]
  set gate [add_cell AO21x1_ASAP7_75t_L eco_store_gate_$lane [lindex $location 0] [lindex $location 1]]
  dict set anchored $gate 1
  [$gate findITerm A1] connect [kind_output $kind]
  [$gate findITerm A2] connect $disable_bit
  [$gate findITerm B] connect $hit_n
  move_pin [$load getInst] [[$load getMTerm] getName] [drive $gate Y]
  note "lane $lane [$gate getName] ahead of [[$load getInst] getName]/[[$load getMTerm] getName]"
}

# a cell's place: the mean of the pins it connects to, taken twice so that chains of new cells settle
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst} {
        set location [$peer getLocation]
        lappend xs [lindex $location 0]
        lappend ys [lindex $location 1]
      }
    }
  }
  if {[llength $xs] == 0} {
    return [$inst getLocation]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
foreach round {1 2} {
  foreach inst $added_cells {
    if {![dict exists $anchored $inst]} {
      $inst setLocation {*}[connected_centre $inst]
    }
  }
}

# clock: each new register hangs on the nearest leaf of its clock whose sinks keep a slew margin at the slow
# corner, so that the leaf driver needs neither a new size nor a buffer. A leaf that clocks a register
# launching into S4 is passed over, because the extra sink would delay that launch and take slack from S4.
set clock_slew_ceiling 50.0
set s4_launch [dict create]
foreach pin [get_pins -of_objects [get_fanin -to [get_pins -of_objects [get_cells {u_predict.u_aligner.s5_*}] -filter "lib_pin_name == D"] -startpoints_only -flat -only_cells] -filter "lib_pin_name == CLK"] {
  dict set s4_launch [get_full_name $pin] 1
}
note "clock [dict size $s4_launch] registers launch into S4"
proc leaf_for {reg clock} {
  set location [$reg getLocation]
  set best ""
  set best_distance 1e12
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![string match "clknet_leaf_*_$clock" $name]} {
      continue
    }
    set term [driver $net]
    if {$term eq "NULL"} {
      continue
    }
    set worst 0.0
    set launches 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      if {[dict exists $::s4_launch [get_full_name $pin]]} {
        set launches 1
      }
    }
    if {$worst > $::clock_slew_ceiling || $launches} {
      continue
    }
    set place [[$term getInst] getLocation]
    set distance [expr {abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_slew $worst
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $clock with slew margin"
  }
  note "clock [$reg getName] on [$best getName], [format %.1f [expr {$best_distance / double($::dbu)}]] um from its driver, sink slew [format %.1f $best_slew] ps"
  return $best
}

# scan: each chain ends at a scan_out port, behind its last flop and any buffers. A new register is stitched in
# where the path to the port stops being shared: the tail is the first pin on that path whose net feeds nothing
# else, so that no functional load changes its driver.
proc chain_end {port} {
  set net [port_net $port]
  set tail [$::block findBTerm $port]
  set source $net
  set exclusive 1
  while {1} {
    set term [driver $net]
    if {$term eq "NULL"} {
      error "eco: $port has no flop behind it"
    }
    set inst [$term getInst]
    if {[is_register $inst]} {
      if {$tail eq [$::block findBTerm $port]} {
        error "eco: the last flop of $port drives the port without a buffer"
      }
      return [list $inst $source $tail]
    }
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    set net [$input getNet]
    if {$exclusive} {
      set tail $input
      set source $net
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      set exclusive 0
    }
  }
}

proc sta_pin {inst pin} {
  get_pins "[string map {[ {\[} ] {\]}} [$inst getName]]/$pin"
}

proc clock_of {reg} {
  set clocks [lsort -unique [lmap clock [get_property [sta_pin $reg CLK] clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    error "eco: [$reg getName] is clocked by {$clocks}"
  }
  return [lindex $clocks 0]
}

proc nearest_scan_enable {reg clock} {
  set location [$reg getLocation]
  set best ""
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {$inst eq $reg || ![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $::added_cells $inst] >= 0} {
      continue
    }
    set place [$inst getLocation]
    set distance [expr {abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1])}]
    if {$distance < $best_distance && [[$inst findITerm SE] getNet] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      if {[string match "clknet_leaf_*_$clock" [[pin_net $inst CLK] getName]]} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return [pin_net $best SE]
}

set chains {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend chains $chain [chain_end "scan_out\[$chain\]"]
}

# each new register joins the chain of its clock whose last flop is nearest; registers of one chain follow
# each other, and the last drives the rest of the path through a buffer of its own
set appended [dict create]
foreach {reg model} $new_registers {
  set clock [clock_of $model]
  [$reg findITerm CLK] connect [leaf_for $reg $clock]
  [$reg findITerm SE] connect [nearest_scan_enable $reg $clock]
  set location [$reg getLocation]
  set best ""
  set best_distance 1e12
  foreach {chain end} $chains {
    set last [lindex $end 0]
    if {[clock_of $last] ne $clock} {
      continue
    }
    set place [$last getLocation]
    set distance [expr {abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1])}]
    if {$distance < $best_distance} {
      set best $chain
      set best_distance $distance
    }
  }
  dict lappend appended $best $reg
}
dict for {chain registers} $appended {
  lassign [dict get $chains $chain] last net tail
  foreach reg $registers {
    [$reg findITerm SI] connect $net
    note "scan [$reg getName] on chain $chain, after [$last getName]"
    set last $reg
    set net [pin_net $reg QN]
  }
  set location [$last getLocation]
  set buffer [add_cell BUFx2_ASAP7_75t_L eco_scan_out_$chain [lindex $location 0] [lindex $location 1]]
  dict set anchored $buffer 1
  [$buffer findITerm A] connect $net
  set out [drive $buffer Y]
  $tail disconnect
  $tail connect $out
}

# spare cells for later metal-only changes
# Groups of ten gates and one scan flop stand on a regular grid, with one more row of groups along the band
# between the macro rows and the strip above the north row, where the SRAM block leaves its logic. A point over
# a macro moves to the nearest standard cell. Every input, and the flop's clock, data and scan pins, are tied
# low by the group's own tie cell, and the tree is not extended to the flops.
set spare_pitch 25.0
set spare_dense_pitch 12.5
set spare_gates {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 BUFx2 AOI22x1 OAI22x1 XOR2x1 AO22x1}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc inside_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# the band and the north strip from the macro rows
set macro_bottoms [lsort -integer -unique [lmap box $macros {lindex $box 1}]]
set macro_tops [lsort -integer -unique [lmap box $macros {lindex $box 3}]]
set sram_east [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 2}]]
set band_low [lindex $macro_tops 0]
set band_high [lindex $macro_bottoms end]
set north_low [lindex $macro_tops end]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set points {}
set step [expr {int($spare_pitch * $dbu)}]
for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {incr x $step} {
  for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {incr y $step} {
    lappend points $x $y
  }
}
set dense [expr {int($spare_dense_pitch * $dbu)}]
for {set x [expr {$core_x0 + $dense / 2}]} {$x < $sram_east} {incr x $dense} {
  lappend points $x [expr {($band_low + $band_high) / 2}]
  lappend points $x [expr {($north_low + $core_y1) / 2}]
}

# standard cells of layout-7, for the snap and for the distance check
set logic_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master] && [lsearch -exact $added_cells $inst] < 0} {
    set box [$inst getBBox]
    lappend logic_cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
proc nearest_cell {x y} {
  set best_distance 1e18
  foreach {cx cy} $::logic_cells {
    set distance [expr {($cx - $x) ** 2 + ($cy - $y) ** 2}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $cx $cy]
    }
  }
  return $best
}

set groups {}
foreach {x y} $points {
  if {[inside_macro $x $y]} {
    lassign [nearest_cell $x $y] x y
  }
  set close 0
  foreach {gx gy} $groups {
    if {abs($gx - $x) + abs($gy - $y) < $dense / 2} {
      set close 1
    }
  }
  if {!$close} {
    lappend groups $x $y
  }
}

set spare_cells {}
set group 0
foreach {x y} $groups {
  set prefix [format spare_g%02d $group]
  set tie [add_cell TIELOx1_ASAP7_75t_L ${prefix}_tielo $x $y]
  set low [add_net]
  [$tie findITerm L] connect $low
  lappend spare_cells $tie
  set index 0
  foreach gate $spare_gates {
    set inst [add_cell ${gate}_ASAP7_75t_L ${prefix}_[string tolower [regsub {x.*$} $gate {}]]_$index $x $y]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect $low
      }
    }
    lappend spare_cells $inst
    incr index
  }
  set flop [add_cell SDFHx1_ASAP7_75t_L ${prefix}_flop $x $y]
  foreach pin {CLK D SI SE} {
    [$flop findITerm $pin] connect $low
  }
  lappend spare_cells $flop
  incr group
}
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
note "spares [expr {$group}] groups, [llength $spare_cells] cells"

# placement: only new cells move; fill comes out first and goes back into the gaps at the end
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lappend fill $inst
  }
}
foreach inst $fill {
  odb::dbInst_destroy $inst
}
proc place_new_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::added_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells

# the nets whose pins changed lose their wires and are routed again
proc reroute_changed {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::eco_dir/eco_drc.rpt
  return $count
}
proc changed_nets {cells extra} {
  set nets [dict create]
  foreach inst $cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $extra {
    dict set nets [$net getName] $net
  }
  dict values $nets
}
set first_nets [changed_nets $added_cells {}]
set destroyed [reroute_changed $first_nets]
note "route [llength $first_nets] nets of new cells, [expr {$destroyed}] of them had wires"
save_stage_eco patched

# timing on the patched wires, and repair with new cells only: every cell of layout-7 is held as it is
extract_and_time patched
set spare_names [dict create]
foreach inst $spare_cells {
  dict set spare_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repair_cells $inst
    lappend added_cells $inst
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
note "repair [llength $repair_cells] cells"

if {[llength $repair_cells]} {
  place_new_cells
  set repair_nets [changed_nets $repair_cells {}]
  set destroyed [reroute_changed $repair_nets]
  note "route [llength $repair_nets] nets of repair cells, [expr {$destroyed}] of them had wires"
} else {
  global_route -end_incremental
}
check_wiring

# fill back into the gaps
filler_placement $fill_cells
global_connect
check_placement

# the ECO database, written before extraction, which drops the router's patches
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog $eco_dir/eco.v
extract_and_time eco
report_worst_slack -max
report_worst_slack -min
report_tns
s4_endpoint_slacks $eco_dir/s4_after.txt

# S4 endpoints against layout-7
set before [dict create]
set file [open $eco_dir/s4_before.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    dict set before [lindex $line 0] [lindex $line 1]
  }
}
close $file
set lost 0
set worst_loss 0.0
set file [open $eco_dir/s4_after.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line pin slack
  set loss [expr {[dict get $before $pin] - $slack}]
  if {$loss > 0.05} {
    incr lost
    set worst_loss [expr {max($worst_loss, $loss)}]
  }
}
close $file
note "s4 [dict size $before] endpoints, $lost lost setup slack, at most [format %.2f $worst_loss] ps"

# spare report: every standard cell's distance to the nearest group
set spare_report [open $eco_dir/eco_spares.rpt w]
set centres {}
foreach inst $spare_cells {
  if {[string match *_tielo [$inst getName]]} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
foreach inst $spare_cells {
  set box [$inst getBBox]
  puts $spare_report "[$inst getName] [[$inst getMaster] getName] [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
}
set farthest 0.0
set beyond 0
foreach {cx cy} $logic_cells {
  set nearest 1e18
  foreach {gx gy} $centres {
    set distance [expr {hypot($gx - $cx, $gy - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set nearest [expr {$nearest / $dbu}]
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > 20.0} {
    incr beyond
  }
}
close $spare_report
note "spare reach: farthest standard cell [format %.1f $farthest] um from a group, $beyond of [expr {[llength $logic_cells] / 2}] beyond 20 um"
note "added [llength $added_cells] cells, [llength $spare_cells] of them spares, [llength $repair_cells] from repair"
close $report
