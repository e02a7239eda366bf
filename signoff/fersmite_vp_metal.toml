include = ["signoff/fersmite_vp.limits.toml", "signoff/fersmite_vp.bumps.toml"]
name = "fersmite_vp_metal"
# the timing audits of the five modes take close to an hour each when the machine is shared
patience = 3
design = "designs/fersmite_vp_metal.json"

[files]
synth = "build/fersmite_vp_metal/synth.v"
def = "build/fersmite_vp_metal/metal.def"
gds = "build/fersmite_vp_metal/metal.gds"

[[mode]]
name = "func"
sdc = ["constraints/fersmite_vp.sdc", "eco/spares_tied.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fersmite_vp.sdc", "eco/spares_tied.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fersmite_vp.sdc", "eco/spares_tied.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fersmite_vp.sdc", "eco/spares_tied.sdc"]

# the launch and capture pulses of the at-speed test, at each clock's functional period
[[mode]]
name = "atspeed"
sdc = ["constraints/fersmite_vp.sdc", "eco/spares_tied.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/fersmite_vp_metal/src/tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/fersmite_vp_metal/src/tb/models/fakeram7_256x32.sv"]

# the scan ports keep a budget at the functional clock, where the chains are idle; in atspeed they hold their
# values from the load through both pulses, as every other input does
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist", "atspeed"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist", "atspeed"]
output_ns = [0.0, 0.400]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by placement after synthesis; the RTL ties the scan outputs low"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift", "capture", "atspeed"]
reason = "scan_mode bypasses the reset synchronizers, so the pins drive every register directly in test; atspeed holds both pins inactive by case analysis, as the at-speed protocol does"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so the byte offset is ignored, and the reserved bits of CTRL are ignored on write"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_req", "u_apb.snapshot_req", "u_control.core_ready", "u_control.ctrl_ack", "u_control.snapshot_ack"]
reason = "single-bit request, acknowledge and ready levels of the four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.ctrl_word", "spare_g01_flop"]
to = ["u_control.ctrl_copy", "spare_g05_flop"]
reason = "the control word is held while the request is up and is loaded on the synchronized request; bit 8 of the word (CTRL.bypass_disable) is held by spare_g01_flop on the APB side and spare_g05_flop on the core side, spare flops that keep their names"

[[crossing]]
scheme = "qualified"
from = ["u_control.snapshot_counters", "u_control.snapshot_mbist"]
to = ["u_apb.apb_prdata"]
reason = "the snapshot is held while the acknowledge is up and is read on the synchronized acknowledge"

# the release 1.3 database is the start; the change is made in metal on the signal layers, with spare cells that
# stand where release 1.3 placed them
[frozen]
start = "build/fersmite_vp_eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_g00_flop", "spare_g01_flop", "spare_g05_flop", "spare_g10_flop", "spare_g21_flop", "spare_g32_flop"]
reason = "the six spare flops in use (the APB side's word and copy of CTRL bit 8, its core copy and three delay registers) are new sinks of the clock tree, each on an existing leaf net; no tree cell changed"

# Bounds written before the first run of the stage and not to be raised. No cell may be added, removed, moved or
# resized. The patch as planned asks the router for at most 87 nets: 25 new nets (the outputs of 19 spare gates
# and 6 spare flops) and at most 62 nets whose pins change (a tie net for each group used, at most 25; 11 select,
# reset, data and read nets; 8 QN nets of the lanes' valid and window registers; 6 scan nets that the flops cut
# into, and at most 6 scan enable and 6 clock leaf nets). Release 1.3's stage moved 264 further nets for the 130
# that it asked for, 2.03 a net, which allows 177 more: 264 in all.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 264
