# ==============================================================================
# eco_metal.tcl : metal-only ECO timed, mended and written
# ==============================================================================

source flow/common.tcl
source flow/eco_procs.tcl

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

# Free delay spares: spares whose master is a hold cell, with the input on
# a tie net and the output open, as {instance x y}
proc free_delay_spares {} {
    global spare_prefix hold_cells
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "${spare_prefix}*" [$inst getName]]
                || [lsearch -exact $hold_cells [[$inst getMaster] getName]] < 0} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [[$inst findITerm Y] getNet] ne "NULL"} continue
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend free [list $inst {*}[$inst getLocation]]
                break
            }
        }
    }
    return $free
}

# Each failing endpoint gets the nearest free delay spare ahead of it, on a
# net of its own. The statements go into a patch file of their own, which
# the next round applies after the patch.
proc write_hold_patch {failing file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set free [free_delay_spares]
    set nets {}
    set cells {}
    set index 0
    foreach {name slack} [lsort -stride 2 -index 1 -real $failing] {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {$iterm eq "NULL" || $iterm eq ""} {
            refuse "hold misses at $name, which is no cell pin"
        }
        set load [$iterm getInst]
        lassign [$load getLocation] x y
        set best -1
        set distance 0
        for {set at 0} {$at < [llength $free]} {incr at} {
            lassign [lindex $free $at] spare sx sy
            set d [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best < 0 || $d < $distance} {
                set best $at
                set distance $d
            }
        }
        if {$best < 0} {
            refuse "no free delay spare is left for $name"
        }
        set spare [lindex $free $best 0]
        set free [lreplace $free $best $best]
        while {[$block findNet eco_hold_$index] ne "NULL"} {
            incr index
        }
        set net eco_hold_$index
        incr index
        lappend nets "net    $net"
        lappend cells "cell   [$spare getName] [[$spare getMaster] getName] A=[[$iterm getNet] getName] Y=$net"
        lappend cells "cell   [$load getName] [[$load getMaster] getName] [[$iterm getMTerm] getName]=$net"
        puts [format "eco_metal: hold %.2f ps at %s, %s %.1f um away" $slack $name [$spare getName] \
            [expr {$distance / double($dbu)}]]
    }
    write_list $file [concat [list "# Hold cells of the metal-only ECO, written by flow/eco_metal.tcl"] \
        $nets $cells]
}

# ------------------------------------------------------------------------------
# Patched layout
# ------------------------------------------------------------------------------

read_physical_libraries
read_libraries {slow fast}
read_def $work_dir/spliced.def
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]

set channel [open $work_dir/dont_touch.txt]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line kind name
    if {$kind eq "instance"} {
        [$block findInst $name] setDoNotTouch 1
    } elseif {$kind eq "net"} {
        [$block findNet $name] setDoNotTouch 1
    }
}
close $channel

# Router rules on the whole layout
set drc_report $report_dir/eco_metal_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set text [read $channel]
close $channel
if {[string trim $text] ne ""} {
    set violations [regexp -all -line {^\s*violation type} $text]
    refuse "the rule check finds [expr {max($violations, 1)}] violations ($drc_report)"
}

# The database and DEF are written before extraction, which drops the
# router's patches. They stay in the work folder until timing passes.
write_db  $work_dir/7_eco_metal.odb
write_def $work_dir/$design.def
write_verilog $work_dir/$design.v

# The extraction stops on an open or a short.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    refuse "the extraction finds faults of the layout: $message"
}
write_spef $work_dir/$design.spef
read_parasitics $work_dir/$design.spef

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set after [timing_summary]
set channel [open $work_dir/timing_before.txt]
set before [string trim [read $channel]]
close $channel
puts "eco_metal: timing of the base $before, of the patched layout $after"

foreach mode {func shift} {
    set slack [dict get $after $mode setup]
    if {$slack < 0} {
        refuse "setup at SS misses by [expr {-$slack}] ps in mode $mode"
    }
}

# Endpoints below the flow's hold margin at FF, in either mode. One that
# was below it in the base already is left as the base has it, unless it
# misses or lost more than the tolerance, which allows for the coupling of
# rerouted neighbours (0.01 ps on the drill's base).
set hold_tolerance 0.5
set channel [open $work_dir/hold_before.txt]
set base_below [string trim [read $channel]]
close $channel
set failing [dict create]
set as_base 0
dict for {name slack} [hold_below $eco_hold_margin] {
    if {$slack >= 0 && [dict exists $base_below $name]
            && $slack >= [dict get $base_below $name] - $hold_tolerance} {
        incr as_base
        continue
    }
    dict set failing $name $slack
}
if {$as_base} {
    puts "eco_metal: $as_base endpoints below the hold margin as in the base, left as they were"
}

# Hold is mended in one round, after which a miss is refused.
if {[dict size $failing] && !$::env(ECO_MEND)} {
    set worst [tcl::mathfunc::min {*}[dict values $failing]]
    refuse [format "%d endpoints below the hold margin of %s ps after mending, worst %.2f ps" \
        [dict size $failing] $eco_hold_margin $worst]
}

if {[dict size $failing]} {
    write_hold_patch $failing $work_dir/hold.patch
    write_list $work_dir/mend [list [dict size $failing]]
    puts "eco_metal: [dict size $failing] endpoints below the hold margin; delay spares in $work_dir/hold.patch"
} else {

    # --------------------------------------------------------------------------
    # Results
    # --------------------------------------------------------------------------

    file mkdir $build_dir/final
    file rename -force $work_dir/7_eco_metal.odb $build_dir/7_eco_metal.odb
    foreach kind {def v spef} {
        file rename -force $work_dir/$design.$kind $build_dir/final/$design.$kind
    }
    report_stage eco_metal

    set report [open $report_dir/eco_metal_timing.txt w]
    puts $report [format "%-6s %-9s %10s %10s" mode check base_ps eco_ps]
    foreach mode {func shift} {
        foreach {check corner} {setup SS hold FF} {
            puts $report [format "%-6s %-9s %10s %10s" $mode "$check $corner" \
                [dict get $before $mode $check] [dict get $after $mode $check]]
        }
    }
    close $report
    puts "eco_metal: results in $build_dir"
}
