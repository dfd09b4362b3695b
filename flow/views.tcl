# ==============================================================================
# views.tcl : LEF abstract and integration SDC of the block
# ==============================================================================

source flow/common.tcl

set views_dir $::env(VIEWS_DIR)

read_physical_libraries
read_libraries [list $::env(CORNER)]
read_db $build_dir/6_final.odb
read_spef $build_dir/final/$design.spef

# ------------------------------------------------------------------------------
# Functional constraints
# ------------------------------------------------------------------------------

# The SDC holds the functional mode as sign-off times it: func.sdc alone, on
# the built tree. The flow's extra timing of the scan inputs is left out.
# Port budgets then refer to the register nearest the mean clock arrival,
# which needs the extracted parasitics.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_sdc -digits 4 $views_dir/${design}_func.sdc

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef $views_dir/$design.lef
