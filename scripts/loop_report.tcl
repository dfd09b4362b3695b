# ==============================================================================
# loop_report.tcl : worst loop and clock-gate enable paths at SS
# ==============================================================================
#
# openroad -exit scripts/loop_report.tcl > REPORT, with DEF and SPEF set

source flow/settings.tcl
source flow/spare_rule.tcl

foreach file [concat [layout_libraries slow] $macro_libraries] {
    read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ------------------------------------------------------------------------------
# Loop registers
# ------------------------------------------------------------------------------

# ECN loop: in one cycle the compare picks the least bubble, and the
# successor, formed through the column select and the saturating adder,
# replaces it. Its registers are every register that this cycle writes in
# each ECN: the bubble sums, the output entry, the column pointers and the
# active flag that the pointers end. Insertion loop: the sorted list of
# every posterior lane and its valid bits.
set loops {
    ecn_bubble       {{u_ecn\.(candidate[01]|c_entry|column[01]|active)}}
    post_insertion   {{u_post_lane\.list(_valid)?\\?\[}}
}

set block [ord::get_db_block]
set failed 0

foreach {loop patterns} $loops {
    set pins {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[regexp $pattern $name] && [$inst findITerm D] ne "NULL"} {
                lappend pins [get_pins "$name/D"]
                break
            }
        }
    }
    if {![llength $pins]} {
        puts "$loop: no loop register found"
        set failed 1
        continue
    }

    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "$loop: no timed path"
        set failed 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "%-16s registers %5d  worst setup slack %8.1f ps" $loop [llength $pins] $slack]
    report_checks -to $pins -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
    if {$slack < 0} {
        set failed 1
    }
}
# ------------------------------------------------------------------------------
# Clock-gate enables
# ------------------------------------------------------------------------------

# Each enable is timed against its own gate's clock arrival, with no
# exception. Free spare gates, with their clock tied, are left out.
set enables {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![free_spare_flop $inst]} {
        lappend enables [get_pins "[$inst getName]/ENA"]
    }
}
if {![llength $enables]} {
    puts "gate_enable: no clock gate found"
    set failed 1
} else {
    set paths [find_timing_paths -to $enables -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "gate_enable: no timed path"
        set failed 1
    } else {
        set slack [get_property [lindex $paths 0] slack]
        puts [format "%-16s gates     %5d  worst setup slack %8.1f ps" gate_enable [llength $enables] $slack]
        report_checks -to $enables -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
        if {$slack < 0} {
            set failed 1
        }
    }
}

exit $failed
