# ==============================================================================
# spend.tcl : hold cells, scan links and cell classes at one corner
# ==============================================================================

source flow/common.tcl
source flow/spare_rule.tcl

set spend_dir $::env(SPEND_DIR)
set corner    $::env(CORNER)
set spef      $::env(SPEF)
if {![file exists $spef]} {
    error "no parasitics in $spef"
}
file mkdir $spend_dir

read_physical_libraries
read_libraries [list $corner]
read_db $build_dir/6_final.odb
read_spef $spef
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

proc is_hold_cell {inst} {
    string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

# Cells that a scan link may pass: hold cells, buffers and inverters
proc is_link_cell {inst} {
    regexp {^(HB[1-4]xp67|BUFx|INVx|CKINVDCx)} [[$inst getMaster] getName]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return ""
}

# A spare counts as free when its clock pin is tied, or, without a clock
# pin, when every input is tied. Free spares are neither hold cells nor
# registers nor clock cells here.
proc free_spare {inst} {
    global spare_prefix
    if {![string match "${spare_prefix}*" [$inst getName]]} {
        return 0
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        return [free_spare_flop $inst]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]
                || ![regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc format_ps {value} {
    if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
        return none
    }
    return [format %.2f $value]
}

# ------------------------------------------------------------------------------
# Fast corner: hold cells and scan links
# ------------------------------------------------------------------------------

# A chain of hold cells runs from a driver that is no hold cell to the pins
# that it ends on. Its guard is the kind of those pins: an SRAM input, an
# output port, a scan input (scan link) or another register input; a chain
# fed by an input port guards that port. What ends on logic is written as
# logic.
proc chain_ends {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold_cell $inst]} {
            set output [$inst findITerm Y]
            lappend ends {*}[chain_ends [$output getNet]]
        } else {
            lappend ends $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend ends $bterm
    }
    return $ends
}

proc chain_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold_cell $inst]} {
            lappend cells $inst {*}[chain_cells [[$inst findITerm Y] getNet]]
        }
    }
    return $cells
}

proc end_kind {end} {
    if {[string match *dbBTerm* $end]} {
        return port
    }
    set inst [$end getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return sram
    }
    if {[is_register $inst]} {
        if {[[$end getMTerm] getName] eq "SI"} {
            return scan
        }
        return register
    }
    return logic
}

if {$corner eq "fast"} {
    # Hold slacks are read with the mode's derates; the skews without them,
    # as nominal clock arrivals.
    set chains {}
    set seen {}
    foreach inst [$block getInsts] {
        if {![is_hold_cell $inst] || [free_spare $inst]} continue
        if {[dict exists $seen [$inst getName]]} continue

        # The first cell of the chain
        set first $inst
        while 1 {
            set driver [driver_of [[$first findITerm A] getNet]]
            if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_hold_cell [$driver getInst]]} break
            set first [$driver getInst]
        }
        set input_net [[$first findITerm A] getNet]
        set driver [driver_of $input_net]
        set cells [list $first {*}[chain_cells [[$first findITerm Y] getNet]]]
        foreach cell $cells {
            dict set seen [$cell getName] 1
        }
        set ends [chain_ends [[$first findITerm Y] getNet]]

        set kinds [lsort -unique [lmap end $ends {end_kind $end}]]
        set guard logic
        foreach kind {register scan port sram} {
            if {$kind in $kinds} {
                set guard $kind
            }
        }
        if {$driver ne "" && [string match *dbBTerm* $driver]} {
            set guard port
        }
        lappend chains [list $first $cells $driver $ends $guard]
    }

    set csv [open $spend_dir/hold_cells.csv w]
    puts $csv "instance,master,chain,guard"
    foreach chain $chains {
        lassign $chain first cells driver ends guard
        foreach cell $cells {
            puts $csv "[$cell getName],[[$cell getMaster] getName],[$first getName],$guard"
        }
    }
    close $csv

    # Each scan link: the flop that launches it, the one that captures it,
    # its hold cells, the hold slack at the scan input, the delay from the
    # launching pin to the scan input and the skew between the two clock
    # pins. A link may pass repair buffers that also drive logic. Free spare
    # flops have no link.
    set links {}
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[free_spare_flop $inst]} {
            incr spare_flops
            continue
        }
        set si [$inst findITerm SI]
        set net [$si getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] has an unconnected scan input"
        }
        set driver [driver_of $net]
        while {$driver ne "" && ![string match *dbBTerm* $driver] && [is_link_cell [$driver getInst]]} {
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq "" || [string match *dbBTerm* $driver]} continue
        set launch [$driver getInst]
        if {![is_register $launch]} {
            error "scan input of [$inst getName] is driven by [$launch getName], no register"
        }
        set slack [get_property [get_pins [pin_name $si]] slack_min]
        set delay [expr {[get_property [get_pins [pin_name $si]] arrival_min] \
            - [get_property [get_pins [pin_name $driver]] arrival_min]}]
        lappend links [list [$launch getName] [$inst getName] $slack $delay \
            [[$launch findITerm CLK] getNet] [[$inst findITerm CLK] getNet]]
    }

    unset_timing_derate
    set csv [open $spend_dir/scan_links.csv w]
    puts $csv "launch,capture,hold_cells,hold_slack_ps,link_delay_ps,skew_ps,same_leaf"
    foreach link $links {
        lassign $link launch capture slack delay launch_net capture_net
        set early [get_property [get_pins $launch/CLK] arrival_min_rise]
        set late  [get_property [get_pins $capture/CLK] arrival_min_rise]
        set cells 0
        set driver [driver_of [[[$block findInst $capture] findITerm SI] getNet]]
        while {[is_link_cell [$driver getInst]]} {
            incr cells [is_hold_cell [$driver getInst]]
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        puts $csv [format "%s,%s,%d,%s,%s,%s,%d" $launch $capture $cells [format_ps $slack] \
            [format_ps $delay] [format_ps [expr {$late - $early}]] \
            [expr {[$launch_net getName] eq [$capture_net getName]}]]
    }
    close $csv
    puts "spend: [llength $chains] hold chains, [llength $links] scan links, $spare_flops free spare flops"
}

# ------------------------------------------------------------------------------
# Slow corner: classes of all instances and SLVT setup slack
# ------------------------------------------------------------------------------

# clock: a cell that drives a clock net, or a clock gate; register; hold;
# macro; physical (taps, fill and decap); spare: a free spare; logic: the
# rest.
if {$corner eq "slow"} {
    set csv [open $spend_dir/instances.csv w]
    puts $csv "instance,master,class,vt,setup_slack_ps"
    set counted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set class logic
        if {[$master isBlock]} {
            set class macro
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            set class physical
        } elseif {[free_spare $inst]} {
            set class spare
        } elseif {[string match ICG* $name]} {
            set class clock
        } elseif {[is_register $inst]} {
            set class register
        } elseif {[is_hold_cell $inst]} {
            set class hold
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" \
                        && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set class clock
                }
            }
        }
        set vt none
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
            set vt [dict get {SL SLVT L LVT R RVT} $suffix]
        }
        set slack ""
        if {$vt eq "SLVT" && $class ni {physical}} {
            set slack inf
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set value [get_property [get_pins [pin_name $iterm]] slack_max]
                if {$value < $slack} {
                    set slack $value
                }
            }
            incr counted
        }
        puts $csv "[$inst getName],$name,$class,$vt,[format_ps $slack]"
    }
    close $csv
    puts "spend: $counted SLVT cells timed"
}
