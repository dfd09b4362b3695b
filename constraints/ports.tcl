# ==============================================================================
# ports.tcl : drive, load and budgets of every port
# ==============================================================================

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which the
# helper finds once the tree is built (plain -clock before that).
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk_core]
set cfg_clock  [at_mean_arrival clk_cfg]

if {$mode eq "shift"} {
    set stream_budget [expr {0.4 * $core_period}]
    set output_budget [expr {0.4 * $core_period}]
    set cfg_budget    [expr {0.4 * $cfg_period}]
} else {
    set stream_budget 330.0
    set output_budget 375.0
    set cfg_budget    1600.0
}

proc port_budget {clock budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay  {*}$clock -max $budget $inputs
        set_input_delay  {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# soft input, west edge
port_budget $core_clock $stream_budget \
    [get_ports {llr_valid llr_data[*] llr_last}] \
    [get_ports llr_ready]

# decoded output, east edge
port_budget $core_clock $output_budget \
    [get_ports dec_ready] \
    [get_ports {dec_valid dec_data[*] dec_last dec_status[*]}]

# register port, south edge
port_budget $cfg_clock $cfg_budget \
    [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}] \
    [get_ports {cfg_ack cfg_rdata[*]}]

# Scan chains 0 to 15 on clk_core, chain 16 on clk_cfg
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
if {$mode eq "shift"} {
    port_budget $core_clock $stream_budget $core_scan_in $core_scan_out
    port_budget $cfg_clock $cfg_budget [get_ports {scan_in[16]}] [get_ports {scan_out[16]}]
} else {
    set_output_delay 0 -clock clk_core $core_scan_out
    set_output_delay 0 -clock clk_cfg  [get_ports {scan_out[16]}]

    # The chain ends show the last flop of each chain, which nothing outside
    # reads in functional mode, so they only keep a loose bound.
    set_max_delay 800 -to [get_ports {scan_out[*]}]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Scan shift holds both resets off by case analysis.
if {$mode eq "func"} {
    set_input_delay 0 -clock clk_core [get_ports rst_core_n]
    set_input_delay 0 -clock clk_cfg  [get_ports rst_cfg_n]

    # The reset pins are asynchronous to both clocks. Each is synchronized in
    # its own domain, and scan mode hands it straight to the registers, so it
    # is bounded without the clock latency.
    set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]

    # An asynchronous pin has no hold relation to either clock.
    set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
}
