include = ["signoff/tsa-1ghz.limits.toml", "signoff/tsa.common.toml"]
name = "tsa-1ghz-1.7"
design = "designs/tsa-1ghz-1.7.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/tsa-1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsa-1ghz/shift.sdc"]

[files]
synth = "build/1ghz-1.7/synth/1_synth.v"
def = "build/1ghz-1.7/8_final.def"
gds = "build/1ghz-1.7/8_final.gds"

# the register-port mend and the reset ports' repair on the grade's routed layout
[frozen]
start = "build/1ghz/6_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the block takes the place of the grade in the chip, so its ports, pin shapes, pin order, outline and clock tree stay as the grade has them"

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
max = 18

[[goal]]
figure = "cells_moved"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 52

# setup and hold within 5 ps of the grade's sign-off (+128.0 ps and +8.1 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.122966
max = 0.132966

[[goal]]
figure = "hold_slack_ns"
min = 0.003121
max = 0.013121

[[rebuilt]]
committed = "views/tsa-1ghz-1.7.lef"
built = "build/1ghz-1.7/8_final.lef"

[[rebuilt]]
committed = "views/tsa-1ghz-1.7_slow.lib"
built = "build/1ghz-1.7/8_final_slow.lib"

[[rebuilt]]
committed = "views/tsa-1ghz-1.7_fast.lib"
built = "build/1ghz-1.7/8_final_fast.lib"

[power]
workload = "test=workload,seed=1,period_ns=1.0"
