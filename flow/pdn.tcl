# Power grid

source flow/common.tcl
load_stage scan none

# Join the supply pins
# The SRAMs' array supply VDDARRAY! runs on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid: Metal1 rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 60.48 -offset 15.12
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
# The periphery's VDD! pins are only 38.8 um tall, so a pitch of 30 um puts a VDD strap over each of them.
# Straps of 2 um leave 26 um in each 30 um of Metal5 free for the clock trunks over the SRAMs.
# The offset keeps every strap edge about 2 um clear of the pin ends in R0 and MX alike, where a strap
# would overlap a pin too little for a via.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 7.91
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
save_stage pdn
