# ==============================================================================
# shift.sdc : scan shift mode of ldpc_dec
# ==============================================================================

# Times are in ps and capacitances in fF, the units of the first library read.

set constraint_dir [file dirname [info script]]
set mode           shift

source $constraint_dir/clocks.tcl

# The chains shift: scan enable and test mode are held high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets off while the chains shift, since scan mode
# would otherwise hand them straight to every register.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_cfg_n]

source $constraint_dir/ports.tcl
source $constraint_dir/crossings.tcl
source $constraint_dir/derates.tcl
