# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ==============================================================================

# Chains 0 to 15 share the clk_core flops in strips of equal count across the
# core, each run north along the west half of its strip and back south along
# the east half, so that both ends lie near the south pins. Chain 16 holds
# the clk_cfg flops.
source flow/scan_procs.tcl
set block [ord::get_db_block]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}


# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set core_flops {}
set cfg_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[free_spare_flop $inst]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch $source {
        clk_core { lappend core_flops [list $inst {*}[position $inst]] }
        clk_cfg  { lappend cfg_flops  [list $inst {*}[position $inst]] }
        default  { error "[$inst getName] is clocked from '$source', no scan clock" }
    }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# North on the west half, south on the east half
proc u_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half  [expr {[llength $flops] / 2}]
    set west  [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set east  [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    lappend chains [safe_end [u_order [lrange $core_flops $first $last]]]
}
lappend chains [safe_end [u_order $cfg_flops]]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set net [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }

    # The scan output was tied low in the RTL.
    set out  [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $net
    if {$tied ne "NULL"} {
        remove_dead_driver $tied
    }
    puts $report [format "chain %2d  %6d flops  %s .. %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "stitched [llength $chains] scan chains"
