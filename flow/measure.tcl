# ==============================================================================
# measure.tcl : clock latency, port registers and area at one corner
# ==============================================================================

source flow/common.tcl
source flow/spare_rule.tcl

set measure_dir $::env(MEASURE_DIR)
set corner      $::env(CORNER)
set spef        $build_dir/final/$design.spef
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
}
if {![file exists $spef]} {
    error "no parasitics in $spef"
}

read_physical_libraries
read_libraries [list $corner]
read_db $build_dir/6_final.odb
read_spef $spef
set ::clock_tree_built 1
read_constraints

# Latency is measured without the on-chip variation derates.
unset_timing_derate

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "[get_name $clock] is not a propagated clock"
    }
}

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# Each register and SRAM clock pin gets the early and late arrival of the
# rising clock edge. A pin without one, or on a falling edge, is written as
# none, which fails the measure. Free spare flops are written as spares,
# without a clock.
set block [ord::get_db_block]
set rising {}
foreach pin [all_registers -rise_clock [all_clocks] -clock_pins] {
    dict set rising [get_full_name $pin] 1
}

set register_pins {}
set spare_pins {}
foreach pin [all_registers -clock_pins] {
    set inst_name [get_full_name [$pin instance]]
    if {[string match "${spare_prefix}*" $inst_name] && [free_spare_flop [$block findInst $inst_name]]} {
        lappend spare_pins $pin
    } else {
        lappend register_pins $pin
    }
}

set csv [open $measure_dir/${corner}_pins.csv w]
puts $csv "clock,kind,pin,early,late"
foreach pin $spare_pins {
    puts $csv "none,spare,\"[get_full_name $pin]\",none,none"
}
foreach pin $register_pins {
    set name  [get_full_name $pin]
    set kind  [expr {[get_property [$pin instance] is_memory] ? "sram" : "register"}]
    set clock none
    set early none
    set late  none
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
        set clock [get_name $clocks]
    }
    if {$clock ne "none" && [dict exists $rising $name]} {
        with_output_to_variable text { report_arrival -digits 3 $pin }
        regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
    }
    puts $csv "$clock,$kind,\"$name\",$early,$late"
}
close $csv

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The first register behind each input port and the last before each output
# port, found through the arcs that the functional mode times. The test pins
# are held by case analysis there and must reach no register. A port in no
# group, or one that reaches no register, is written as such and fails the
# measure.
set port_groups {
    soft_input     {llr_*}
    decoded_output {dec_*}
    register_port  {cfg_*}
    resets         {rst_*}
    scan_chains    {scan_in* scan_out*}
    held           {scan_en scan_mode}
}

set clock_pins {}
foreach pin $register_pins {
    dict lappend clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set csv [open $measure_dir/${corner}_ports.csv w]
puts $csv "group,direction,port,register"
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }

    set group none
    dict for {candidate patterns} $port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group $candidate
            }
        }
    }

    set direction [get_property $port direction]
    set registers {}
    if {$direction eq "input"} {
        foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
            set cell_name [get_full_name $cell]
            if {[dict exists $clock_pins $cell_name]} {
                lappend registers {*}[dict get $clock_pins $cell_name]
            }
        }
    } else {
        foreach pin [get_fanin -to $port -startpoints_only] {
            set cell_name [get_full_name [$pin instance]]
            if {[dict exists $clock_pins $cell_name]} {
                lappend registers [get_full_name $pin]
            }
        }
    }

    if {![llength $registers]} {
        set registers none
    }
    foreach register [lsort -unique $registers] {
        puts $csv "$group,$direction,\"$name\",\"$register\""
    }
}
close $csv

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set area  [dict create core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] \
    macros 0.0 cells 0.0 fill 0.0]
set count [dict create macros 0 cells 0 fill 0]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set group macros
    } elseif {[$master getName] in $fill_cells} {
        set group fill
    } else {
        set group cells
    }
    dict set area $group [expr {[dict get $area $group] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $group
}

set csv [open $measure_dir/${corner}_area.csv w]
puts $csv "item,instances,area"
puts $csv [format "core,,%.3f" [dict get $area core]]
foreach group {macros cells fill} {
    puts $csv [format "%s,%d,%.3f" $group [dict get $count $group] [dict get $area $group]]
}
close $csv
