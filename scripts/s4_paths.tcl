# worst setup path to each endpoint of S4_PINS (one pin a line) in the func mode at SS, timed as sign-off times
# it: the slow corner alone, the sign-off run's parasitics of S4_DB (S4_SPEF), propagated clocks and on-chip
# variation; each path with the capacitance and slew of every point is written to S4_OUT
# This runs in OpenROAD's own timer, since the router's timer times the tied inputs of a gate as switching together
# (Store-producer disable, made as an ECO on layout-7, in runs/).
set platform $::env(PLATFORM_DIR)
set out $::env(S4_OUT)
file delete $out

# one corner a session
suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2\[12\]*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(S4_DB)

# the SPEF names hierarchical nets with its own divider
proc read_parasitics {spef} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {$divider eq ""} {
    error "s4 paths: no DIVIDER line in $spef"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# the SDC's port budgets ask for the clock arrivals, so the parasitics come first; they are read again after the
# SDC, since the timer keeps the reduced net models that it made before the SDC's loads
read_parasitics $::env(S4_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach sdc $::env(S4_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(S4_SPEF)
set_cmd_units -time ns -capacitance fF -resistance kohm

set file [open $::env(S4_PINS)]
set pins [split [string trim [read $file]] \n]
close $file
if {[llength $pins] == 0} {
  error "s4 paths: no endpoint in $::env(S4_PINS)"
}
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "s4 paths: no pin $name"
  }
  report_checks -to $pin -path_delay max -fields {capacitance slew input_pin net} -digits 6 \
    -format full_clock_expanded >> $out
}
puts "s4 paths: [llength $pins] endpoints, worst setup slack [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
