# ==============================================================================
# liberty.tcl : timing model of the block at one corner
# ==============================================================================

source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
set corner    $::env(CORNER)
set tag       [string tolower [dict get $corner_tags $corner]]

# Only this corner's libraries are read. With several corners loaded, the
# fast model takes the slow clock-to-output and hides hold misses at the top.
read_physical_libraries
read_libraries [list $corner]
read_db $build_dir/6_final.odb
read_spef $build_dir/final/$design.spef

# ------------------------------------------------------------------------------
# Functional constraints without port drivers
# ------------------------------------------------------------------------------

# The timing model counts the clock ports' driving cell into every arc, so
# set_driving_cell is stubbed out while func.sdc is read. The files that the
# flow and sign-off read stay as they are, and the top's own drivers take the
# place of the stub.
set drivers_left_out 0
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {
    incr ::drivers_left_out
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
puts "set_driving_cell lines left out: $drivers_left_out"

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_$tag -cell_name $design \
    $views_dir/${design}_$tag.lib
