# Ondes-PLX release 2.4, trial revision ECO to 0xFA
include = ["signoff/ondes_plx.limits.toml", "signoff/ondes_plx_common.toml"]

# Release 2.4's sources with the trial's RTL patch, copied by make eco-copy ECO=revision_trial
design = "build/eco/revision_trial/design.json"

# The trial's layout, with the patched RTL's netlist as the reference of equivalence
[files]
synth = "build/eco/revision_trial/synth/ondes_plx.v"
def = "build/eco/revision_trial/pnr/final.def"
gds = "build/eco/revision_trial/pnr/ondes_plx.gds"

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

# The trial moves each revision bit to the other tie cell of its pair on Metal1, Via1 and Metal2, and
# everything else stays as release 2.4 routed it.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist"]
layers = ["Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["_25850_", "_25877_", "_25907_", "_25913_", "_25927_", "_25938_", "_25947_", "_25955_"]
reason = """These cells read revision bits 0 to 7 of the ID register, and each now reads the other tie
cell of its bit's pair (regs.revision.g_bit[N].tie_high or tie_low). The tie cells have no input, so
their own connections do not change. The names are those of release 2.4's synthesis."""
