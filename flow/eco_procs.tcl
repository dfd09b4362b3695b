# ==============================================================================
# eco_procs.tcl : modes, timing and refusals of the metal-only ECO
# ==============================================================================

set base_dir $::env(BASE_DIR)
set work_dir $build_dir/work
file mkdir $work_dir

# A refusal stops the session with one line, kept in the report folder too.
proc refuse {message} {
    global report_dir
    set file [open $report_dir/eco_metal_refused.txt w]
    puts $file $message
    close $file
    error "eco_metal refused: $message"
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Both modes are timed as sign-off times them, from their own SDC. The
# functional mode takes the flow's two corners, and the shift mode gets two
# scenes on the same libraries.
set setup_scenes {func slow shift shift_slow}
set hold_scenes  {func fast shift shift_fast}

proc read_modes {} {
    global platform_dir top_layer_rc macro_libraries
    read_sdc -mode func constraints/func.sdc
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $top_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
    read_sdc -mode shift constraints/shift.sdc
    define_scene shift_slow -mode shift -liberty [concat [layout_libraries slow] $macro_libraries]
    define_scene shift_fast -mode shift -liberty [concat [layout_libraries fast] $macro_libraries]
}

proc read_parasitics {spef} {
    foreach scene {slow fast shift_slow shift_fast} {
        read_spef -corner $scene $spef
    }
}

proc worst_slack {path_delay scene} {
    set worst {}
    foreach end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $path_delay paths in scene $scene"
    }
    return $worst
}

# Worst setup at SS and hold at FF of each mode, in ps
proc timing_summary {} {
    global setup_scenes hold_scenes
    if {[sta::unit_scale time] != 1e-12} {
        error "time unit is [sta::unit_scale time] s, not 1 ps"
    }
    set summary [dict create]
    foreach {mode scene} $setup_scenes {
        dict set summary $mode setup [format %.2f [worst_slack max $scene]]
    }
    foreach {mode scene} $hold_scenes {
        dict set summary $mode hold [format %.2f [worst_slack min $scene]]
    }
    return $summary
}

# Endpoints below a hold slack at FF in either mode, with their worst slack
proc hold_below {limit} {
    global hold_scenes
    set below [dict create]
    foreach {mode scene} $hold_scenes {
        foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $limit \
                         -group_path_count 100000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $below $name] || $slack < [dict get $below $name]} {
                dict set below $name $slack
            }
        }
    }
    return $below
}

proc write_list {file items} {
    set channel [open $file w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

