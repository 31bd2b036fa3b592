# Ondes-PLX at 130 MHz
include = ["signoff/ondes_plx.limits.toml", "signoff/ondes_plx_common.toml"]

# Design description with clk at 7.69 ns and clk_reg at 15.38 ns (make grade-design)
design = "build/grade_130/design.json"

# Modes
# The flow exports PLX_CLK_PERIOD for its own grade, so each mode names the period it is signed off at.
[[mode]]
name = "func"
sdc = ["constraints/ondes_plx_func.sdc"]
vars = { PLX_CLK_PERIOD = "7.69" }

[[mode]]
name = "shift"
sdc = ["constraints/ondes_plx_shift.sdc"]
vars = { PLX_CLK_PERIOD = "7.69" }

# Goals of the grade
[[goal]]
figure = "period_ns"
max = 7.69

[[goal]]
figure = "power_mw"
max = 54.0
