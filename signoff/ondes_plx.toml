# Ondes-PLX at 117.5 MHz, the specification's grade
include = ["signoff/ondes_plx.limits.toml", "signoff/ondes_plx_common.toml"]
design = "design.json"

# Modes
# The flow exports PLX_CLK_PERIOD for its own grade, so each mode names the period it is signed off at.
[[mode]]
name = "func"
sdc = ["constraints/ondes_plx_func.sdc"]
vars = { PLX_CLK_PERIOD = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/ondes_plx_shift.sdc"]
vars = { PLX_CLK_PERIOD = "8.51" }
