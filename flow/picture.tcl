# ==============================================================================
# picture.tcl : layout pictures from a stage's DEF
# ==============================================================================

source flow/settings.tcl

set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(DEF)

# Placement and macros, without the power grid. The routed picture shows
# the signal and clock wires as well, at half the resolution.
set hidden {{Nets/Power} {Nets/Ground}}
set resolution 0.3
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    set resolution 0.55
} else {
    lappend hidden {Nets/Signal} {Nets/Clock}
}
set options {}
foreach group $hidden {
    lappend options -display_option [list $group false]
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
