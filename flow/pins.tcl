# ==============================================================================
# pins.tcl : pin sides of ldpc_dec
# ==============================================================================

set pin_block [ord::get_db_block]
set pin_die   [$pin_block getDieArea]
set pin_dbu   [$pin_block getDbUnitsPerMicron]

foreach region $pin_regions {
    lassign $region patterns edge from to
    if {$edge in {left right}} {
        set length [expr {[$pin_die dy] / double($pin_dbu)}]
    } else {
        set length [expr {[$pin_die dx] / double($pin_dbu)}]
    }
    set names {}
    foreach bterm [$pin_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    set_io_pin_constraint -pin_names $names \
        -region [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}
