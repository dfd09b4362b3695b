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

# Placement and macros, without the power grid
set plain {
    {{Nets/Power} false}
    {{Nets/Ground} false}
    {{Nets/Signal} false}
    {{Nets/Clock} false}
}
set options {}
foreach option $plain {
    lappend options -display_option $option
}
save_image -resolution 0.3 {*}$options $::env(IMAGE)
