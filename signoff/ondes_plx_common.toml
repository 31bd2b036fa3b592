# Ondes-PLX sign-off settings shared by every configuration
patience = 4
# clk_reg is clk divided by two outside the block with rising edges aligned,
# and the constraints time the two as one synchronous pair.
related_clocks = [["clk", "clk_reg"]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Clocks and crossings

[[crossing]]
scheme = "synchroniser"
from = ["ssr_cdc.read_gray", "ssr_cdc.write_gray"]
reason = "Gray-coded SSR FIFO pointers, one bit changes at a time; the write pointer's clear lands while the read side's synchronizer is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["ssr_cdc.read_alive"]
reason = "the read side's alive flag, which holds ssr_ready low until the read side runs"

[[crossing]]
scheme = "qualified"
from = ["ssr_cdc.g_entry[*].word"]
reason = "SSR FIFO words, read in clk only once the synchronized write pointer shows them written, and still for two clk cycles before"

[[crossing]]
scheme = "reset"
from = ["ssr_rst_n"]
to = ["sync_ssr_read_reset.stages", "sync_ssr_write_reset.stages"]
reason = "the SSR reset pin, taken by a synchronizer in each domain it clears, which asserts and releases that domain's reset on its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["sync_core_reset.stages", "sync_reg_reset.stages", "sync_ssr_read_reset.stages", "sync_ssr_write_reset.stages", "ssr_cdc.sync_read_alive.meta", "ssr_cdc.sync_read_alive.q"]
reason = "the block reset pin, released through a synchronizer in each domain; it also clears the ssr_clk synchronizer of the read side's alive flag, whose input is 0 when the reset releases"

# Structure
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access answers OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["ssr_data[52]", "ssr_data[53]", "ssr_data[54]", "ssr_data[55]", "ssr_data[56]", "ssr_data[57]", "ssr_data[58]", "ssr_data[59]", "ssr_data[60]", "ssr_data[61]", "ssr_data[62]", "ssr_data[63]"]
reason = "reserved bits of the SSR reply"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clk_reg and clk parts of a scan chain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# Scan port budgets in functional mode
# The specification budgets the scan ports in shift only. They carry no
# traffic in func but stay constrained there, where the last flop of each
# chain drives scan_out, so they are held to a nominal 2 ns.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
