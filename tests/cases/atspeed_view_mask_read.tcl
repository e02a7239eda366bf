set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(MASK_DB)
set spef $::env(MASK_SPEF)

foreach path [list $design $spef {*}$::env(MASK_SDC)] {
  if {![file exists $path]} {
    puts "atspeed mask: no file $path"
    exit 1
  }
}

# slow libraries; the macros have one typical view, which serves every corner
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2\[12\]*.lib*]
  }
}
if {[llength $libraries] != 15} {
  puts "atspeed mask: found [llength $libraries] cell libraries for corner SS, expected 15"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $design

# the port budgets need the clock arrivals, so the parasitics come before the constraints and again after them
read_spef $spef
set ::env(SIGNOFF_MODE) atspeed
set ::clock_tree_built 1
foreach sdc $::env(MASK_SDC) {
  source $sdc
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

set mask_list [expr {[info exists ::env(AT_SPEED_MASK)] ? $::env(AT_SPEED_MASK) : "constraints/atspeed_mask.txt"}]
set masked 0
set file [open $mask_list]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
    incr masked
  }
}
close $file

foreach {delay label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "atspeed mask: no $delay path"
    exit 1
  }
  puts [format "atspeed mask: %s read with %d masked flops, worst %s slack %.1f ps at %s, SS with sign-off's parasitics\
    (the project's own reading)" $mask_list $masked $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
