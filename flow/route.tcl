# ==============================================================================
# route.tcl : global route, repair on routes and detailed route
# ==============================================================================

source flow/common.tcl

read_physical_libraries
read_libraries {slow fast}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_start

# Repairs move cells, so their nets are routed again at the end.
global_route -start_incremental

# The margin keeps a fifth of each limit in hand for extraction.
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin

# Setup and hold are repaired in one call, so that the hold cells on the
# scan links and the sizing for setup see each other.
repair_timing -setup_margin $route_setup_margin -hold_margin $hold_margin

# Case analysis on the scan enable hides the slew of its whole tree from
# the repair, and four of its pins missed the limit after extraction (runs
# 04, 07 and 08). The analysis is lifted while the tree is repaired.
unset_case_analysis [get_ports $scan_en_port]
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
set_case_analysis 0 [get_ports $scan_en_port]

# The cells that this repair moved and sized cost 2.6 ps of hold at FF
# (run 09), which a last hold pass takes back.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_stage groute

write_db  $build_dir/5_groute.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top \
    -verbose 1

check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
