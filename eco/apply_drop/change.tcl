# Apply held during a dropped rest

# Hold the copy while skip is set
# _01888_ is the inverse of the copy condition without the pending apply. It feeds the
# configuration clock gate's enable (_26011_) and ready's pending-apply term (_48761_), so one OR
# with skip holds the copy and keeps both loads in step.
eco_connect spare_g101_or2 A _01888_
eco_connect spare_g101_or2 B video_in.skip
eco_connect spare_g101_or2 X eco_copy_blocked
eco_connect _26011_ A eco_copy_blocked
eco_connect _48761_ B eco_copy_blocked

# Keep ready high for a dropped beat
# _24653_ carries ready's result for a beat that is not the last one into the a22oi in front of
# ready's last gate. The last-beat and port terms of that gate stay as they are.
eco_connect spare_g101_nor2 A _24653_
eco_connect spare_g101_nor2 B video_in.skip
eco_connect spare_g101_nor2 Y eco_beat_ready_n
eco_connect spare_g101_inv A eco_beat_ready_n
eco_connect spare_g101_inv Y eco_beat_ready
eco_connect _48768_ B2 eco_beat_ready

# Keep ready high in a cycle without a beat
# _24649_ is the inverse of ready's no-beat result, read by the o21ai that drives ready's D. The
# mux passes it while skip is low and its tied-low A1 while skip is set.
eco_connect spare_g101_mux2 A0 _24649_
eco_connect spare_g101_mux2 S video_in.skip
eco_connect spare_g101_mux2 X eco_idle_ready_n
eco_connect _48769_ A2 eco_idle_ready_n

# Set the revision to 0x03
eco_revision 0x03
