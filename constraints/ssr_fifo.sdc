# SSR FIFO crossings

# Bound the write pointer into the clk synchronizer
set write_pointer [get_cells *ssr_cdc.write_gray*]
set write_sync [get_cells *ssr_cdc.sync_write_gray.meta*]
# ssr_clk has no edge relation to clk, so the Gray pointer is held to one clk period instead.
set_max_delay $clk_period -ignore_clock_latency -from $write_pointer -to $write_sync
# One pointer bit moves at a time and the synchronizer settles it, so there is no hold check.
set_false_path -hold -from $write_pointer -to $write_sync

# Bound the read side's state into the ssr_clk synchronizers
set read_state [get_cells {*ssr_cdc.read_gray* *ssr_cdc.read_alive*}]
set read_sync [get_cells {*ssr_cdc.sync_read_gray.meta* *ssr_cdc.sync_read_alive.meta*}]
# clk has no edge relation to ssr_clk, so the Gray pointer and the alive flag are held to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from $read_state -to $read_sync
# One bit moves at a time and the synchronizers settle it, so there is no hold check.
set_false_path -hold -from $read_state -to $read_sync

# Bound the FIFO words into the clk-side read
set fifo_words [get_cells *ssr_cdc.g_entry*.word*]
# A word is read in clk only once the synchronized write pointer shows it, so it is held to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
# The word has been still for the synchronizer's two cycles when it is taken, so there is no hold check.
set_false_path -hold -from $fifo_words -to [get_clocks clk]
