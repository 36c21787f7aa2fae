# ==============================================================================
# scan_by_leaf.tcl   Scan chains strung again in clock tree order
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} { string match {SDF*} [[$inst getMaster] getName] }

# ------------------------------------------------------------------------------
# Old chains
# ------------------------------------------------------------------------------
# Every SI pin leaves its net. Buffers and inverters that then drive nothing
# (those that placement's repair put on the old links) go, but the input
# buffers of the scan_in ports stay at the heads of the new chains, so the
# ports keep the load that the timing models give them.
set scan_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lappend scan_flops $inst
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
}
set out_buffers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} { error "no scan_out_buffer_$chain from placement" }
    [$buffer findITerm A] disconnect
    lappend out_buffers $buffer
}

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return 0 }
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return 1
}

set removed_cells 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match {BUF*} $master] && ![string match {INV*} $master] && ![string match {HB*} $master]} continue
        if {[string match {scan_out_buffer_*} [$inst getName]]} continue
        if {![drives_nothing $inst]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
        incr removed_cells
        set again 1
    }
}
set removed_nets 0
foreach net [$block getNets] {
    if {[string match {scan_link_*} [$net getName]] && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
        incr removed_nets
    }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree is walked from the clk port through buffers, inverters and clock
# gates (their CLK input); the scan flops on each net are that node's leaf
# flops. A node's children are the tree cells that its net drives.
proc clock_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} { error "no clk port" }
set root_net [$clock_port getNet]

# Child nets, leaf flops and depth of every tree net
array set children {}
array set leaf_flops {}
array set depth_of {}
set pending [list $root_net 0]
set tree_nets 0
while {[llength $pending]} {
    set pending [lassign $pending net depth]
    set depth_of([$net getName]) $depth
    incr tree_nets
    set children([$net getName]) {}
    set leaf_flops([$net getName]) {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst]} {
            if {$pin eq "CLK"} { lappend leaf_flops([$net getName]) $inst }
            continue
        }
        if {[[$inst getMaster] isBlock]} continue
        set passes [expr {[string match {BUF*} $master] || [string match {INV*} $master] || \
                          ([string match {ICG*} $master] && $pin eq "CLK")}]
        if {!$passes} continue
        set below [clock_output_net $inst]
        if {$below eq "NULL"} continue
        lappend children([$net getName]) $below
        lappend pending $below [expr {$depth + 1}]
    }
}

set reached 0
foreach name [array names leaf_flops] { incr reached [llength $leaf_flops($name)] }
if {$reached != [llength $scan_flops]} {
    error "the clock tree reaches $reached of [llength $scan_flops] scan flops"
}

# Flop count and coordinate sums of each subtree, for its centroid
proc subtree_sums {name} {
    global children leaf_flops sums
    if {[info exists sums($name)]} { return $sums($name) }
    set count 0; set sx 0.0; set sy 0.0
    foreach inst $leaf_flops($name) {
        lassign [$inst getLocation] x y
        incr count; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    foreach child $children($name) {
        lassign [subtree_sums [$child getName]] c x y
        incr count $c; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    set sums($name) [list $count $sx $sy]
    return $sums($name)
}

# ------------------------------------------------------------------------------
# Walk
# ------------------------------------------------------------------------------
# The walk starts at the south-west corner, where the scan ports lie. At each
# node it takes the node's own flops nearest first, then the nearest child
# subtree, until none is left.
set order {}
set leaf_of [dict create]
set here [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]]

proc walk {name} {
    global children leaf_flops order leaf_of here
    set flops $leaf_flops($name)
    while {[llength $flops]} {
        lassign $here hx hy
        set best 0; set best_gap 1e30; set index 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set gap [expr {abs($x - $hx) + abs($y - $hy)}]
            if {$gap < $best_gap} { set best_gap $gap; set best $index }
            incr index
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $inst
        dict set leaf_of [$inst getName] $name
        set here [$inst getLocation]
    }
    set left {}
    foreach child $children($name) {
        lassign [subtree_sums [$child getName]] count sx sy
        if {$count} { lappend left [list [$child getName] [expr {$sx / $count}] [expr {$sy / $count}]] }
    }
    while {[llength $left]} {
        lassign $here hx hy
        set best 0; set best_gap 1e30; set index 0
        foreach entry $left {
            lassign $entry child cx cy
            set gap [expr {abs($cx - $hx) + abs($cy - $hy)}]
            if {$gap < $best_gap} { set best_gap $gap; set best $index }
            incr index
        }
        set child [lindex $left $best 0]
        set left [lreplace $left $best $best]
        walk $child
    }
}
walk [$root_net getName]
if {[llength $order] != [llength $scan_flops]} { error "the walk ordered [llength $order] of [llength $scan_flops] scan flops" }

# Parent net of each tree net, for the depth at which two leaves part
array set parent_of {}
foreach name [array names children] {
    foreach child $children($name) { set parent_of([$child getName]) $name }
}
proc parting_depth {a b} {
    global parent_of depth_of
    while {$depth_of($a) > $depth_of($b)} { set a $parent_of($a) }
    while {$depth_of($b) > $depth_of($a)} { set b $parent_of($b) }
    while {$a ne $b} { set a $parent_of($a); set b $parent_of($b) }
    return $depth_of($a)
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
set flop_count [llength $order]
set report [open $report_dir/5_cts_scan_chains.txt w]
puts $report "Scan chains stitched in the order of the clock tree (flow/area/scan_by_leaf.tcl)"
puts $report "[llength $scan_flops] scan flops, $tree_nets clock tree nets; $removed_cells cells and $removed_nets nets of the placed chains removed"
puts $report ""
puts $report [format "%-6s %7s %7s %12s %14s %12s %12s" chain flops leaves "cross links" "link wire um" "scan_in um" "scan_out um"]
set all_cross 0
set all_wire 0.0
array set parted {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set members [lrange $order $first $last]

    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$in_net getITerms] {
        set head [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match {BUF*} [[$head getMaster] getName]]} continue
        foreach output [$head getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set in_net [$output getNet] }
        }
    }
    set previous ""
    set leaves [dict create]
    set cross 0
    set wire 0.0
    foreach inst $members {
        set leaf [dict get $leaf_of [$inst getName]]
        dict set leaves $leaf 1
        if {$previous ne ""} {
            set previous_leaf [dict get $leaf_of [$previous getName]]
            if {$previous_leaf ne $leaf} {
                incr cross
                set depth [parting_depth $previous_leaf $leaf]
                if {![info exists parted($depth)]} { set parted($depth) 0 }
                incr parted($depth)
            }
            lassign [$previous getLocation] px py
            lassign [$inst getLocation] x y
            set wire [expr {$wire + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
        }
        [$inst findITerm SI] connect $in_net
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "scan_link_[$inst getName]"] }
        set in_net [$qn getNet]
        set previous $inst
    }
    set buffer [lindex $out_buffers $chain]
    [$buffer findITerm A] connect $in_net
    lassign [$previous getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_gaps {}
    foreach {port inst} [list "scan_in\[$chain\]" [lindex $members 0] "scan_out\[$chain\]" $previous] {
        set box [[$block findBTerm $port] getBBox]
        lassign [$inst getLocation] x y
        lappend port_gaps [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
    }
    puts $report [format "%-6d %7d %7d %12d %14.1f %12.1f %12.1f" $chain [llength $members] [dict size $leaves] $cross $wire {*}$port_gaps]
    incr all_cross $cross
    set all_wire [expr {$all_wire + $wire}]
}
puts $report [format "%-6s %7d %7s %12d %14.1f" all $flop_count "" $all_cross $all_wire]
puts $report "(link wire and the port columns are Manhattan distances between cell origins and pin centres)"
puts $report ""
puts $report "Links between leaves by the depth of the tree node where the two leaves part"
puts $report "(the root's net is depth 0; the deeper, the more clock path the two share)"
foreach depth [lsort -integer [array names parted]] {
    puts $report [format "  depth %2d  %6d links" $depth $parted($depth)]
}
close $report
puts [read [open $report_dir/5_cts_scan_chains.txt]]
