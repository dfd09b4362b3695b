# ==============================================================================
# eco_apply.tcl : metal-only patch applied to a finished layout
# ==============================================================================

source flow/common.tcl
source flow/eco_procs.tcl

# ------------------------------------------------------------------------------
# Instances and nets
# ------------------------------------------------------------------------------

proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

# A name may come as the database holds it, with the escapes of DEF or
# without any.
proc name_forms {name} {
    set plain [string map {\\ {}} $name]
    return [list $name $plain [string map {[ \\[ ] \\]} $plain]]
}

proc find_instance {name} {
    set block [ord::get_db_block]
    foreach form [name_forms $name] {
        set inst [$block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach form [name_forms $name] {
        set net [$block findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc net_driver_count {net} {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            incr drivers
        }
    }
    return $drivers
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# Statements as {line kind words...}, refused unless net lines come first,
# then renames, then cell lines.
proc read_patch {file} {
    set rank {net 0 rename 1 cell 2}
    set last 0
    set number 0
    set statements {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
        set kind [lindex $words 0]
        set where "[file tail $file] line $number"
        if {![dict exists $rank $kind]} {
            refuse "$where: unknown statement '$kind'"
        }
        if {[dict get $rank $kind] < $last} {
            refuse "$where: '$kind' after a later kind of statement"
        }
        set last [dict get $rank $kind]
        set count [llength $words]
        if {($kind eq "net" && $count != 2) || ($kind eq "rename" && $count != 3)
                || ($kind eq "cell" && $count < 4)} {
            refuse "$where: '$kind' with [expr {$count - 1}] fields"
        }
        if {$kind eq "cell"} {
            foreach pair [lrange $words 3 end] {
                if {![regexp {^[^=]+=[^=]+$} $pair]} {
                    refuse "$where: '$pair' is no PIN=NET"
                }
            }
        }
        lappend statements [list $where {*}$words]
    }
    close $channel
    return $statements
}

# Spares and their tie nets are dont_touch, which the edit lifts for a
# moment and puts back.
proc with_touch {objects script} {
    set held {}
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $script
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# Applies the statements and returns the nets whose pins changed, the pins
# that left each net, the new nets and the spares used. Names of renamed
# instances are kept, so that a spare keeps its kind under a register's name.
proc apply_patch {statements} {
    global spare_prefix origin base_net
    set block [ord::get_db_block]
    set touched [dict create]
    set lost [dict create]
    set created {}
    set spares [dict create]
    foreach statement $statements {
        set words [lassign $statement where kind]
        switch $kind {
            net {
                set name [lindex $words 0]
                if {[find_net $name] ne "NULL"} {
                    refuse "$where: net $name exists already"
                }
                odb::dbNet_create $block $name
                dict set touched $name 1
                lappend created $name
            }
            rename {
                lassign $words old new
                set inst [find_instance $old]
                if {$inst eq "NULL"} {
                    refuse "$where: no instance $old to rename"
                }
                if {[find_instance $new] ne "NULL"} {
                    refuse "$where: an instance $new exists already"
                }
                set first [expr {[dict exists $origin [$inst getName]] ?
                    [dict get $origin [$inst getName]] : [$inst getName]}]
                dict unset origin [$inst getName]
                $inst rename $new
                dict set origin $new $first
            }
            cell {
                set pairs [lassign $words name master]
                set inst [find_instance $name]
                if {$inst eq "NULL"} {
                    refuse "$where: no instance $name"
                }
                set name [$inst getName]
                set actual [[$inst getMaster] getName]
                if {$actual ne $master} {
                    refuse "$where: $name is a $actual, not a $master; a metal-only patch changes no cell"
                }
                set first [expr {[dict exists $origin $name] ? [dict get $origin $name] : $name}]
                set spare [string match "${spare_prefix}*" $first]
                foreach pair $pairs {
                    lassign [split $pair =] pin target
                    set iterm [$inst findITerm $pin]
                    if {$iterm eq "NULL"} {
                        refuse "$where: $master has no pin $pin"
                    }
                    if {[$iterm getSigType] in {POWER GROUND}} {
                        refuse "$where: $name/$pin is a supply pin"
                    }
                    set old [$iterm getNet]
                    set new NULL
                    if {$target ne "-"} {
                        set new [find_net $target]
                        if {$new eq "NULL"} {
                            refuse "$where: no net $target"
                        }
                        if {[$new isSpecial]} {
                            refuse "$where: net $target is special"
                        }
                    }
                    if {$old eq $new} continue
                    if {[$iterm isOutputSignal] && !$spare} {
                        refuse "$where: $name/$pin is an output of a cell that is no spare"
                    }
                    if {![dict exists $base_net [list $name $pin]]} {
                        dict set base_net [list $name $pin] [expr {$old eq "NULL" ? "" : [$old getName]}]
                    }
                    if {$old ne "NULL"} {
                        if {[$old isSpecial]} {
                            refuse "$where: $name/$pin leaves special net [$old getName]"
                        }
                        dict set touched [$old getName] 1
                        dict lappend lost [$old getName] [list $name $pin]
                        with_touch [list $inst $old] {$iterm disconnect}
                    }
                    if {$new ne "NULL"} {
                        with_touch [list $inst $new] {$iterm connect $new}
                        dict set touched [$new getName] 1
                    }
                    if {$spare} {
                        dict set spares $first 1
                    }
                }
            }
        }
    }
    return [list [dict keys $touched] $lost $created [dict keys $spares]]
}

# Whether a net's wiring has a wire or via on the frozen layers
proc frozen_wiring {net} {
    global eco_metal_frozen
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in $eco_metal_frozen} {
                return 1
            }
        }
    }
    return 0
}

# Half-perimeter of a net's pins in um
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

# ------------------------------------------------------------------------------
# Apply
# ------------------------------------------------------------------------------

read_physical_libraries
read_libraries {slow fast}
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_modes
read_parasitics $base_dir/final/$design.spef
set before [timing_summary]
write_list $work_dir/timing_before.txt [list $before]
write_list $work_dir/hold_before.txt [list [hold_below $eco_hold_margin]]
puts "eco_metal: base timing $before"

set block [ord::get_db_block]
set origin [dict create]
set base_net [dict create]
set state [instance_state]

set patches [list $::env(PATCH)]
if {[info exists ::env(HOLD_PATCH)] && $::env(HOLD_PATCH) ne ""} {
    lappend patches $::env(HOLD_PATCH)
}
set touched {}
set lost [dict create]
set created {}
set spares {}
foreach patch $patches {
    lassign [apply_patch [read_patch $patch]] nets gone made used
    set touched [lsort -unique [concat $touched $nets]]
    dict for {name pins} $gone {
        dict lappend lost $name {*}$pins
    }
    set created [concat $created $made]
    set spares  [lsort -unique [concat $spares $used]]
}

# Every instance keeps its master, place, orientation and status.
set renamed [dict create]
dict for {name first} $origin {
    dict set renamed $first $name
}
set after [instance_state]
if {[dict size $after] != [dict size $state]} {
    refuse "[dict size $state] instances before the patch and [dict size $after] after"
}
dict for {name value} $state {
    set now [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
    if {![dict exists $after $now]} {
        refuse "instance $name is gone"
    }
    if {[dict get $after $now] ne $value} {
        refuse "instance $name changed from {$value} to {[dict get $after $now]}"
    }
}

# Each touched net with loads has one driver.
foreach name $touched {
    set net [$block findNet $name]
    set drivers [net_driver_count $net]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$drivers > 1} {
        refuse "net $name has $drivers drivers"
    }
    if {$drivers == 0 && $pins > 0} {
        refuse "net $name has loads and no driver"
    }
}

# Limits
set span 0.0
set table {}
foreach name $touched {
    set net [$block findNet $name]
    set length [pin_span $net]
    set span [expr {$span + $length}]
    lappend table [list $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $length]
}
if {[llength $spares] > $eco_metal_gate_limit} {
    refuse "[llength $spares] spares used exceed the gate limit of $eco_metal_gate_limit"
}
if {$span > $eco_metal_wire_limit} {
    refuse [format "%.1f um of touched nets exceed the wire limit of %d um" $span $eco_metal_wire_limit]
}

# Nets keep their wiring. The branches to the pins that left them are
# taken off after this session, and the router adds branches to the new
# pins. Nets with wiring on the frozen layers are completed in a pass of
# their own, whose detailed router must reach those layers.
set first_pass {}
set second_pass {}
set leaving {}
foreach name $touched {
    set net [$block findNet $name]
    if {[lsearch -exact $created $name] < 0 && [frozen_wiring $net]} {
        lappend second_pass $name
    } else {
        lappend first_pass $name
    }
    if {[dict exists $lost $name]} {
        foreach pin [lsort -unique [dict get $lost $name]] {
            lassign $pin inst mterm
            set iterm [[$block findInst $inst] findITerm $mterm]
            if {[dict get $base_net $pin] eq $name && [$iterm getNet] ne $net} {
                lappend leaving [list $name $inst $mterm]
            }
        }
    }
}

# The DEF carries no dont_touch, so the closing session sets it again.
set untouched {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend untouched [list instance [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend untouched [list net [$net getName]]
    }
}
write_list $work_dir/dont_touch.txt $untouched

write_def $work_dir/patched.def
write_list $work_dir/first_pass.txt $first_pass
write_list $work_dir/second_pass.txt $second_pass
set channel [open $work_dir/lost_pins.txt w]
foreach pin $leaving {
    puts $channel [join $pin " "]
}
close $channel

set report [open $report_dir/eco_metal_patch.txt w]
puts $report "patch            [join $patches {, }]"
puts $report "spares used      [llength $spares] (limit $eco_metal_gate_limit)"
puts $report [format "touched nets     %d, %.1f um of pin span (limit %d um)" \
    [llength $touched] $span $eco_metal_wire_limit]
puts $report "pins left        [llength $leaving]"
puts $report "second pass      [llength $second_pass] nets with wiring on the frozen layers"
puts $report ""
puts $report [format "%-40s %5s %9s  %s" net pins span_um pass]
foreach row [lsort -real -decreasing -index 2 $table] {
    lassign $row name pins length
    set pass [expr {[lsearch -exact $second_pass $name] >= 0 ? "second" : "first"}]
    if {[lsearch -exact $created $name] >= 0} {
        append pass ", new"
    }
    puts $report [format "%-40s %5d %9.1f  %s" $name $pins $length $pass]
}
puts $report ""
puts $report "spares: [join $spares { }]"
close $report
puts "eco_metal: [llength $spares] spares, [llength $touched] nets touched\
    ([llength $second_pass] with frozen wiring), [llength $leaving] pins left, [format %.1f $span] um of pin span"
