include = ["signoff/riobamba_ece_1100.limits.toml", "signoff/riobamba_ece_common.toml", "signoff/riobamba_ece_layout.toml"]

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

# release 1.6 targets of the 1.1 GHz grade: release 1.5's 85.0 mW at the
# same energy per cycle, a design margin of 0.1% under the drop limit, and
# release 1.5's skews
[[goal]]
figure = "power_mw"
max = 93.5

[[goal]]
figure = "ir_drop_pct"
max = 2.4

[[goal]]
figure = "clock_skew_ns"
max = 0.0545

[[goal]]
figure = "port_skew_ns"
max = 0.0217
