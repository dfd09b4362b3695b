# ==============================================================================
# recover.tcl : threshold voltage and drive given back by slack
# ==============================================================================

proc recover_output_slack {name} {
    set slack 1e30
    foreach pin [get_pins -quiet "$name/*"] {
        if {[get_property $pin direction] ne "output"} continue
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc recover_swap {name master} {
    replace_cell [get_cells $name] [get_lib_cells */$master]
}

# Cells that recovery may change: not held, not on a clock net, no spare,
# clock gate, register clock buffer, hold cell, tap, fill or macro.
proc recover_candidates {held} {
    global spare_prefix
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [dict exists $held [$inst getName]]} continue
        if {[string match "${spare_prefix}*" [$inst getName]]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP|ICG|HB[1-4]xp67|TIE)} $master_name]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} continue
        lappend names [$inst getName] $master_name
    }
    return $names
}

# The next smaller cell of the same kind and flavour that the flow may use
proc recover_smaller_cells {} {
    global dont_use_layout
    set db [ord::get_db]
    set families [dict create]
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_(L|SL)$} $name -> kind drive flavour]} continue
            set barred 0
            foreach pattern $dont_use_layout {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {$barred || [regexp {^(HB|ICG|TAP|FILL|DECAP)} $name]} continue
            if {[llength [get_lib_cells -quiet */$name]] == 0} continue
            dict lappend families "$kind $flavour" [list $name [expr {[$master getWidth] * [$master getHeight]}]]
        }
    }
    set smaller [dict create]
    dict for {family members} $families {
        set members [lsort -integer -index 1 $members]
        for {set index 1} {$index < [llength $members]} {incr index} {
            set small [lindex $members [expr {$index - 1}]]
            set large [lindex $members $index]
            if {[lindex $small 1] < [lindex $large 1]} {
                dict set smaller [lindex $large 0] [lindex $small 0]
            }
        }
    }
    return $smaller
}

# Changes go in rounds from the largest slack down. After each round, the
# cells of that round whose slack fell under the margin are put back until
# none is left. Cells without a timed output, such as the scan enable's
# buffers under case analysis, stay as they are, since their slew is not
# seen here (24 scan-enable pins missed the limit in run 15's first
# release build).
proc recover_rounds {label changes margin thresholds} {
    set kept 0
    set masters [dict create]
    foreach {name master} [recover_candidates [dict create]] {
        dict set masters $name $master
    }
    set left $changes
    foreach threshold $thresholds {
        set round {}
        dict for {name target} $left {
            set slack [recover_output_slack $name]
            if {$slack >= $margin + $threshold && $slack < 1e29} {
                lappend round $name
            }
        }
        foreach name $round {
            recover_swap $name [dict get $left $name]
            dict unset left $name
        }
        set back 0
        for {set pass 0} {$pass < 8} {incr pass} {
            set undo {}
            foreach name $round {
                if {[recover_output_slack $name] < $margin} {
                    lappend undo $name
                }
            }
            if {![llength $undo]} break
            foreach name $undo {
                recover_swap $name [dict get $masters $name]
                set index [lsearch -exact $round $name]
                set round [lreplace $round $index $index]
                incr back
            }
        }
        if {[llength $undo]} {
            error "$label: round above $threshold ps still misses the margin after eight passes"
        }
        incr kept [llength $round]
        puts [format "%s: above %3d ps, %5d changed, %4d put back" $label $threshold \
            [expr {[llength $round] + $back}] $back]
    }
    return $kept
}

proc recover_power {margin held} {
    set candidates [recover_candidates $held]

    # SLVT to LVT
    set twins [dict create]
    foreach {name master} $candidates {
        if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
            dict set twins $name $twin
        }
    }
    set swapped [recover_rounds "threshold voltage" $twins $margin {80 50 30 20 12 6 0}]

    # One drive smaller, in three steps
    set sized 0
    for {set step 0} {$step < 3} {incr step} {
        set smaller [recover_smaller_cells]
        set downs [dict create]
        foreach {name master} [recover_candidates $held] {
            if {[dict exists $smaller $master]} {
                dict set downs $name [dict get $smaller $master]
            }
        }
        incr sized [recover_rounds "size" $downs $margin {80 50 30 20 12 6 0}]
    }
    puts "recovery: $swapped SLVT cells to LVT, $sized cells smaller, of [expr {[llength $candidates] / 2}] candidates"
}
