# Ondes-PLX at 117.5 MHz, the specification's grade
include = ["signoff/ondes_plx.limits.toml", "signoff/ondes_plx_common.toml"]
design = "design.json"

# Release 2.3's layout
[files]
synth = "build/synth/ondes_plx.v"
def = "build/pnr/final.def"
gds = "build/pnr/ondes_plx.gds"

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

# The chip holds the abstract of release 1.1 (commit 84f4c0a), so its ports, pins
# and outline stay; the SRAMs and channels inside the L may move.
[frozen]
start = "build/release_1_1/build/pnr/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip holds the block's abstract of release 1.1"

# A soft clear between a plot's two beats must keep the second beat (design review F1):
# with release 1.2's keep_first back on the changed loads, the bench's clear_gap run fails.
[[fault]]
patch = "tests/faults/keep_first_loads.patch"
fails = "bench"

# A pending apply must wait for the last beat of a dwell that a soft clear interrupted (design review K6):
# with release 2.1's copy and ready terms back, the extra testbench's apply_drop run fails. Sign-off's
# bench check runs the block testbench, which this fault passes, so the extra testbench runs by command.
[[fault]]
name = "release_2_1_terms"
patch = "tests/faults/release_2_1_terms.patch"
command = "make extra-bench EXTRA_BENCH_CONFIG=signoff/ondes_plx.toml"
says = "test=apply_drop        FAIL"

# A soft clear written during the clear after rst_n must keep the video port closed until it ends
# (design review M1): with the pending request out of ready's idle term, the bench's config run fails.
[[fault]]
patch = "tests/faults/release_2_3_ready.patch"
fails = "bench"

[power]
workload = "test=workload"

# Soft clear bench beside the locked one
[[extra_bench]]
top = "ondes_plx_extra_tb"
files = ["tests/extra/ondes_plx_extra_tb.sv"]
defines = ["FUNCTIONAL"]
plusargs = ["+test=idle_clear", "+test=late_end +seed=1", "+test=late_end +seed=2", "+test=early_end", "+test=apply_drop"]
