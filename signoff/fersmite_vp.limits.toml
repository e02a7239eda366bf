kind = "block"
kit = "asap7"
cells = 152000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# no macro_mw: the macros' Liberty already charges about 3.1 mW to each macro at 893 ps,
# above the specification's 2.5 mW, so nothing is added on top
[power]
corner = "SS"

# test clocks: shift and stuck-at capture both run at 100 MHz on core_clk and apb_clk; the at-speed
# capture pulses each clock at its functional period, and its held ports keep the functional budgets
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist", "atspeed"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "mbist", "atspeed"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rn_*"
modes = ["func", "mbist", "atspeed"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "vf_*"
modes = ["func", "mbist", "atspeed"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "tr_*"
modes = ["func", "mbist", "atspeed"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "pd_*"
modes = ["func", "mbist", "atspeed"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "mm_*"
modes = ["func", "mbist", "atspeed"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_p*"
modes = ["func", "mbist", "atspeed"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_uops_per_cycle"
min = 8.0

[[goal]]
figure = "bench_predictions_per_cycle"
min = 4.0

[[goal]]
figure = "die_area_um2"
max = 29600.0
