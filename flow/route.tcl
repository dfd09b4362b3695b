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

repair_timing -setup -setup_margin $route_setup_margin

# ------------------------------------------------------------------------------
# Power recovery
# ------------------------------------------------------------------------------

# After the last setup repair, slack beyond the setup margin goes back for
# power and area (recover.tcl). The cells on the SRAM paths are held, and
# the step fails if any of them changed. Smaller cells may break a slew or
# load limit, which repair_design mends.
source flow/recover.tcl
set held [dict create]
set held_masters {}
foreach inst [sram_path_cells] {
    dict set held [$inst getName] 1
    lappend held_masters $inst [[$inst getMaster] getName]
}
recover_power $route_setup_margin $held
foreach {inst master} $held_masters {
    if {[[$inst getMaster] getName] ne $master} {
        error "power recovery changed [$inst getName] on an SRAM path"
    }
}
puts "power recovery held [dict size $held] cells on SRAM paths"
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin

# Case analysis on the scan enable hides the slew of its whole tree from
# the repair, and four of its pins missed the limit after extraction (runs
# 04, 07 and 08). The analysis is lifted while the tree is repaired.
unset_case_analysis [get_ports $scan_en_port]
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
set_case_analysis 0 [get_ports $scan_en_port]

estimate_parasitics -global_routing
report_stage groute_recovered

# Hold is repaired last, over the cells that the repairs and the recovery
# moved, sized and swapped.
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin
bar_hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_stage groute
write_endpoint_slacks $report_dir/groute_endpoints.tsv

write_db  $build_dir/5_groute.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

route_details $report_dir/route_drc.rpt

check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
