# spare cells still unused: every input on the net of a tie cell, and the flops' clock pins tied low, so they
# launch and capture nothing; their timing arcs are disabled so that they show as neither unclocked registers
# nor unconstrained endpoints. A spare put into use has its inputs wired and is timed like any other cell, so
# the selection is by connection and not by name.
set spare_tie_nets [dict create]
foreach spare_tie_pin [get_pins -of_objects [get_cells spare_*_tielo] -filter "direction == output"] {
  foreach spare_tie_net [get_nets -quiet -of_objects $spare_tie_pin] {
    dict set spare_tie_nets [get_full_name $spare_tie_net] 1
  }
}
set tied_spares {}
foreach spare_cell [get_cells spare_g*] {
  set spare_tied 1
  foreach spare_pin [get_pins -of_objects $spare_cell -filter "direction == input"] {
    set spare_net [get_nets -quiet -of_objects $spare_pin]
    if {$spare_net eq "" || ![dict exists $spare_tie_nets [get_full_name $spare_net]]} {
      set spare_tied 0
      break
    }
  }
  if {$spare_tied} {
    lappend tied_spares $spare_cell
  }
}
set_disable_timing $tied_spares
