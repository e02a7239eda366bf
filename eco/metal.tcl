source flow/settings.tcl
set metal_dir $::env(METAL_DIR)
set eco_dir $::env(ECO_DIR)
set ::clock_tree_built 1
load_stage $eco_dir/eco.odb
source eco/spares_tied.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $metal_dir/metal_changes.rpt w]

proc note {line} {
  puts $::report $line
  puts "metal: $line"
}

proc extract_and_time {tag} {
  global platform metal_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $metal_dir/$tag.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $metal_dir/$tag.spef
  }
  note "$tag worst setup [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
}

# every cell as release 1.3 left it, for the check that nothing moved, came or went
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set release_cells [cell_places]

extract_and_time release13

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

proc register_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc gate_at {inst pin pattern} {
  set term [driver [pin_net $inst $pin]]
  if {$term eq "NULL" || ![string match $pattern [[[$term getInst] getMaster] getName]]} {
    error "metal: [$inst getName]/$pin is not driven by $pattern"
  }
  return [$term getInst]
}

proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    error "metal: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "metal: port $name has no net"
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the middle of the cells on some nets; nets of more than 16 pins, such as resets, pull nothing
proc centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    set terms [$net getITerms]
    if {[llength $terms] > 16} {
      continue
    }
    foreach term $terms {
      lassign [location [$term getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach term [$net getBTerms] {
      lassign [$term getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "metal: no place for nets [lmap net $nets {$net getName}]"
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# spare cells: a cell is free while every input is on a tie cell's net and no output is connected, whatever
# its name; release 1.3 left 65 groups of ten gates, a scan flop and a tie cell
proc tie_net {net} {
  set term [driver $net]
  expr {$term ne "NULL" && [string match TIE* [[[$term getInst] getMaster] getName]]}
}

proc free_spare {inst} {
  set inputs 0
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![tie_net $net]} {
      return 0
    } else {
      incr inputs
    }
  }
  expr {$inputs > 0}
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [free_spare $inst]} {
    regsub {x.*$} [[$inst getMaster] getName] {} kind
    dict lappend free $kind $inst
  }
}
dict for {kind cells} $free {
  note "spares free at the start: [llength $cells] $kind"
}

# every net whose pins change, and every new net, is routed again
set changed_nets [dict create]
set used_cells {}
set net_count 0

proc changed {net} {
  dict set ::changed_nets [$net getName] $net
}

proc new_net {} {
  incr ::net_count
  set net [odb::dbNet_create $::block metal_net_$::net_count]
  changed $net
  return $net
}

proc rewire {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    changed $old
    $term disconnect
  }
  $term connect $net
  changed $net
}

proc take_spare {kind point} {
  set best ""
  set best_distance 1e18
  foreach inst [dict get $::free $kind] {
    set here [distance [location $inst] $point]
    if {$here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "metal: no free spare $kind"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  lappend ::used_cells $best
  # release 1.3 left every spare untouchable, which a spare in use no longer is
  $best setDoNotTouch 0
  return $best
}

proc drive {inst pin} {
  set net [new_net]
  [$inst findITerm $pin] connect $net
  return $net
}

# a spare gate of the kind nearest its input signals, its inputs cut from the tie cell and wired; returns the
# new net on its output
proc use_gate {kind connections} {
  set nets {}
  foreach {pin net} $connections {
    lappend nets $net
  }
  set inst [take_spare $kind [centre $nets]]
  foreach {pin net} $connections {
    rewire $inst $pin $net
  }
  set out [drive $inst Y]
  set wiring [join [lmap {pin net} $connections {string cat $pin=[$net getName]}] " "]
  note "gate [$inst getName] $wiring, Y=[$out getName]"
  return $out
}

proc use_flop {name point} {
  set inst [take_spare SDFH $point]
  drive $inst QN
  dict set ::flops $name $inst
  note "register $name is [$inst getName] at [format %.1f [expr {[lindex [location $inst] 0] / double($::dbu)}]] [format %.1f [expr {[lindex [location $inst] 1] / double($::dbu)}]] um"
  return $inst
}

# model bits of release 1.3: bit 0 of each copy of CTRL, whose next-state gates give the word's shared selects
set word_model [gate_at [register_named {u_apb.ctrl_word\[0\]$_SDFFE_PP0P_}] D AO332*]
set copy_model [gate_at [register_named {u_apb.ctrl_copy\[0\]$_SDFFE_PP0P_}] D AO32*]
set core_model [gate_at [register_named {u_control.ctrl_copy\[0\]$_SDFFE_PP0P_}] D AO32*]
set word_hold [pin_net $word_model A1]
set word_write [pin_net $word_model B3]
set word_resend [pin_net $word_model C2]
set copy_hold [pin_net $copy_model A1]
set copy_load [pin_net $copy_model B2]
set core_load [pin_net $core_model A1]
set core_hold [pin_net $core_model B1]

# the APB side's reset, active high, at the inverter that gives the word's write term its active-low reset
set apb_reset [pin_net [gate_at $word_model B2 INV*] A]

# the select of a CTRL read, which release 1.3's read gate of bit 2 takes
set read_gate [gate_at [register_named {u_apb.apb_prdata\[2\]$_SDFFE_PP0P_}] D AO31*]
set read_select [pin_net $read_gate A1]
set read_bit [register_named {u_apb.apb_prdata\[3\]$_SDFFE_PP0P_}]

set lanes {}
foreach lane {0 1 2 3} {
  lappend lanes $lane \
    [register_named "u_predict.u_crossbar.g_lane\\\[$lane\\\].s6_valid\$_SDFF_PP0_"] \
    [register_named "u_predict.u_crossbar.g_lane\\\[$lane\\\].s6_window\$_DFF_P_"]
}

# the six registers
# The APB and core copies take the spare flop nearest their word's selects. The last delay register takes the
# one nearest the four lanes, the first the one nearest the core copy, and the middle one the one nearest the
# point between them.
set flops [dict create]
set word [use_flop u_apb.ctrl_word\[8\] [centre [list $word_hold $word_write $word_resend]]]
set copy [use_flop u_apb.ctrl_copy\[8\] [centre [list $copy_hold $copy_load]]]
set core [use_flop u_control.ctrl_copy\[8\] [centre [list $core_load $core_hold]]]
set lane_points {}
foreach {lane valid window} $lanes {
  lappend lane_points [location $valid]
}
set lane_centre [list [expr {[tcl::mathop::+ {*}[lmap point $lane_points {lindex $point 0}]] / 4}] \
  [expr {[tcl::mathop::+ {*}[lmap point $lane_points {lindex $point 1}]] / 4}]]
set delay3 [use_flop u_control.bypass_delay\[2\] $lane_centre]
set delay1 [use_flop u_control.bypass_delay\[0\] [location $core]]
lassign [location $delay1] x1 y1
lassign [location $delay3] x3 y3
set delay2 [use_flop u_control.bypass_delay\[1\] [list [expr {($x1 + $x3) / 2}] [expr {($y1 + $y3) / 2}]]]

# APB side: the word takes pwdata[3] on a CTRL write and the copy on a resend, and the copy takes the word
# when the core side acknowledges a write
set word_true [use_gate INV [list A [pin_net $word QN]]]
set copy_true [use_gate INV [list A [pin_net $copy QN]]]
set word_keep [use_gate AOI22 [list A1 $word_hold A2 $word_true B1 $copy_true B2 $word_resend]]
set write_data [use_gate BUF [list A [port_net {apb_pwdata[3]}]]]
set word_write_n [use_gate NAND2 [list A $write_data B $word_write]]
rewire $word D [use_gate OAI22 [list A1 $word_keep A2 $word_keep B1 $word_write_n B2 $apb_reset]]
set copy_next [use_gate AOI22 [list A1 $copy_hold A2 $copy_true B1 $word_true B2 $copy_load]]
rewire $copy D [use_gate NOR2 [list A $copy_next B $apb_reset]]

# CTRL read of bit 3, ORed onto the bit's next state, which holds every other read
set read_old [pin_net $read_bit D]
set read_term [use_gate NOR2 [list A [pin_net $copy QN] B $apb_reset]]
rewire $read_bit D [use_gate AO22 [list A1 $read_select A2 $read_term B1 $read_old B2 $read_old]]

# core side: the copy loads the word on the synchronized request, then three delay registers
set core_true [use_gate INV [list A [pin_net $core QN]]]
rewire $core D [use_gate AO22 [list A1 $core_load A2 $word_true B1 $core_hold B2 $core_true]]
rewire $delay1 D $core_true
rewire $delay2 D [use_gate INV [list A [pin_net $delay1 QN]]]
rewire $delay3 D [use_gate INV [list A [pin_net $delay2 QN]]]
set bypass_disable [use_gate INV [list A [pin_net $delay3 QN]]]

# a load that only leads to scan inputs, directly or through hold buffers, is the chain's and not the logic's
proc scan_only {term} {
  if {[[$term getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {!([string match HB* $master] || [string match BUF* $master])} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      if {![scan_only $load]} {
        return 0
      }
      incr loads
    }
  }
  expr {$loads > 0}
}

# the gate on each lane's valid
# s6_valid's QN gets (bypass_disable and not s6_window) or not s6_valid, the complement of the gated valid,
# ahead of its functional loads; the scan input of the next flop stays on the register
set lane_gates {}
foreach {lane valid window} $lanes {
  set valid_n [pin_net $valid QN]
  set loads {}
  foreach term [$valid_n getITerms] {
    if {[$term isInputSignal] && ![scan_only $term]} {
      lappend loads $term
    }
  }
  if {[llength $loads] == 0} {
    error "metal: lane $lane s6_valid has no functional load"
  }
  set gated [use_gate AO22 [list A1 $bypass_disable A2 [pin_net $window QN] B1 $valid_n B2 $valid_n]]
  lappend lane_gates $lane [[driver $gated] getInst]
  foreach term $loads {
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    rewire $inst $pin $gated
    note "lane $lane [$inst getName]/$pin on [$gated getName]"
  }
}

# clock: each register joins the nearest leaf net of its clock whose sinks keep slew margin at the slow corner,
# so that the leaf driver needs neither a new size nor a buffer; leaf nets are the tree's buffer outputs, never
# a clock gate's
set clock_slew_ceiling 50.0
proc leaf_for {reg clock} {
  set here [location $reg]
  set best ""
  set best_distance 1e18
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![string match "clknet_leaf_*_$clock" $name]} {
      continue
    }
    set term [driver $net]
    if {$term eq "NULL" || ![string match BUF* [[[$term getInst] getMaster] getName]]} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $::clock_slew_ceiling} {
      continue
    }
    set gap [distance [location [$term getInst]] $here]
    if {$gap < $best_distance && [llength [chain_steps $net $reg]]} {
      set best $net
      set best_distance $gap
      set best_slew $worst
    }
  }
  if {$best eq ""} {
    error "metal: no leaf of $clock with slew margin and a chain step"
  }
  note "clock [$reg getName] on [$best getName], [format %.1f [expr {$best_distance / double($::dbu)}]] um from its driver, sink slew [format %.1f $best_slew] ps"
  return $best
}

# scan: a register joins the chain between two flops of the leaf net that it joins, A and B, where B's scan
# input is reached from A's QN through buffers and inverters alone; it takes the net that fed B's scan input,
# and B's scan input takes its QN
proc scan_source {inst} {
  set net [pin_net $inst SI]
  while {1} {
    set term [driver $net]
    if {$term eq "NULL"} {
      return ""
    }
    set source [$term getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      return $source
    }
    if {!([string match BUF* $master] || [string match INV* $master] || [string match HB* $master])} {
      return ""
    }
    set net [pin_net $source A]
  }
}

proc chain_steps {leaf reg} {
  set steps {}
  foreach term [$leaf getITerms] {
    set after [$term getInst]
    if {$after eq $reg || ![string match SDFH* [[$after getMaster] getName]] || [[$term getMTerm] getName] ne "CLK"} {
      continue
    }
    set before [scan_source $after]
    if {$before ne "" && [[$before findITerm CLK] getNet] eq $leaf} {
      lappend steps $before $after
    }
  }
  return $steps
}

proc stitch {reg leaf} {
  set here [location $reg]
  set best ""
  set best_distance 1e18
  foreach {before after} [chain_steps $leaf $reg] {
    set gap [expr {[distance [location $before] $here] + [distance [location $after] $here]}]
    if {$gap < $best_distance} {
      set best [list $before $after]
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "metal: no chain step on [$leaf getName] for [$reg getName]"
  }
  lassign $best before after
  set feed [pin_net $after SI]
  rewire $reg SI $feed
  rewire $after SI [pin_net $reg QN]
  note "scan [$reg getName] between [$before getName] and [$after getName] on [$leaf getName]"
}

proc scan_enable_near {reg leaf} {
  set here [location $reg]
  set best ""
  set best_distance 1e18
  foreach term [$leaf getITerms] {
    set inst [$term getInst]
    if {$inst eq $reg || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [tie_net $net]} {
      continue
    }
    set gap [distance [location $inst] $here]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "metal: no scan enable on [$leaf getName]"
  }
  return $best
}

foreach {name clock} {
  u_apb.ctrl_word[8] apb_clk
  u_apb.ctrl_copy[8] apb_clk
  u_control.ctrl_copy[8] core_clk
  u_control.bypass_delay[0] core_clk
  u_control.bypass_delay[1] core_clk
  u_control.bypass_delay[2] core_clk
} {
  set reg [dict get $flops $name]
  set leaf [leaf_for $reg $clock]
  rewire $reg CLK $leaf
  rewire $reg SE [scan_enable_near $reg $leaf]
  stitch $reg $leaf
}

# nothing placed may have changed
set moved 0
dict for {name place} [cell_places] {
  if {![dict exists $release_cells $name] || [dict get $release_cells $name] ne $place} {
    incr moved
  }
}
if {$moved || [dict size [cell_places]] != [dict size $release_cells]} {
  error "metal: $moved cells differ from release 1.3"
}
note "used [llength $used_cells] spare cells, [dict size $changed_nets] nets new or with changed pins"

# routing: the changed nets lose their wires and are routed again, on the signal layers only
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $metal_dir/metal_drc.rpt
note "route [dict size $changed_nets] nets, $destroyed of them had wires"
check_placement

write_db $metal_dir/metal.odb
write_def $metal_dir/metal.def
write_verilog $metal_dir/metal.v

# the spares in use are timed from here on: the selection of tied spares is made again
unset_disable_timing [get_cells spare_g*]
source eco/spares_tied.sdc
note "spares still tied: [llength $tied_spares] cells"
extract_and_time metal
report_worst_slack -max
report_worst_slack -min
report_tns

# the new paths at both corners: each register's D and scan input, and each lane gate's output
set used_report [open $metal_dir/metal_used.rpt w]
foreach inst $used_cells {
  puts $used_report "[$inst getName] [[$inst getMaster] getName]"
}
close $used_report
proc sta_name {inst} {
  string map {[ {\[} ] {\]}} [$inst getName]
}
proc pin_slacks {label pin_name} {
  set pin_object [get_pins $pin_name]
  note "slack $label setup [format %.1f [get_property $pin_object slack_max]] hold [format %.1f [get_property $pin_object slack_min]]"
}
dict for {name reg} $flops {
  foreach pin {D SI} {
    pin_slacks "$name $pin" "[sta_name $reg]/$pin"
  }
}
foreach {lane gate} $lane_gates {
  pin_slacks "lane $lane gate" "[sta_name $gate]/Y"
}
close $report
