source flow/settings.tcl

# signals allowed up to M9, which the power grid owns
set signal_layers M2-M9
