# setup slack of the S4 endpoints at the slow corner with the parasitics of S4_SPEF, one pin a line into S4_OUT
# (pin, 0, setup slack in ps), in the format of scripts/endpoint_slack.tcl
# only the slow corner is annotated: with one SPEF read for both corners, the slow corner's slack depended on
# the order of the reads
source flow/settings.tcl
set ::clock_tree_built 1
load_stage $::env(S4_DB)
read_spef -corner slow $::env(S4_SPEF)
set out [open $::env(S4_OUT) w]
set count 0
foreach pin [get_pins -of_objects [get_cells {u_predict.u_aligner.s5_*}] -filter "lib_pin_name == D"] {
  puts $out "[get_full_name $pin] 0 [get_property $pin slack_max]"
  incr count
}
close $out
if {$count == 0} {
  error "s4_slack: no S4 endpoint"
}
puts "s4_slack: $count endpoints"
