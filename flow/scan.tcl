source flow/settings.tcl
load_stage $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]

# swap to SDFH, keeping each register's name
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__swap"
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en_net
  odb::dbInst_destroy $inst
  lappend scan_flops $scan
}
global_connect
puts "scan: [llength $scan_flops] flops swapped to SDFH"

# first global placement, for the chain order
global_placement -skip_io -density 0.65

# clock of each scan flop, through the clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}
set core_flops {}
set apb_flops {}
foreach inst $scan_flops {
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    core_clk { lappend core_flops $inst }
    apb_clk { lappend apb_flops $inst }
    default { error "scan: [$inst getName] is on no known clock" }
  }
}

# order by place: core flops in 16 vertical slices of equal count, each read up and down in turn
proc by_location {flops axis} {
  set keyed [lmap inst $flops {
    lassign [$inst getLocation] x y
    list [expr {$axis eq "x" ? $x : $y}] $inst
  }]
  lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}
}

# the RTL ties the scan outputs low; the tie and its buffer go once the output joins a chain
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    drop_unloaded $input
  }
}

proc stitch {chain flops} {
  global block
  # a chain must not end on a synchronizer's first stage, where the scan output would join the crossing
  set last [lindex $flops end]
  if {[string match *stage1* [$last getName]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 $last]
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan"]
      $qn connect $previous
    }
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  drop_unloaded $tied
  puts "scan: chain $chain has [llength $flops] flops"
}

set core_flops [by_location $core_flops x]
set slice [expr {double([llength $core_flops]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {int(round($chain * $slice))}]
  set last [expr {int(round(($chain + 1) * $slice)) - 1}]
  set flops [by_location [lrange $core_flops $first $last] y]
  if {$chain % 2} {
    set flops [lreverse $flops]
  }
  stitch $chain $flops
}
stitch $core_chains [by_location $apb_flops y]

save_stage scan
