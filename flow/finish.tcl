# ==============================================================================
# finish.tcl : fill, extraction, final timing and results
# ==============================================================================

source flow/common.tcl

read_physical_libraries
read_libraries {slow fast}
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# No stage after placement may move, resize or rewire a spare.
set block [ord::get_db_block]
set placed [open $report_dir/spares_placed.txt]
set spares 0
while {[gets $placed line] >= 0} {
    lassign $line name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare $name is gone"
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [list $master $x $y $orient]} {
        error "spare $name changed after placement"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "${spare_prefix}*_low" [$net getName]])} {
            error "spare $name: [[$iterm getMTerm] getName] left its tie"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1
                && ![string match TIE* $master]} {
            error "spare $name: [[$iterm getMTerm] getName] drives a load"
        }
    }
    incr spares
}
close $placed
puts "spares: $spares as placed"

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
file mkdir $build_dir/final
write_db  $build_dir/6_final.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v

# One set of extraction rules serves both corners. Each corner reads the
# SPEF by itself, since an extraction in the session leaves the fast corner
# short of its parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final/$design.spef
}
report_stage final

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -error_file $report_dir/grid_$net.txt \
        > $report_dir/ir_$net.txt
}
