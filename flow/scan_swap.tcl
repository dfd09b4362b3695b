# ==============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ==============================================================================

# Each flop keeps its name, its D, CLK and QN nets and its flavour. SE joins
# the scan enable port, and SI stays open until the chains are stitched.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm $scan_en_port] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[0-9])_(ASAP7_75t_.*)$} $master_name -> base suffix]} continue
    if {![dict exists $scan_flop_map $base]} {
        error "[$inst getName]: $master_name has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_flop_map $base]_$suffix]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set scan_flop [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
puts "replaced $swapped flops by scan flops"
