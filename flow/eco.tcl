source flow/settings.tcl
set ::clock_tree_built 1
load_stage $build_dir/route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# parasitics of the routed wires, the same extraction for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
report_worst_slack -max
report_worst_slack -min

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair at both corners
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
detailed_placement

# nets whose pins were added, resized or moved lose their wires and are routed again
set changed {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    lappend changed "added $name [lindex $now 0]"
  } elseif {[dict get $before $name] ne $now} {
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      lappend changed "resized $name [lindex $was 0] -> [lindex $now 0]"
    } else {
      lappend changed "moved $name [lindex $was 0]"
    }
  } else {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
# nets that lost a hold buffer on the lookup path
foreach name $::repair_hold_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set nets $name $net
  }
}
dict for {name current} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "removed $name [lindex $current 0]"
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set report [open $build_dir/eco_changes.rpt w]
foreach line $changed {
  puts $report $line
}
close $report
puts "eco: [llength $changed] cells changed, [dict size $nets] nets routed again"

if {[dict size $nets] > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/eco_drc.rpt
} else {
  close [open $build_dir/eco_drc.rpt w]
}
check_wiring

save_stage eco

# slack on the new wires; the database is written first, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
