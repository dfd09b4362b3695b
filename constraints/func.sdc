# ==============================================================================
# func.sdc : functional mode of ldpc_dec
# ==============================================================================

# Times are in ps and capacitances in fF, the units of the first library read.

set constraint_dir [file dirname [info script]]
set mode           func

source $constraint_dir/clocks.tcl

# Functional mode holds scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The chain inputs are tied low in functional mode, so no scan input is
# selected and the chains carry no timed data.
set_case_analysis 0 [get_ports scan_in*]

source $constraint_dir/ports.tcl
source $constraint_dir/crossings.tcl
source $constraint_dir/derates.tcl
