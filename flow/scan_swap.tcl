# ==============================================================================
# scan_swap.tcl   Replace every flip-flop by its scan twin
# ==============================================================================
# DFFHQNxN becomes SDFHxN (DFFLQNxN SDFLxN) of the same threshold flavour. The
# scan flop also has QN only, so D, CLK and QN keep their nets; SE joins
# scan_en now, and SI is stitched by location after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_.*)$} $master_name -> edge strength suffix]} continue
    set scan_master [$db findMaster "SDF${edge}x${strength}_$suffix"]
    if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
}
puts "scan swap: $swapped flip-flops replaced by scan flip-flops"

set plain [lmap inst [$block getInsts] {
    if {![string match {DFF*} [[$inst getMaster] getName]]} continue
    $inst getName
}]
if {[llength $plain]} { error "flip-flops without a scan twin: [lrange $plain 0 9]" }
