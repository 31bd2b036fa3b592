# Plot output

set outside [at_mean_arrival clk]
set plot_outputs [get_ports {m_plot_tvalid m_plot_tdata* m_plot_tlast}]
set_input_delay {*}$outside -max 4.3 [get_ports m_plot_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_plot_tready]
set_output_delay {*}$outside -max 4.3 $plot_outputs
set_output_delay {*}$outside -min 0.0 $plot_outputs
