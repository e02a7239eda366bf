include = ["signoff/fersmite_vp.limits.toml", "signoff/fersmite_vp.bumps.toml"]
design = "design.json"

[files]
synth = "build/fersmite_vp/synth.v"
def = "build/fersmite_vp/final.def"
gds = "build/fersmite_vp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fersmite_vp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fersmite_vp.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fersmite_vp.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the scan ports keep a budget at the functional clock, where the chains are idle
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.400]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by placement after synthesis; the RTL ties the scan outputs low"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the pins drive every register directly in test"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock"
