include = ["signoff/tsa-1ghz.limits.toml", "signoff/tsa.common.toml"]
name = "tsa-1ghz"
design = "designs/tsa-1ghz.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/tsa-1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsa-1ghz/shift.sdc"]

[files]
synth = "build/1ghz/1_synth.v"
def = "build/1ghz/6_final.def"
gds = "build/1ghz/6_final.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the place of release 1.0 in the chip, so its ports, pin shapes, pin order and outline stay as 1.0 has them"

[[rebuilt]]
committed = "views/tsa-1ghz.lef"
built = "build/1ghz/6_final.lef"

[[rebuilt]]
committed = "views/tsa-1ghz_slow.lib"
built = "build/1ghz/6_final_slow.lib"

[[rebuilt]]
committed = "views/tsa-1ghz_fast.lib"
built = "build/1ghz/6_final_fast.lib"

[power]
workload = "test=workload,seed=1,period_ns=1.0"
