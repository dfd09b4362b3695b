# ==============================================================================
# scan_procs.tcl : netlist helpers shared by the scan scripts
# ==============================================================================

source flow/spare_rule.tcl

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} {
        return $clock_source_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        set driver [net_driver $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_source_of($net) $source
    return $source
}

proc position {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain must not end on a synchronizer's first stage, which would then
# drive a scan output straight from a metastable flop.
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp {\.stage1(\[|\$|$)} [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} {
        error "every flop of a chain is a synchronizer's first stage"
    }
    if {$index != $last} {
        set flop  [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $flop
    }
    return $chain
}

# Removes a cell whose output is read by nothing, and then its drivers
# alike. With a pattern, only cells whose master matches it go.
proc remove_dead_driver {net {pattern {}}} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [net_driver $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    if {$pattern ne "" && ![regexp $pattern [[$inst getMaster] getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input $pattern
    }
}
