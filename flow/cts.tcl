# ==============================================================================
# cts.tcl : clock trees, SRAM clocks on the register tree, repair
# ==============================================================================

source flow/common.tcl

read_physical_libraries
read_libraries {slow fast}
read_db $build_dir/3_place.odb
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off before the tree
# is built and joined to the nearest leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    lappend sram_clocks [list $inst [$net getName]]
    $pin disconnect
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew

# The leaf nets behind a clock net: those that reach register clock pins
proc leaf_nets {net} {
    set leaves {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set drives_register 1
        } elseif {[regexp {^(BUF|CKINV|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$output getNet]]
                }
            }
        }
    }
    if {$drives_register} {
        lappend leaves $net
    }
    return $leaves
}

proc net_driver_position {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

set db [ord::get_db]
set hung [open $report_dir/sram_clocks.txt w]
foreach entry $sram_clocks {
    lassign $entry inst net_name
    set leaves [leaf_nets [$block findNet $net_name]]
    if {![llength $leaves]} {
        error "[$inst getName]: no register leaf behind $net_name"
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok px py
    set best ""
    foreach leaf $leaves {
        lassign [net_driver_position $leaf] lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    # Each SRAM gets a clock buffer of its own beside the leaf's driver, so
    # that the long wire to a far macro does not slow the leaf's registers.
    lassign [net_driver_position $best] lx ly
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clkbuf_[llength [$block getInsts]]"]
    set buffered [odb::dbNet_create $block "sram_clknet_[$buffer getName]"]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffered
    $pin connect $buffered
    $buffer setLocation $lx $ly
    $buffer setPlacementStatus PLACED
    puts $hung [format "%-40s %-20s %-24s %8.1f um" [$inst getName] $net_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
close $hung
global_connect

# ------------------------------------------------------------------------------
# Scan chains by leaf
# ------------------------------------------------------------------------------

source flow/scan_order.tcl

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_tree

repair_timing -setup -setup_margin $setup_margin
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin
bar_hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
