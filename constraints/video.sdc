# Video input

set outside [at_mean_arrival clk]
set video_inputs [get_ports {s_video_tvalid s_video_tdata* s_video_tuser* s_video_tlast}]
set_input_delay {*}$outside -max 3.4 $video_inputs
set_input_delay {*}$outside -min 0.0 $video_inputs
set_output_delay {*}$outside -max 3.4 [get_ports s_video_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_video_tready]
