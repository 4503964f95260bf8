include = ["signoff/riobamba_ece.limits.toml", "signoff/riobamba_ece_common.toml", "signoff/riobamba_ece_layout.toml"]

# one constraint set for both grades, which differ only in the core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 1.5 targets for the new trees and hold repair, against release
# 1.4's +43.6 ps, 85.02 mW, 54.5 ps and 21.7 ps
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
