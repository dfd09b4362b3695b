# ==============================================================================
# eco_route.tcl : patch nets routed with every other net held
# ==============================================================================

source flow/common.tcl
source flow/eco_procs.tcl

# The incremental router moves neighbours and clock trunks too, so this
# session reads a DEF in which every other net is special wiring, which it
# leaves as it is. The DEF is read rather than the database, whose special
# nets would not carry that wiring.
set pass $::env(ECO_PASS)
read_physical_libraries
read_def $work_dir/held_$pass.def

# The patch nets get guides on the unfrozen layers alone, and in the first
# pass the detailed router stops there too. Nets of the second pass keep
# wiring up to the top signal layer, which a lower top layer would have
# routed anew, so that pass reaches it, and the splice refuses any new shape
# there.
lassign [split $eco_metal_layers -] bottom top
if {$pass eq "second"} {
    set top $top_signal_layer
} elseif {$pass ne "first"} {
    error "ECO_PASS is $pass, not first or second"
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        incr routed
    }
}
if {$routed} {
    set_routing_layers -signal $eco_metal_layers
    global_route -congestion_report_file $report_dir/eco_metal_congestion_$pass.rpt
    detailed_route -output_drc $report_dir/eco_metal_route_drc_$pass.rpt \
        -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

write_def $work_dir/routed_$pass.def
