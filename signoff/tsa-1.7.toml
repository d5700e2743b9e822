include = ["signoff/tsa.limits.toml", "signoff/tsa.common.toml"]
name = "tsa-1.7"
design = "designs/tsa-1.7.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/1.7/synth/1_synth.v"
def = "build/1.7/8_final.def"
gds = "build/1.7/8_final.gds"

# the register-port mend and the reset ports' repair on release 1.1's routed layout
[frozen]
start = "build/eco/7_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the block takes the place of release 1.1 in the chip, so its ports, pin shapes, pin order, outline and clock tree stay as release 1.1 has them"

# The mend adds six gates beside the request flop and a copy of each reset synchroniser's bypass beside its port's
# gate. The repair of the reset ports' paths only resizes cells, and legalising moves some of them.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 4

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 33

# setup and hold within 5 ps of release 1.1's sign-off (+176.8 ps and +5.8 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.171778
max = 0.181778

[[goal]]
figure = "hold_slack_ns"
min = 0.000793
max = 0.010793

[[rebuilt]]
committed = "views/tsa-1.7.lef"
built = "build/1.7/8_final.lef"

[[rebuilt]]
committed = "views/tsa-1.7_slow.lib"
built = "build/1.7/8_final_slow.lib"

[[rebuilt]]
committed = "views/tsa-1.7_fast.lib"
built = "build/1.7/8_final_fast.lib"

[power]
workload = "test=workload,seed=1"
