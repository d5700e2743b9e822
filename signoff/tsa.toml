include = ["signoff/tsa.limits.toml", "signoff/tsa.common.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[rebuilt]]
committed = "views/tsa.lef"
built = "build/flow/6_final.lef"

[[rebuilt]]
committed = "views/tsa_slow.lib"
built = "build/flow/6_final_slow.lib"

[[rebuilt]]
committed = "views/tsa_fast.lib"
built = "build/flow/6_final_fast.lib"

[power]
workload = "test=workload,seed=1"
