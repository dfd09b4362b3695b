# ==============================================================================
# scan_order.tcl : scan chains stitched again by clock-tree leaf
# ==============================================================================

source flow/scan_procs.tcl
set block [ord::get_db_block]

# The net that a scan input port reaches through its port buffer
proc order_head_net {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^BUFx} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# The pin that takes the last flop of a chain: the scan output port's
# buffer input, or the port itself
proc order_tail_pin {chain} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set driver [net_driver [$bterm getNet]]
    if {$driver ne "" && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]] \
            && [llength [[$bterm getNet] getITerms]] == 1} {
        return [[$driver getInst] findITerm A]
    }
    return $bterm
}

# Flops of a leaf by nearest neighbour, from the one nearest to a point
proc order_leaf {flops x y} {
    set ordered {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $flops]} {incr index} {
            lassign [lindex $flops $index] inst fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $flops $best] inst x y
        lappend ordered $inst
        set flops [lreplace $flops $best $best]
    }
    return $ordered
}

# The flops of one clock in leaf order. Leaves are taken in vertical strips
# from west to east, up one strip and down the next.
proc order_flops {flops strips} {
    set leaves [dict create]
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaves [$net getName] [list $inst {*}[position $inst]]
    }
    set centres {}
    dict for {leaf members} $leaves {
        set sx 0
        set sy 0
        foreach member $members {
            set sx [expr {$sx + [lindex $member 1]}]
            set sy [expr {$sy + [lindex $member 2]}]
        }
        set count [llength $members]
        lappend centres [list $leaf [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    set centres [lsort -integer -index 1 $centres]
    set total [llength $centres]
    set strips [expr {min($strips, $total)}]
    set sequence {}
    set x 0
    set y 0
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $centres [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]]
        if {$strip % 2} {
            set part [lsort -integer -decreasing -index 2 $part]
        } else {
            set part [lsort -integer -index 2 $part]
        }
        foreach centre $part {
            set members [dict get $leaves [lindex $centre 0]]
            set ordered [order_leaf $members $x $y]
            lappend sequence {*}$ordered
            lassign [position [lindex $ordered end]] x y
        }
    }
    return [list $sequence [dict size $leaves]]
}

# ------------------------------------------------------------------------------
# Flops by clock, and the chains' ends
# ------------------------------------------------------------------------------

set core_flops {}
set cfg_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[free_spare_flop $inst]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch $source {
        clk_core { lappend core_flops $inst }
        clk_cfg  { lappend cfg_flops  $inst }
        default  { error "[$inst getName] is clocked from '$source', no scan clock" }
    }
}

set chain_count [expr {$scan_chains + 1}]
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend heads [order_head_net $chain]
    lappend tails [order_tail_pin $chain]
}

# ------------------------------------------------------------------------------
# Order and cut
# ------------------------------------------------------------------------------

# Links between leaves of the tree needed delay cells for hold, and links
# within a leaf met hold bare (run 15 record). The flops of each clock are
# taken leaf by leaf and the sequence is cut into that clock's chains, so
# that only the links at leaf boundaries cross leaves.

lassign [order_flops $core_flops $scan_chains] core_sequence core_leaves
lassign [order_flops $cfg_flops 1] cfg_sequence cfg_leaves
set chains {}
set total [llength $core_sequence]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    lappend chains [safe_end [lrange $core_sequence $first $last]]
}
lappend chains [safe_end $cfg_sequence]

# ------------------------------------------------------------------------------
# Stitch again
# ------------------------------------------------------------------------------

set old_nets {}
foreach inst [concat $core_flops $cfg_flops] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
        lappend old_nets [[$si getNet] getName]
        $si disconnect
    }
}
foreach tail $tails {
    if {[$tail getNet] ne "NULL"} {
        lappend old_nets [[$tail getNet] getName]
    }
    $tail disconnect
}

set links 0
set same_leaf 0
set report [open $report_dir/scan_order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set net [lindex $heads $chain]
    set previous ""
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        if {$previous ne ""} {
            incr links
            if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
                incr same_leaf
            }
        }
        set qn [$flop findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
            $qn connect $net
        }
        set previous $flop
    }
    [lindex $tails $chain] connect $net
    puts $report [format "chain %2d  %6d flops  %s .. %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Buffers left with no load on the old links go.
set removed 0
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set before [llength [$block getInsts]]
    remove_dead_driver $net {^(BUFx|HB[1-4]xp67|INVx)}
    incr removed [expr {$before - [llength [$block getInsts]]}]
}
puts $report [format "leaves: %d of clk_core, %d of clk_cfg" $core_leaves $cfg_leaves]
puts $report [format "links: %d, within one leaf: %d; buffers removed: %d" $links $same_leaf $removed]
close $report
puts "scan chains ordered by leaf: $links links, $same_leaf within one leaf, $removed buffers removed"
