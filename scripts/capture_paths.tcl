source flow/settings.tcl
set ::clock_tree_built 1
load_stage $::env(CAPTURE_DB)
read_spef -corner fast $::env(CAPTURE_SPEF_DIR)/FF.spef
read_spef -corner slow $::env(CAPTURE_SPEF_DIR)/SS.spef

# path groups that exist only with scan_mode at 1 and scan_en at 0
set bypass [get_cells -quiet {u_tables.g_dist*.u_bank.bypass* u_tables.g_conf*.u_bank.bypass*}]
if {[llength $bypass] != 672} {
  error "capture_paths: [llength $bypass] bypass registers, 672 expected"
}
# the scan inputs are timed in capture too, but carry data only in shift
set data_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && name == D"]
set groups [list \
  "macro inputs into the bypass registers" [list -to [get_pins -of_objects $bypass -filter "direction == input && name == D"]] \
  "bypass registers into the read logic" [list -from $bypass -to $data_pins] \
  "reset pins into the registers" [list -from [get_ports {core_rst_n apb_rst_n}]]]

proc worst {arguments delay corner} {
  set paths [find_timing_paths {*}$arguments -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "capture_paths: no $delay path for $arguments"
  }
  set path [lindex $paths 0]
  return [list [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
}

foreach {name arguments} $groups {
  lassign [worst $arguments max slow] setup setup_end
  lassign [worst $arguments min fast] hold hold_end
  puts [format "capture paths: %-40s setup SS %8.1f ps at %s" $name $setup $setup_end]
  puts [format "capture paths: %-40s hold FF %8.1f ps at %s" $name $hold $hold_end]
}
