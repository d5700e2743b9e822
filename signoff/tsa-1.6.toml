include = ["signoff/tsa.limits.toml", "signoff/tsa.common.toml"]
name = "tsa-1.6"
design = "design.json"
patience = 3

# the build folder of the layout; a trial of the same scripts is judged with -D build=FOLDER
[vars]
build = "build/1.6"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# the block takes the place of release 1.1 in the chip
[frozen]
start = "build/eco/7_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 takes the place of release 1.1 in the chip, so its ports, pin shapes, pin order and outline stay as 1.1 has them"

[power]
workload = "test=workload,seed=1"

# Goals from trial 042d, set before the full layout and not moved afterwards. The trial saved S = 1.621 mW of release
# 1.1's 61.295 mW, so the release has to save max(0.8 S, 1.226 mW) = 1.297 mW. A goal names one figure, so the bound
# on the clock and sequential parts together (5.893 - 1.297 = 4.597 mW) is split in proportion to the trial's savings
# in each (0.308 and 1.262 mW), which bounds their sum.
[[goal]]
figure = "power_mw"
max = 59.998

[[goal]]
figure = "clock_power_mw"
max = 1.538

[[goal]]
figure = "sequential_power_mw"
max = 3.058

[[rebuilt]]
committed = "views/tsa-1.6.lef"
built = "$build/6_final.lef"

[[rebuilt]]
committed = "views/tsa-1.6_slow.lib"
built = "$build/6_final_slow.lib"

[[rebuilt]]
committed = "views/tsa-1.6_fast.lib"
built = "$build/6_final_fast.lib"
