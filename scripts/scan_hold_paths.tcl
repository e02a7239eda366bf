# Scan-input hold paths of a layout at the fast corner in shift mode: for each scan flop, whether its chain
# neighbour shares its clock net, how many hold buffers lie between them, the two clock arrivals and the
# hold slack; then the worst path and a typical buffered one in full. SCAN_HOLD_DB is the database,
# SCAN_HOLD_SPEF_DIR a folder with SS.spef and FF.spef written from it (sign-off's parasitics), or
# "placement" for the placement estimate that the clock tree stage repairs with, and SCAN_HOLD_OUT the
# folder for hops.txt and paths.rpt.
source flow/settings.tcl
set ::clock_tree_built 1
load_stage $::env(SCAN_HOLD_DB)
if {$::env(SCAN_HOLD_SPEF_DIR) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner fast $::env(SCAN_HOLD_SPEF_DIR)/FF.spef
  read_spef -corner slow $::env(SCAN_HOLD_SPEF_DIR)/SS.spef
}
set out_dir $::env(SCAN_HOLD_OUT)
file mkdir $out_dir
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set hops [open $out_dir/hops.txt w]
puts $hops "# capture launch hold_buffers capture_clock_net capture_arrival_ps launch_clock_net launch_arrival_ps slack_ps"
set counts [dict create]
set buffered {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set launch NULL
  # back through the hold buffers and any other buffer or inverter to the launching flop
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      set launch $cell
      break
    }
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      break
    }
    if {[regexp {^hold\d+$} [$cell getName]]} {
      incr buffers
    }
    set net [[$cell findITerm A] getNet]
  }
  set name [$inst getName]
  set slack [get_property [get_pins $name/SI] slack_min]
  if {$launch eq "NULL"} {
    dict incr counts "from a port"
    continue
  }
  set capture_net [[[$inst findITerm CLK] getNet] getName]
  set launch_net [[[$launch findITerm CLK] getNet] getName]
  set kind [expr {$capture_net eq $launch_net ? "same clock net" : "other clock net"}]
  dict incr counts "$kind, [expr {$buffers ? "with hold buffers" : "without"}]"
  if {$buffers} {
    lappend buffered [list $slack $name]
  }
  puts $hops [join [list $name [$launch getName] $buffers $capture_net \
    [get_property [get_pins $name/CLK] arrival_min] $launch_net [get_property [get_pins [$launch getName]/CLK] arrival_min] $slack]]
}
close $hops

set report [open $out_dir/paths.rpt w]
puts $report "scan-input hops of $::env(SCAN_HOLD_DB), shift mode, fast corner:"
dict for {kind count} $counts {
  puts $report "  $kind: $count"
}
sta::redirect_string_begin
report_checks -path_delay min -corner fast -to [get_pins -hierarchical */SI] -format full_clock_expanded -fields {cap slew} -digits 2
puts $report "\nworst scan-input hold path\n[sta::redirect_string_end]"
if {[llength $buffered]} {
  set sorted [lsort -real -index 0 $buffered]
  set typical [lindex $sorted [expr {[llength $sorted] / 2}] 1]
  sta::redirect_string_begin
  report_checks -path_delay min -corner fast -to [get_pins $typical/SI] -format full_clock_expanded -fields {cap slew} -digits 2
  puts $report "\ntypical scan-input hold path with hold buffers (median slack of [llength $sorted])\n[sta::redirect_string_end]"
}
close $report
puts "scan hold paths: [join [lmap {kind count} $counts {list $kind $count}] {; }]"
