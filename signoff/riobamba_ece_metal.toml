include = ["signoff/riobamba_ece.limits.toml", "signoff/riobamba_ece_metal_common.toml"]

# the metal-only change of the routed layout, judged at 1.0 GHz, and the
# synthesis of the patched RTL onto the spare kinds from which it was made
[files]
synth = "build/riobamba_ece_metal/synth.v"
def = "build/riobamba_ece_metal/final.def"
gds = "build/riobamba_ece_metal/final.gds"

# a metal-only change keeps every cell, tap and fill in its place, so every
# layer below V0 stays as the base's mask set has it, and the top level's
# pins and outline stay those that it placed
[frozen]
start = "build/riobamba_ece/base.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a change of function is made from the spare cells in the metal and via layers alone, so that the masks below V0 are reused, and the top level keeps its pins and outline"

# one constraint set for both grades, which differ only in the core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# twice the 90 nets that the plan of the change expects it to route again
[[goal]]
figure = "nets_rerouted"
max = 180

# the base's targets of the grade, which the change must keep
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "power_mw"
max = 85.0

[[goal]]
figure = "clock_skew_ns"
max = 0.0545

[[goal]]
figure = "port_skew_ns"
max = 0.0217
