# units: ps and fF
# SIGNOFF_MODE picks func, shift, capture, atspeed or mbist; the layout runs in mode flow, which is func with scan_en
# left free
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
if {$mode ni {func shift capture atspeed mbist flow}} {
  error "unknown mode $mode"
}

# clocks
if {$mode in {shift capture}} {
  set core_period 10000
} else {
  set core_period 893
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
switch $mode {
  func {
    # functional use: no shift, resets through their synchronizers, macros enabled
    set_case_analysis 0 [get_ports scan_en]
    # functional use holds test mode off
    set_case_analysis 0 [get_ports scan_mode]
  }
  shift {
    # shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # shift runs in test mode, with the reset synchronizers bypassed and the macros disabled
    set_case_analysis 1 [get_ports scan_mode]
  }
  capture {
    # capture: every scan flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
    # test mode stays on, so the reset pins drive the registers and the bypass registers stand in for the macros
    set_case_analysis 1 [get_ports scan_mode]
  }
  atspeed {
    # at-speed capture: between the launch and the capture pulse every scan flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
    # test mode stays on through both pulses, with the reset synchronizers bypassed and the bypass registers
    # standing in for the macros
    set_case_analysis 1 [get_ports scan_mode]
    # the protocol holds both reset pins inactive through the load, both pulses and the unload, so they launch
    # nothing; the reset paths through the synchronizers' bypass are timed in capture, where the pins switch
    set_case_analysis 1 [get_ports core_rst_n]
    # as above, for the APB reset pin
    set_case_analysis 1 [get_ports apb_rst_n]
  }
  mbist {
    # the BIST engine runs in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # test mode is off while the BIST engine runs
    set_case_analysis 0 [get_ports scan_mode]
    # the BIST engine owns the macro inputs, so only its address and data paths reach them
    set_case_analysis 1 [get_pins -hierarchical *u_select_buf/Y]
  }
  flow {
    # layout holds test mode off but leaves scan_en free, so that shift paths get hold repair
    set_case_analysis 0 [get_ports scan_mode]
  }
}

# drivers and loads; the timing views leave the driver out, since a view would count it into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only, so they carry twice the cells' derate
set macro_cells [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in [get_ports {scan_in[16]}]
set apb_scan_out [get_ports {scan_out[16]}]

if {$mode in {shift capture}} {
  set rename_in 4000
  set verify_in 4000
  set prediction_out 4000
  set mismatch_out 4000
  set scan_port 4000
} else {
  set rename_in 400
  set verify_in 355
  set prediction_out 445
  set mismatch_out 400
  set scan_port 400
}

# rename
set_input_delay {*}$core_outside -max $rename_in [get_ports rn_*]
set_input_delay {*}$core_outside -min 0 [get_ports rn_*]

# verify and training
set_input_delay {*}$core_outside -max $verify_in [get_ports {vf_* tr_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {vf_* tr_*}]

# prediction and mismatch
set_output_delay {*}$core_outside -max $prediction_out [get_ports pd_*]
set_output_delay {*}$core_outside -min 0 [get_ports pd_*]
set_output_delay {*}$core_outside -max $mismatch_out [get_ports mm_*]
set_output_delay {*}$core_outside -min 0 [get_ports mm_*]

# apb
set_input_delay {*}$apb_outside -max 4000 [get_ports apb_p* -filter "direction == input"]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_p* -filter "direction == input"]
set_output_delay {*}$apb_outside -max 4000 [get_ports apb_p* -filter "direction == output"]
set_output_delay {*}$apb_outside -min 0 [get_ports apb_p* -filter "direction == output"]

# scan chains, 0 to 15 on core_clk and 16 on apb_clk
set_input_delay {*}$core_outside -max $scan_port $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_port $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max 4000 $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# resets
if {$mode eq "capture"} {
  # in capture the synchronizers are bypassed and each reset pin is a synchronous input of its own clock's registers,
  # held by the tester like any other input, so it gets the test port budget with setup and hold
  set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  set_input_delay {*}$apb_outside -max 4000 [get_ports apb_rst_n]
  set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
} elseif {$mode ne "atspeed"} {
  # (atspeed holds both pins inactive by case analysis, so they have nothing to time there)
  # both resets are asserted asynchronously; the bound covers the wire to the synchronizers, and in shift the
  # test-mode bypass to every register, which is why it follows the shift period there
  if {$mode eq "shift"} {
    set reset_bound 4000
  } else {
    set reset_bound 400
  }
  set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
  if {$mode eq "flow"} {
    # the layout repairs removal at the synchronizers against the capture mode's budget, where the pins are
    # timed inputs, while scan_mode at 0 keeps the bypass paths out of its repair
    set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
    set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
  } else {
    # the synchronizers release the resets, so no hold relation with the pins exists
    set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
  }
}

# clock crossings
# core_clk and apb_clk are asynchronous; every crossing goes through a two-flop synchronizer or is held by a request
# and acknowledge handshake, so the bound is one core_clk period, which keeps the held word ahead of its request.
# In capture and atspeed each pattern pulses one clock only, and the other clock's registers keep their loaded
# values, so the same bound and the same missing hold relation hold there
set_max_delay 893 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 893 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# the receiving synchronizer resolves any hold miss in one cycle, so the asynchronous crossings have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# at-speed masks: a flop whose capture at the functional period is on a test-only path that fails is left out of
# every at-speed comparison, by the pattern generator and the checks alike, and the atspeed mode stops timing the
# paths into it. The list is constraints/atspeed_mask.txt, one flop and its reason a line; AT_SPEED_MASK names
# another list, which the project's own check uses to show that a name not in the netlist stops the constraints
if {$mode eq "atspeed"} {
  if {[info exists ::env(AT_SPEED_MASK)]} {
    set mask_path $::env(AT_SPEED_MASK)
  } else {
    set mask_path [file join [file dirname [file normalize [info script]]] atspeed_mask.txt]
  }
  set mask_handle [open $mask_path]
  set mask_number 0
  foreach mask_line [split [read $mask_handle] "\n"] {
    incr mask_number
    set mask_line [string trim $mask_line]
    if {$mask_line eq "" || [string index $mask_line 0] eq "#"} {
      continue
    }
    set mask_name [lindex [regexp -inline {^\S+} $mask_line] 0]
    if {[string trim [string range $mask_line [string length $mask_name] end]] eq ""} {
      error "at-speed mask list $mask_path line $mask_number: $mask_name has no reason"
    }
    set mask_cell [get_cells -quiet [list $mask_name]]
    if {[llength $mask_cell] != 1} {
      error "at-speed mask list $mask_path line $mask_number: $mask_name is not a cell of the netlist"
    }
    # the masked flop's capture is left out of every at-speed comparison, so no path into it is timed
    set_false_path -to $mask_cell
  }
  close $mask_handle
}
