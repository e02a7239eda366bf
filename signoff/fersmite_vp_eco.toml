include = ["signoff/fersmite_vp.limits.toml", "signoff/fersmite_vp.bumps.toml"]
name = "fersmite_vp_eco"
# the timing audits of the five modes take close to an hour each when the machine is shared
patience = 3
design = "designs/fersmite_vp_eco.json"

[files]
synth = "build/fersmite_vp_eco/synth.v"
def = "build/fersmite_vp_eco/eco.def"
gds = "build/fersmite_vp_eco/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/fersmite_vp.sdc", "eco/spares.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fersmite_vp.sdc", "eco/spares.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fersmite_vp.sdc", "eco/spares.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fersmite_vp.sdc", "eco/spares.sdc"]

# the launch and capture pulses of the at-speed test, at each clock's functional period
[[mode]]
name = "atspeed"
sdc = ["constraints/fersmite_vp.sdc", "eco/spares.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/fersmite_vp_eco/src/tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/fersmite_vp_eco/src/tb/models/fakeram7_256x32.sv"]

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
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so the byte offset is ignored, and the reserved bits of CTRL are ignored on write"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_req", "u_apb.snapshot_req", "u_control.core_ready", "u_control.ctrl_ack", "u_control.snapshot_ack"]
reason = "single-bit request, acknowledge and ready levels of the four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.ctrl_word"]
to = ["u_control.ctrl_copy"]
reason = "the control word is held while the request is up and is loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.snapshot_counters", "u_control.snapshot_mbist"]
to = ["u_apb.apb_prdata"]
reason = "the snapshot is held while the acknowledge is up and is read on the synchronized acknowledge"

# layout-7 as signed off for release 1.2 is the start; the ECO adds cells and wires and moves nothing
[frozen]
start = "build/fersmite_vp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb.ctrl_word[7]*", "u_apb.ctrl_copy[7]*", "u_control.ctrl_copy[7]*", "u_control.store_disable*", "spare_g*_flop"]
reason = "the four new registers are new sinks of the clock tree, each hung on an existing leaf net; the spare flops are registers whose clock pins are tied low, on no clock net, and count as added to the tree"

# bounds that follow from the patch and the spare cells as planned, written before the first ECO run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 3450

[[goal]]
figure = "nets_rerouted"
max = 1200
