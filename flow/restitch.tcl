# Scan chains stitched again on the built clock tree.
#
# A scan input's hold need comes from the part of the clock tree that the launching and the capturing flop
# don't share: the derate and the skew act only there. The flops of each clock are therefore taken in the
# tree's depth-first order, so that neighbours in a chain share a leaf net wherever they can, and at each node
# the branch that arrives latest comes first, so that a chain passes from one branch to the next with the
# capture clock earlier than the launch. The flops of a leaf net follow each other by distance. The order of
# core_clk is cut into the plan's chains of equal length; apb_clk keeps its one chain. The scan ports, their
# buffers and the rule that no chain ends on a synchronizer's first stage stay as scan.tcl made them.

proc restitch_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc restitch_is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc restitch_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops of one leaf net, each next the nearest to the one before, from the place where the chain stands
proc restitch_by_distance {flops from} {
  set order {}
  lassign $from x y
  while {[llength $flops]} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $flops {
      lassign [restitch_center $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $inst
    lassign [restitch_center $inst] x y
  }
  return $order
}

# a branch of the tree: {mean arrival, flops in order}; a branch's flops are its leaf net's flops and its
# sub-branches, latest arrival first
proc restitch_branch {net depth} {
  global restitch_seen
  if {$depth > 40} {
    error "restitch: the clock tree under [$net getName] is deeper than 40 cells"
  }
  set leaves {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[restitch_is_scan_flop $inst]} {
      if {$pin eq "CLK"} {
        lappend leaves $inst
        dict set restitch_seen [$inst getName] 1
      }
    } elseif {[regexp {^(BUF|INV|ICG)} $master] && $pin in {A CLK}} {
      set out [restitch_output $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set branch [restitch_branch [$out getNet] [expr {$depth + 1}]]
        if {[llength [lindex $branch 1]]} {
          lappend branches $branch
        }
      }
    }
  }
  set arrivals {}
  foreach inst $leaves {
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min]
    lappend arrivals $arrival
  }
  if {[llength $leaves]} {
    lappend branches [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $leaves leaf]
  }
  set flops {}
  set sum 0.0
  set count 0
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lassign $branch arrival members kind
    if {$kind eq "leaf"} {
      set from [expr {[llength $flops] ? [restitch_center [lindex $flops end]] : [restitch_center [lindex $members 0]]}]
      set members [restitch_by_distance $members $from]
    }
    lappend flops {*}$members
    set sum [expr {$sum + $arrival * [llength $members]}]
    incr count [llength $members]
  }
  if {$count == 0} {
    return [list 0.0 {}]
  }
  list [expr {$sum / $count}] $flops
}

# the net that feeds a chain's first scan input: the output of the port's buffer, or the port's own net
proc restitch_head {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [[restitch_output [lindex $loads 0]] getNet]
  }
  return $net
}

# the pin that takes the last flop's output to the port: the input of the port's buffer, or the port itself;
# repair buffers and inverters between them are left without a load and go, and the scan check reads the
# chain's inversions from the netlist
proc restitch_tail {chain} {
  global block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [restitch_driver [$port getNet]]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $port
}

# buffers and inverters with no load left, until none is
proc restitch_drop_unloaded {} {
  global block
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} {
        continue
      }
      set out [restitch_output $inst]
      set net [$out getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc restitch_chains {core_chains} {
  global block restitch_seen
  set block [ord::get_db_block]
  set restitch_seen [dict create]
  set orders {}
  foreach clock {core_clk apb_clk} {
    dict set orders $clock [lindex [restitch_branch [[$block findBTerm $clock] getNet] 0] 1]
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[restitch_is_scan_flop $inst]} {
      incr total
      if {![dict exists $restitch_seen [$inst getName]]} {
        error "restitch: [$inst getName] is reached from neither clock port through buffers and clock gates"
      }
    }
  }
  if {[dict size $restitch_seen] != $total} {
    error "restitch: [dict size $restitch_seen] flops found on the trees, $total scan flops in the design"
  }

  # the plan's chains: core_clk cut in equal parts, apb_clk whole
  set core [dict get $orders core_clk]
  set slice [expr {double([llength $core]) / $core_chains}]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {int(round($chain * $slice))}]
    set last [expr {int(round(($chain + 1) * $slice)) - 1}]
    dict set chains $chain [lrange $core $first $last]
  }
  dict set chains $core_chains [dict get $orders apb_clk]

  # ends first, while the old chains still stand
  set heads {}
  set tails {}
  dict for {chain flops} $chains {
    dict set heads $chain [restitch_head $chain]
    dict set tails $chain [restitch_tail $chain]
  }
  dict for {chain flops} $chains {
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
  }
  dict for {chain flops} $chains {
    # a chain must not end on a synchronizer's first stage, where the scan output would join the crossing
    set last [lindex $flops end]
    if {[string match *stage1* [$last getName]]} {
      set flops [linsert [lrange $flops 0 end-1] end-1 $last]
    }
    set previous [dict get $heads $chain]
    set shared 0
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set clock_net [[$inst findITerm CLK] getNet]
      if {[info exists last_clock] && $last_clock eq $clock_net} {
        incr shared
      }
      set last_clock $clock_net
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        error "restitch: [$inst getName] has no output net"
      }
    }
    unset last_clock
    set sink [dict get $tails $chain]
    $sink disconnect
    $sink connect $previous
    puts "restitch: chain $chain has [llength $flops] flops, [expr {[llength $flops] - 1 - $shared}] steps between leaf nets"
  }
  puts "restitch: [restitch_drop_unloaded] unloaded buffers removed"
}
