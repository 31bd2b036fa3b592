include = "signoff/ondes_plx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/ondes_plx.v"
def = "build/pnr/final.def"
gds = "build/pnr/ondes_plx.gds"

[[mode]]
name = "func"
sdc = ["constraints/ondes_plx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ondes_plx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

[power]
workload = "test=workload"

# Port budgets in scan shift
# The specification's port budgets name no mode, and the shift SDC keeps them
# on the functional ports, so the same budgets are held in shift too.
[[timing.port]]
name = ["s_video_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["m_plot_*"]
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

[[timing.port]]
name = ["ssr_valid", "ssr_ready", "ssr_data"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
