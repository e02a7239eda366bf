if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
} else {
  source flow/settings.tcl
}
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
} else {
  set db_file $build_dir/place.odb
}
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {text} {
  puts "check FAIL: $text"
  incr ::failures
}

proc box_um {box} {
  list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

# settings
if {$utilization != 0.63} {
  fail "starting utilization is $utilization, not 0.63"
}
if {$signal_layers ne "M2-M7"} {
  fail "signals route on $signal_layers, not M2-M7"
}
if {$core_chains != 16} {
  fail "$core_chains core_clk chains, not 16"
}

# die: the bump array's five columns and three rows of 20 um pads need at least 220 x 120 um
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
puts "check: die [format %.2f $die_width] x [format %.2f $die_height] um"
if {$die_width < 220.0 || $die_height < 120.0} {
  fail "die [format %.2f $die_width] x [format %.2f $die_height] um is under the 220 x 120 um that the bump array needs"
}

# outline
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set ratio [expr {$core_width / $core_height}]
puts "check: core [format %.2f $core_width] x [format %.2f $core_height] um, ratio [format %.2f $ratio]"
if {$ratio < 1.6 || $ratio > 2.0} {
  fail "core ratio [format %.2f $ratio] is not about 1.8"
}

# macros: two rows of facing pairs, flush west, distance banks 0-7 north
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set macro_area 0.0
set rows {}
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict lappend rows [format %.3f $y0] [list $x0 [$inst getOrient] [$inst getName] [$master getName]]
}
if {[llength $macros] != 20} {
  fail "[llength $macros] macros, not 20"
}
if {[dict size $rows] != 2} {
  fail "macros stand in [dict size $rows] rows, not 2"
} else {
  set row_ys [lsort -real [dict keys $rows]]
  foreach y $row_ys side {south north} {
    set row [lsort -real -index 0 [dict get $rows $y]]
    if {[llength $row] != 10} {
      fail "$side macro row holds [llength $row] macros"
      continue
    }
    if {abs([lindex $row 0 0] - $core_x0) > 0.01} {
      fail "$side macro row starts [lindex $row 0 0] um from the west edge"
    }
    foreach {west east} $row {
      if {[lindex $west 1] ne "MY" || [lindex $east 1] ne "R0"} {
        fail "pair [lindex $west 2] / [lindex $east 2] is [lindex $west 1] / [lindex $east 1], not MY / R0"
      }
    }
    set masters [lmap entry $row {lindex $entry 3}]
    if {[lrange $masters 8 9] ne {fakeram7_256x32 fakeram7_256x32}} {
      fail "$side row does not end with the confidence pair"
    }
    set numbers [lmap entry [lrange $row 0 7] {regexp -inline {\d+} [lindex $entry 2]}]
    set expected [expr {$side eq "north" ? {0 1 2 3 4 5 6 7} : {8 9 10 11 12 13 14 15}}]
    if {[lsort -integer $numbers] ne $expected} {
      fail "$side row holds distance banks $numbers"
    }
  }
  set band [expr {[lindex $row_ys 1] - [lindex $row_ys 0] - 42.0}]
  puts "check: band between macro rows [format %.2f $band] um"
  if {$band < 13.0 || $band > 17.0} {
    fail "band between macro rows is [format %.2f $band] um, not about 15"
  }
}

# macros legal: inside the core, on the manufacturing grid, apart
set grid [expr {int(0.001 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set with [$other getBBox]
    if {[$box xMax] > [$with xMin] && [$box xMin] < [$with xMax] && [$box yMax] > [$with yMin] && [$box yMin] < [$with yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# supplies: every power and ground pin on its net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr floating
      if {$floating <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$floating > 5} {
  fail "$floating supply pins off their nets"
}

# utilization
set utilization_placed [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "check: utilization [format %.1f [expr {100 * $utilization_placed}]]%"
if {$utilization_placed > 0.75} {
  fail "utilization [format %.1f [expr {100 * $utilization_placed}]]% is above 75%"
}

# keep-outs: no cell within the row halo of a macro
set halo [expr {int(($row_halo - 0.01) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in macro keep-outs"
}

# pin sides
set sram_east 0.0
foreach inst $macros {
  set sram_east [expr {max($sram_east, [[$inst getBBox] xMax] / $dbu)}]
}
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [box_um $box]
    }
  }
  return {}
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  if {$y1 >= $::die_y1 - 0.01} { return top }
  if {$y0 <= $::die_y0 + 0.01} { return bottom }
  if {$x0 <= $::die_x0 + 0.01} { return left }
  if {$x1 >= $::die_x1 - 0.01} { return right }
  return inside
}
set south_top [expr {[lindex $row_ys 0] + 42.0}]
set north_bottom [lindex $row_ys 1]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "$name has no pin"
    continue
  }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set edge [edge_of $box]
  set good 1
  switch -glob $name {
    rn_pc* { set good [expr {$edge eq "top" && $x < $sram_east}] }
    rn_* - pd_* { set good [expr {$edge eq "top" && $x > $sram_east}] }
    mm_* { set good [expr {$edge eq "bottom" && abs($x - ($die_x0 + $die_x1) / 2) < 10}] }
    vf_* { set good [expr {$edge eq "bottom"}] }
    core_clk { set good [expr {$edge eq "top" && abs($x - $sram_east) < 5}] }
    tr_* - apb_* - core_rst_n - scan_* { set good [expr {$edge eq "left" && $y > $south_top - 4.5 && $y < $north_bottom + 4.5}] }
  }
  if {!$good} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "pin $name is on the $edge edge at ([format %.2f $x], [format %.2f $y])"
    }
  }
}
if {$misplaced > 5} {
  fail "$misplaced pins off their side"
}

# scan chains, traced from each scan output back to its input
# A spare flop has its clock, data and scan pins all on tie cells and stands on no chain. A spare put into use
# keeps its name, so a flop is told by its pins: a clocked flop must have its scan pins wired (its data pin may
# be tied, as for a constant register), and an unclocked one must be tied on every pin.
proc tied_pin {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set plain 0
set scan_total 0
set spares 0
set used_spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set tied [lmap pin {CLK D SI SE} {expr {[tied_pin $inst $pin] ? $pin : [continue]}}]
  if {[llength $tied] == 4} {
    incr spares
    continue
  }
  if {"CLK" in $tied} {
    fail "flop [$inst getName] has its clock tied and [join [lmap pin {D SI SE} {expr {$pin in $tied ? [continue] : $pin}}] {, }] wired"
  } elseif {"SI" in $tied || "SE" in $tied} {
    fail "flop [$inst getName] is clocked with [join [lmap pin {SI SE} {expr {$pin in $tied ? $pin : [continue]}}] { and }] tied"
  }
  if {[string match spare_* [$inst getName]]} {
    incr used_spares
  }
  incr scan_total
}
if {$plain} {
  fail "$plain flops without scan"
}
if {$spares} {
  puts "check: $spares spare flops on no chain, their pins tied"
}
if {$used_spares} {
  puts "check: $used_spares spare flops in use, counted as scan flops"
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 17} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set first 1
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {![string match SDFH* [[$driver getMaster] getName]]} {
      set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set net [$input getNet]
      continue
    }
    if {$first && [string match *stage1* [$driver getName]]} {
      fail "chain $chain ends on synchronizer stage [$driver getName]"
    }
    set first 0
    incr length
    set net [[$driver findITerm SI] getNet]
  }
  if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    fail "chain $chain does not start at scan_in\[$chain\]"
  }
  lappend lengths $length
  incr stitched $length
}
puts "check: chain lengths $lengths"
set core_lengths [lrange $lengths 0 15]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$shortest == 0 || $longest > 1.1 * $shortest} {
  fail "core_clk chains run from $shortest to $longest flops"
}
if {$stitched != $scan_total} {
  fail "$stitched of $scan_total scan flops are on a chain"
}

# routing layers of pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7} && [$bterm getSigType] ni {POWER GROUND}} {
        fail "pin [$bterm getName] is on $layer"
      }
    }
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan pass"
