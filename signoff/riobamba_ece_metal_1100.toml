include = ["signoff/riobamba_ece_1100.limits.toml", "signoff/riobamba_ece_common.toml"]

# the metal-only change of the routed layout, judged at 1.1 GHz; with no
# patch it is the base layout itself
[files]
synth = "build/riobamba_ece/synth.v"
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
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the bench runs at the grade's period, ahead of the 1.0 ns that the
# command appends from the design description
[power]
workload = "test=workload_aligned +period_ns=0.909"
