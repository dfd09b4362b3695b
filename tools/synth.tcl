# ==============================================================================
# synth.tcl : gatesyn synthesis of ldpc_dec
# ==============================================================================

# gatesyn tools/synth.tcl RESULT_DIR THREADS RTL_FILES..
lassign $argv result_dir threads
set rtl_files [lrange $argv 2 end]

source flow/settings.tcl
file mkdir $result_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, cells first so that they set the units, macros last
foreach file [cell_libraries slow] {
    read_liberty $file
}
foreach file $macro_libraries {
    read_liberty $file
}
set_dont_use $dont_use_synthesis

read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $design {*}$rtl_files

# Registers keep their names and polarity, one to one with the RTL, so that
# the register-level checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates are the ones the RTL instantiates.
set_clock_gating -off

set_tie_cells -high [list $tie_high_cell H] -low [list $tie_low_cell L]

read_sdc -read_dir /opt/signoff $synthesis_sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $synthesis_effort -stages $result_dir/stages

report_results                      > $result_dir/results.txt
report_estimate -path_count 4       > $result_dir/estimate.txt
report_checks -path_count 20        > $result_dir/paths.txt
report_cell_usage -flat             > $result_dir/cells.txt
report_design_area                  > $result_dir/area.txt
report_memories                     > $result_dir/memories.txt
report_self_check                   > $result_dir/self_check.txt

write_register_record -flat $result_dir/registers.tsv
write_netlist -flat $result_dir/$design.v
