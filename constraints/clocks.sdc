# Clocks

# Set the periods of the mode
# The functional period of clk is the grade's: 8.51 ns (117.5 MHz, the specification's) unless
# PLX_CLK_PERIOD names another, 7.69 ns for the 130 MHz grade. clk_reg stays clk divided by two.
if {$mode eq "shift"} {
    set clk_period 50.0
    set clk_reg_period 50.0
} else {
    set clk_period 8.51
    if {[info exists ::env(PLX_CLK_PERIOD)] && $::env(PLX_CLK_PERIOD) ne ""} {
        set clk_period $::env(PLX_CLK_PERIOD)
    }
    set clk_reg_period [expr {2 * $clk_period}]
}
set ssr_period 50.0

# Create the core and register clocks
# clk_reg is clk divided by two outside the block, with rising edges aligned. It enters on its own port and
# is timed synchronous to clk, so it is a plain clock with the same zero phase, not a generated clock.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period $clk_reg_period [get_ports clk_reg]

# Create the SSR clock
create_clock -name ssr_clk -period $ssr_period [get_ports ssr_clk]

# Add the uncertainty
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
