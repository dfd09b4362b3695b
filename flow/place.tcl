# ==============================================================================
# place.tcl : placement, scan stitching and timing repair
# ==============================================================================

source flow/common.tcl

read_physical_libraries
read_libraries {slow fast}
read_db $build_dir/2_pdn.odb
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A first placement with the pins free gives the flops places to order the
# chains by.
global_placement -skip_io -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

source flow/pins.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

buffer_ports -buffer_cell $port_buffer
global_placement -timing_driven -routability_driven -density $place_density \
    -random_seed $place_seed

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source flow/spares.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# The scan enable is held by case analysis in every mode, so its loads are
# buffered only when asked for.
repair_design -case_ports
report_stage place_design

# The spares are legalized with the rest and then held, so that no later
# placement, repair or recovery moves them.
detailed_placement
set placed [open $report_dir/spares_placed.txt w]
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
        puts $placed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
close $placed
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# Global route for the congestion estimate only
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
estimate_parasitics -global_routing
report_stage place_groute
