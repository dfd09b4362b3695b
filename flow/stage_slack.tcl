# ==============================================================================
# stage_slack.tcl : endpoint slacks on one stage's timing estimate
# ==============================================================================

source flow/common.tcl

set stage $::env(STAGE)
set databases {place 3_place.odb cts 4_cts.odb final 6_final.odb}
if {![dict exists $databases $stage]} {
    error "STAGE is $stage, not one of [dict keys $databases]"
}

read_physical_libraries
read_libraries {slow fast}
read_db $build_dir/[dict get $databases $stage]

# Placement timed its repair on ideal clocks.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_constraints

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The global routes are not kept in the database, and a fresh route need
# not follow the incremental one that the route stage finished with, so that
# stage writes its own table (reports/groute_endpoints.tsv).
switch $stage {
    place - cts {
        estimate_parasitics -placement
    }
    final {
        foreach corner {slow fast} {
            read_spef -corner $corner $build_dir/final/$design.spef
        }
    }
}

# ------------------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------------------

write_endpoint_slacks $::env(SLACK_OUT)
