# Hold and setup slack of every register data pin, macro input and output port of a layout, with the
# parasitics of SLACK_SPEF_SLOW and SLACK_SPEF_FAST, or the placement estimate where SLACK_SPEF_FAST is
# "placement", in the mode of SIGNOFF_MODE; one line a pin into SLACK_OUT: name, hold slack, setup slack (ps).
source flow/settings.tcl
set ::clock_tree_built 1
load_stage $::env(SLACK_DB)
if {$::env(SLACK_SPEF_FAST) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner fast $::env(SLACK_SPEF_FAST)
  read_spef -corner slow $::env(SLACK_SPEF_SLOW)
}
set out [open $::env(SLACK_OUT) w]
set pins [concat [all_registers -data_pins] [get_pins -quiet {*u_macro/addr_in* *u_macro/wd_in* *u_macro/we_in *u_macro/ce_in}]]
set count 0
foreach pin $pins {
  set hold [get_property $pin slack_min]
  if {![string is double -strict $hold] || $hold > 1e6} {
    continue
  }
  puts $out "[get_full_name $pin] $hold [get_property $pin slack_max]"
  incr count
}
foreach port [all_outputs] {
  puts $out "[get_full_name $port] [get_property $port slack_min] [get_property $port slack_max]"
  incr count
}
close $out
if {$count < 1000} {
  error "endpoint_slack: only $count endpoints timed"
}
puts "endpoint_slack: $count endpoints"
