# spare cells for later metal-only changes: every input is tied and the flops' clock pins are tied low, so
# they launch and capture nothing; their timing arcs are disabled so that they show as neither unclocked
# registers nor unconstrained endpoints
set_disable_timing [get_cells spare_*]
