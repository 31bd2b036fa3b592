name	master	reason
spare_g034_inv	sg13g2_inv_2	drives keep_first's pointer loads with second_beat[0]
spare_g034_aoi21	sg13g2_a21oi_1	builds the plot count and clear busy term from second_beat[0] and keep_last
spare_g034_buf_strong	sg13g2_buf_4	drives that term across 400 um to the buffer of the plot count and clear busy
