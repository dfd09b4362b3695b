# ==============================================================================
# spare_rule.tcl : which flops are free spares
# ==============================================================================

# A free spare flop carries the spare prefix and has its clock pin on a tie
# net. It stays off the scan chains and the clock tree. A spare taken into
# use has its clock on a clock net and is a functional flop to every stage.
proc free_spare_flop {inst} {
    global spare_prefix
    if {![string match "${spare_prefix}*" [$inst getName]]} {
        return 0
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
