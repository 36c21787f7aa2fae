# ==============================================================================
# scan_stitch.tcl   Scan chains stitched by location
# ==============================================================================
# The scan flops are cut into scan_chains vertical strips of equal count, west
# to east. Each chain climbs the west half of its strip and comes down the east
# half, so both ends lie near the south edge and its scan ports:
#   scan_in[i] -> SI ... QN -> SI ... QN -> buffer -> scan_out[i]
# The chains invert at every SDFH, since it has QN only.

set block [ord::get_db_block]
set db    [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} { error "only $flop_count scan flops for $scan_chains chains" }

set flops [lsort -integer -index 1 $flops]
set buffer_master [$db findMaster $scan_buffer]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    # Chain input
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $in_net
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "scan_link_[$inst getName]"] }
        set in_net [$qn getNet]
    }

    # Chain output: the port's tie cell gives way to a buffer from the last QN
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match {TIE*} [[$driver getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
            }
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
puts "scan chains: $flop_count flops in $scan_chains chains"
