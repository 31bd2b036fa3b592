# Ondes-PLX release 2.2 at 130 MHz, the ECO apply_drop
include = ["signoff/ondes_plx.limits.toml", "signoff/ondes_plx_common.toml"]

# The copy's design description with clk at 7.69 ns and clk_reg at 15.38 ns (make eco-copy ECO=apply_drop)
design = "build/eco/apply_drop/grade_130/design.json"

# The ECO's layout, with the patched RTL's netlist as the reference of equivalence
[files]
synth = "build/eco/apply_drop/synth/ondes_plx.v"
def = "build/eco/apply_drop/pnr/final.def"
gds = "build/eco/apply_drop/pnr/ondes_plx.gds"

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

# The ECO changes metal and vias only, on the nets it rewires, and everything else stays as
# release 2.1 routed it. Release 2.1's DEF holds the abstract's ports, pins and outline too.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_g101_or2", "spare_g101_nor2", "spare_g101_inv", "spare_g101_mux2", "_26011_", "_48761_",
          "_48768_", "_48769_", "_26359_"]
reason = """The ECO rewires these cells and nothing else. spare_g101_or2 ORs skip into _01888_, the inverse
of the copy condition, for the configuration gate's enable (_26011_) and ready's pending-apply term
(_48761_). spare_g101_nor2 and spare_g101_inv OR skip into ready's beat result in front of _48768_, and
spare_g101_mux2 clears the inverse of ready's no-beat result in front of _48769_ while skip is set.
_26359_ reads revision bit 0 from the other cell of its tie pair."""

# Release 2.1's terms back in the ECO's RTL patch must fail the extra testbench's apply_drop run
# Sign-off's bench check runs the design's own bench alone, whose runs all pass with the fault, so
# the copy's extra testbench is run by its own target.
[[fault]]
name = "release_2_1_terms"
patch = "eco/apply_drop/faults/release_2_1_terms.patch"
build = "make eco-copy ECO=apply_drop"
command = "make eco-extra-bench ECO=apply_drop BENCH_PERIOD_NS=7.69"
says = "test=apply_drop        FAIL"

# Each bench run of the copy is named after its plusargs, the cases folder among them
[power]
workload = "test=workload,cases=cases"

# Soft clear bench of the copy
[[extra_bench]]
top = "ondes_plx_extra_tb"
files = ["build/eco/apply_drop/src/tests/extra/ondes_plx_extra_tb.sv"]
defines = ["FUNCTIONAL"]
plusargs = ["+test=idle_clear", "+test=late_end +seed=1", "+test=late_end +seed=2", "+test=early_end", "+test=apply_drop"]
