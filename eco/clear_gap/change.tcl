# Soft clear between a plot's two beats

# Drive keep_first's net with second_beat[0]
# Synthesis builds the inverse of second_beat[0] for the read pointer's bit 0 (_03769_). The net
# _03772_ carries keep_first only to the pointer loads, so one inverter there moves every pointer
# load to the new term.
eco_disconnect _27682_ Y
eco_connect spare_g034_inv A _03769_
eco_connect spare_g034_inv Y _03772_

# Build the inverse of keep_second | keep_last for the plot count and clear busy
# _01307_ is m_plot_tvalid & ~m_plot_tready and net6223 is m_plot_tlast. The buffer behind the old term
# (_24426_) drives both loads, so only its input moves. It stands 400 um west of the group, a wire
# that the AOI alone drove with a 1.18 ns transition, so the group's strong buffer drives it.
eco_connect spare_g034_aoi21 A1 _01307_
eco_connect spare_g034_aoi21 A2 net6223
eco_connect spare_g034_aoi21 B1 _03772_
eco_connect spare_g034_aoi21 Y eco_keep_n
eco_connect spare_g034_buf_strong A eco_keep_n
eco_connect spare_g034_buf_strong X eco_keep_n_buffered
eco_connect rebuffer9631 A eco_keep_n_buffered
eco_disconnect _48336_ X

# Set the revision to 0x02
eco_revision 0x02
