set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set sdc_file constraints/fersmite_vp.sdc
set mode flow
set top fersmite_vp
set_thread_count $::env(PNR_THREADS)

# libraries by corner, LVT first; the macros have a typical view only, which serves both corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2\[12\]*.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x34.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram7_256x32.lef

# cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}

# floorplan
set utilization 0.63
set aspect 1.8
set sram_channel 7.0
set sram_band 15.0
set row_halo 1.0
set window_width 80.0

# scan
set core_chains 16

# routing: signals on M2 to M7, M8 and M9 for power alone
set signal_layers M2-M7
set clock_layers M4-M7

# ECO on the routed database, in ps; the router's own extraction reads close to sign-off's but not on it
set eco_setup_margin 10
set eco_hold_margin 11
set hold_margin 11

proc load_stage {db_file} {
  global sdc_file platform
  read_db $db_file
  uplevel #0 [list source $sdc_file]
  source $platform/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
}

# Hold repair stays off the lookup path into the macros. Training rows join the lookup address in the bank
# arbiter, and buffers on the shared nets would slow the S2 path for a hold need that only the training
# write buffer has. Hold buffers that an earlier repair left on the shared cells are taken out first, the
# shared nets are held while the misses are repaired on the training leg, and only the misses left then are
# repaired without them. ::repair_hold_nets names the nets that lost a buffer, for the ECO's routing.
proc repair_hold {margin} {
  set macro_inputs [get_pins -quiet {*u_macro/addr_in* *u_macro/we_in *u_macro/ce_in}]
  set lookup_cells [get_fanout -flat -only_cells -from [get_pins -quiet u_capture.*/QN]]
  set lookup_names [dict create]
  foreach cell $lookup_cells {
    dict set lookup_names [get_full_name $cell] 1
  }
  set shared {}
  set stray {}
  foreach cell [get_fanin -flat -only_cells -to $macro_inputs] {
    set name [get_full_name $cell]
    if {[dict exists $lookup_names $name]} {
      if {[regexp {^hold\d+$} $name]} {
        lappend stray $name
      } else {
        lappend shared $name
      }
    }
  }
  set ::repair_hold_nets {}
  if {[llength $stray]} {
    foreach name $stray {
      foreach pin [get_pins -of_objects [get_cells $name]] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
          lappend ::repair_hold_nets [get_full_name $net]
        }
      }
    }
    remove_buffers {*}$stray
    if {[llength [get_cells -quiet $stray]]} {
      error "repair_hold: hold buffers on the lookup path were not removed"
    }
  }
  set held {}
  foreach name $shared {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      lappend held [get_nets -quiet -of_objects $pin]
    }
  }
  puts "repair_hold: [llength $stray] hold buffers taken off the lookup path, [llength $held] of its nets held"
  # the kit's hold cells, barred elsewhere with every *xp* cell, give hold repair more delay for their area than
  # buffers: on the same design they took 216 um2 in 3,121 cells where buffers took 401 um2 in 4,594
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $hold_cells
  set_dont_touch $held
  repair_timing -hold -hold_margin $margin
  unset_dont_touch $held
  repair_timing -hold -hold_margin $margin
  set_dont_use $hold_cells
}
