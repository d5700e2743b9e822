kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# the 850 MHz macro powers scaled by 1.176 with the clock
[power.macro_mw]
fakeram_256x64 = 2.4
fakeram7_64x256 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# core-clock ports keep the 850 MHz shares of the period (470, 430 and 590 of 1,176 ps)
[[timing.port]]
name = ["xbar_strobe", "xbar_slot"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["xbar_cfg", "xbar_cfg_valid"]
modes = ["func"]
output_pct = [0.0, 36.6]

[[timing.port]]
name = ["dmd_*"]
modes = ["func"]
input_pct = [0.0, 50.2]
output_pct = [0.0, 50.2]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_update_cycles"
max = 16000

[[goal]]
figure = "bench_direct_cycles_per_slot"
max = 2.0

[[goal]]
figure = "bench_readout_latency_cycles"
max = 5

[[goal]]
figure = "bench_release_update_cycles"
max = 16000

[[goal]]
figure = "bench_mixed_update_cycles"
max = 16000

[[goal]]
figure = "bench_walk_cycles_per_hop"
max = 1.0

[[goal]]
figure = "die_area_um2"
max = 34186
