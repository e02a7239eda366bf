source flow/settings.tcl

read_verilog $build_dir/synth.v
link_design $top
uplevel #0 [list source $sdc_file]
source $platform/setRC.tcl

# core size from the cell area after the scan swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts "floorplan: cells after scan swap [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# the height holds two macro rows, the band between them and a strip of logic above and below
set sram_height 42.0
set row_height 0.27
set site_width 0.054
set min_height [expr {2 * $sram_height + $sram_band + 2 * 8.0}]
set core_height [expr {max(sqrt($core_area / $aspect), $min_height)}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um"

# the margin keeps the edge rows clear of the pins' access vias; 2.16 um holds the macros on the M4 track grid
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] -site $site
source $platform/openRoad/make_tracks.tcl

# sram block: two rows of five facing pairs, distance banks 0-7 north and 8-15 south, confidence pairs east
proc bank_number {inst} {
  if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
    error "no bank number in [$inst getName]"
  }
  return [scan $number %d]
}
set dist_banks {}
set conf_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x34 { lappend dist_banks [list [bank_number $inst] $inst] }
    fakeram7_256x32 { lappend conf_banks [list [bank_number $inst] $inst] }
  }
}
if {[llength $dist_banks] != 16 || [llength $conf_banks] != 4} {
  error "expected 16 distance and 4 confidence macros, found [llength $dist_banks] and [llength $conf_banks]"
}
set dist_banks [lmap pair [lsort -integer -index 0 $dist_banks] {lindex $pair 1}]
set conf_banks [lmap pair [lsort -integer -index 0 $conf_banks] {lindex $pair 1}]

set strip [expr {floor(($core_height - 2 * $sram_height - $sram_band) / 2 / 2.16) * 2.16}]
set south_y [expr {$margin + $strip}]
set north_y [expr {$margin + floor(($core_height - $strip - $sram_height) / 2.16) * 2.16}]
set north_row [concat [lrange $dist_banks 0 7] [lrange $conf_banks 0 1]]
set south_row [concat [lrange $dist_banks 8 15] [lrange $conf_banks 2 3]]

set sram_east 0.0
foreach row [list $north_row $south_row] y [list $north_y $south_y] {
  set x $margin
  foreach {west east} $row {
    set west_width [expr {[[$west getMaster] getWidth] / double($dbu)}]
    set east_width [expr {[[$east getMaster] getWidth] / double($dbu)}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    set x [expr {ceil(($x + $west_width + $sram_channel) / 0.432) * 0.432}]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $east_width}]
  }
  set sram_east [expr {max($sram_east, $x)}]
}
foreach inst [concat $dist_banks $conf_banks] {
  $inst setPlacementStatus FIRM
}
puts "floorplan: sram block [format %.2f $sram_east] um wide, macro rows at y [format %.2f $south_y] and [format %.2f $north_y]"

# repair would take the BIST select buffer out, and the mbist mode holds its output by case analysis;
# the reset bypass gates stay whole, so that scan_mode held at 0 keeps cutting the raw reset pins
set_dont_touch [get_cells -hierarchical *u_select_buf]
set_dont_touch [get_cells -hierarchical *u_reset_bypass]
set_dont_touch [get_cells -hierarchical *u_test_mode_inv]

# rows, taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $row_halo -halo_width_y $row_halo

# pins
set window_west [expr {max($margin + $core_width - $window_width, $sram_east + 2.0)}]
set band_low [expr {$south_y + $sram_height}]
set band_high [expr {$north_y}]
set core_clk_x [expr {$sram_east + 1.0}]

place_pin -pin_name core_clk -layer M5 -location [list $core_clk_x $die_height] -force_to_die_boundary

set rename_fields [get_ports {rn_valid* rn_load* rn_store* rn_preg* rn_rob*}]
set west_ports [get_ports {tr_* apb_* core_rst_n scan_*}]
set_io_pin_constraint -pin_names [get_ports rn_pc*] -region top:1-[expr {$sram_east - 1}]
set_io_pin_constraint -pin_names [concat $rename_fields [get_ports pd_*]] -region top:$window_west-[expr {$die_width - 1}]
set_io_pin_constraint -pin_names [get_ports mm_*] -region bottom:[expr {$die_width / 2 - 4}]-[expr {$die_width / 2 + 4}]
set_io_pin_constraint -pin_names [get_ports vf_*] -region bottom:1-[expr {$die_width - 1}]
# the band alone is too short for the west ports at a legal pin pitch, so they spill onto M6 over the macro rows' ends
set_io_pin_constraint -pin_names $west_ports -region left:[expr {$band_low - 4.0}]-[expr {$band_high + 4.0}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

save_stage floorplan
