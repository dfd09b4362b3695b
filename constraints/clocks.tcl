# ==============================================================================
# clocks.tcl : clk_core and clk_cfg for each mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Periods
# ------------------------------------------------------------------------------

# Both clocks come from the tester at 10 ns in scan shift.
if {$mode eq "shift"} {
    set core_period 10000.0
    set cfg_period  10000.0
} else {
    set core_period 833.333
    set cfg_period  4000.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
