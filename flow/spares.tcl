# ==============================================================================
# spares.tcl : spare cell groups on a lattice over the rows
# ==============================================================================

# Sourced after global placement. Groups go on the lattice, those that fall
# on a macro move to the nearest free rows, and groups are added until every
# free site is within reach. The detailed placer legalizes them with the
# rest, and the flow then holds them FIRM.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um_to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# ------------------------------------------------------------------------------
# Free rows
# ------------------------------------------------------------------------------

set rows [dict create]
set row_orient [dict create]
set site_width 0
set row_step 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_step [[$row getSite] getHeight]
}
set row_bottom [tcl::mathfunc::min {*}[dict keys $rows]]
set row_top    [tcl::mathfunc::max {*}[dict keys $rows]]

# True when [x0, x1) lies inside one row segment at height y
proc row_free {y x0 x1} {
    global rows
    if {![dict exists $rows $y]} {
        return 0
    }
    foreach segment [dict get $rows $y] {
        lassign $segment left right
        if {$x0 >= $left && $x1 <= $right} {
            return 1
        }
    }
    return 0
}

set group_rows  3
set group_width [um_to_dbu $spare_row_width]

# The bottom-left corner of a group whose centre is near (x, y), snapped to
# sites and rows, or {} where its rows are not free
proc group_corner {x y} {
    global row_bottom row_top row_step site_width group_rows group_width
    set y0 [expr {$row_bottom + round(double($y - $row_bottom) / $row_step - 1) * $row_step}]
    set x0 [expr {round(double($x - $group_width / 2) / $site_width) * $site_width}]
    if {$y0 < $row_bottom || $y0 + ($group_rows - 1) * $row_step > $row_top} {
        return {}
    }
    for {set row 0} {$row < $group_rows} {incr row} {
        if {![row_free [expr {$y0 + $row * $row_step}] $x0 [expr {$x0 + $group_width}]]} {
            return {}
        }
    }
    return [list $x0 $y0]
}

# The free corner nearest to (x, y), searched in rings of one site and row
proc nearest_corner {x y limit} {
    global site_width row_step
    set corner [group_corner $x $y]
    if {$corner ne ""} {
        return $corner
    }
    set step [expr {2 * $row_step}]
    for {set ring $step} {$ring <= $limit} {incr ring $step} {
        set best {}
        set best_distance {}
        for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx $step} {
            set rest [expr {$ring - abs($dx)}]
            foreach dy [lsort -unique [list $rest [expr {-$rest}]]] {
                set corner [group_corner [expr {$x + $dx}] [expr {$y + $dy}]]
                if {$corner eq ""} continue
                set distance [expr {abs($dx) + abs($dy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $corner
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Lattice
# ------------------------------------------------------------------------------

# Group names count in half pitches from the core's corner, so that an
# added group between two lattice points still has a lattice name.
set core      [$block getCoreArea]
set half      [um_to_dbu [expr {$spare_pitch / 2}]]
set reach     [um_to_dbu $spare_reach]
set spread    [expr {$group_width / 2 + $group_rows * $row_step / 2}]
set columns   [expr {int(([$core xMax] - [$core xMin]) / $half) + 1}]
set lines     [expr {int(([$core yMax] - [$core yMin]) / $half) + 1}]

set groups [dict create]
proc add_group {x y} {
    global groups core half columns lines group_width group_rows row_step reach
    set corner [nearest_corner $x $y $reach]
    if {$corner eq ""} {
        return {}
    }
    lassign $corner x0 y0
    set cx [expr {$x0 + $group_width / 2}]
    set cy [expr {$y0 + $group_rows * $row_step / 2}]
    set column [expr {min($columns - 1, max(0, ($cx - [$core xMin]) / $half))}]
    set line   [expr {min($lines - 1, max(0, ($cy - [$core yMin]) / $half))}]

    # Two groups near one lattice point take neighbouring names.
    foreach {dc dl} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 -1 1 -1 -1 1} {
        set key [format "c%02d_r%02d" [expr {$column + $dc}] [expr {$line + $dl}]]
        if {$column + $dc < 0 || $line + $dl < 0 || [dict exists $groups $key]} continue
        dict set groups $key [list $x0 $y0 $cx $cy]
        return [list $cx $cy]
    }
    return {}
}

for {set line 1} {$line < $lines} {incr line 2} {
    for {set column 1} {$column < $columns} {incr column 2} {
        add_group [expr {[$core xMin] + $column * $half + $half / 2}] \
                  [expr {[$core yMin] + $line * $half + $half / 2}]
    }
}
set lattice_groups [dict size $groups]

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Free sites sampled on every fourth row and every 2.16 um. A site counts as
# covered when the group's centre lies within the reach less the group's own
# half size, which stands for its farthest member.
set sample_step [um_to_dbu 2.16]
set limit [expr {$reach - $spread - $sample_step}]
set missed {}
foreach y [lsort -integer [dict keys $rows]] {
    if {(($y - $row_bottom) / $row_step) % 4} continue
    foreach segment [dict get $rows $y] {
        lassign $segment left right
        for {set x [expr {$left + $sample_step / 2}]} {$x < $right} {incr x $sample_step} {
            set covered 0
            dict for {key group} $groups {
                lassign $group x0 y0 cx cy
                if {abs($cx - $x) + abs($cy - $y) <= $limit} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend missed [list $x $y]
            }
        }
    }
}

set added 0
while {[llength $missed]} {
    lassign [lindex $missed 0] sx sy
    set where "([expr {$sx / double($dbu)}], [expr {$sy / double($dbu)}]) um"
    set centre [add_group $sx $sy]
    if {$centre eq ""} {
        error "spares: no room for a group near $where"
    }
    incr added
    lassign $centre cx cy
    set left {}
    foreach site $missed {
        lassign $site x y
        if {abs($cx - $x) + abs($cy - $y) > $limit} {
            lappend left $site
        }
    }
    if {[llength $left] == [llength $missed]} {
        error "spares: the group added near $where reaches no missed site"
    }
    set missed $left
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Members go into the group's rows widest first, each into the first row
# with room left.
set members {}
foreach {kind master_name} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    lappend members [list $kind $master [$master getWidth]]
}
set members [lsort -integer -decreasing -index 2 $members]
set used [lrepeat $group_rows 0]
set slots {}
foreach member $members {
    lassign $member kind master width
    for {set row 0} {$row < $group_rows} {incr row} {
        if {[lindex $used $row] + $width <= $group_width} break
    }
    if {$row == $group_rows} {
        error "spares: the group does not fit $group_rows rows of $spare_row_width um"
    }
    lappend slots [list $kind $master $row [lindex $used $row]]
    lset used $row [expr {[lindex $used $row] + $width}]
}

set created 0
set spare_area 0
dict for {key group} $groups {
    lassign $group x0 y0 cx cy
    set low [odb::dbNet_create $block "${spare_prefix}${key}_low"]
    foreach slot $slots {
        lassign $slot kind master row offset
        set y [expr {$y0 + $row * $row_step}]
        set inst [odb::dbInst_create $block $master "${spare_prefix}${key}_${kind}"]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation [expr {$x0 + $offset}] $y
        $inst setPlacementStatus PLACED
        incr created
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]

        if {$kind eq "tielo"} {
            [$inst findITerm L] connect $low
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }

        # Flops and the clock gate stay free of dont_touch, which stops the
        # tree builder. Their tied clock pins keep them off the tree.
        if {![regexp {^(SDF|ICG)} [$master getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
}
global_connect
puts [format "spares: %d groups (%d on the lattice, %d added), %d cells, %.1f um2" \
    [dict size $groups] $lattice_groups $added $created [expr {$spare_area / double($dbu * $dbu)}]]
