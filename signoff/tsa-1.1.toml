include = ["signoff/tsa.limits.toml", "signoff/tsa.common.toml"]
name = "tsa-1.1"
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
def = "build/eco/7_final.def"
gds = "build/eco/7_final.gds"

# metal-only repair of release 1.0, which its routed DEF of run 024 starts
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7"]
reason = "the repair routes again only the nets whose M1 closes a V0 on four sides, from M2 to M4"

[[goal]]
figure = "nets_rerouted"
max = 3

# setup and hold within 5 ps of run 024 (+176.8 ps and +5.4 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.171777
max = 0.181777

[[goal]]
figure = "hold_slack_ns"
min = 0.000365
max = 0.010365

[[rebuilt]]
committed = "views/tsa.lef"
built = "build/eco/7_final.lef"

[[rebuilt]]
committed = "views/tsa_slow.lib"
built = "build/eco/7_final_slow.lib"

[[rebuilt]]
committed = "views/tsa_fast.lib"
built = "build/eco/7_final_fast.lib"

[power]
workload = "test=workload,seed=1"
