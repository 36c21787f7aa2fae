# ==============================================================================
# rebalance_chains.tcl   Chains cut again to equal lengths after the patch
# ==============================================================================
# The new registers join the chain of the flop they are scanned ahead of,
# and a group of up to 16 on one leaf lengthens one chain: in R26 the chains
# ran from 734 to 768 flops, against the floorplan check's 7. The 16 chains
# of 1.2 are one walk of the clock tree cut into pieces, so the walk with
# the new registers is cut again into pieces whose lengths differ by 7 at
# most, each cut as near its old place as that allows. Only the links
# at the old and new cuts change: a new first flop takes its chain's scan_in
# net, a new last flop drives its chain's tail to scan_out, and the flops on
# either side of an old cut are linked directly.

proc chain_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {SDF*} $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst] }
            } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return $found
}

# The cells from a flop's output net to its chain's scan_out port, as
# pairs of a cell and its input pin
proc chain_tail_path {net {depth 0}} {
    if {[llength [$net getBTerms]]} { return [list {}] }
    if {$depth > 16} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set found [chain_tail_path $output [expr {$depth + 1}]]
        if {[llength $found]} { return [list [concat [list [list $inst $iterm]] [lindex $found 0]]] }
    }
    return {}
}

# The input pin from which the way to scan_out carries nothing else. The
# setup repair shares buffers between a chain's tail and the last flop's
# functional loads, and those must stay with that flop.
proc chain_tail_pin {net} {
    set found [chain_tail_path $net]
    if {![llength $found]} { error "no way from [$net getName] to a scan_out port" }
    set path [lindex $found 0]
    set pin ""
    for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $path $index] inst iterm
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] != ($index == [llength $path] - 1 ? 1 : 2)} break
        if {$index < [llength $path] - 1 && [llength [$output getBTerms]]} break
        set pin $iterm
    }
    if {$pin eq ""} { error "the way from [$net getName] to scan_out is shared up to the port" }
    return $pin
}

# The floorplan check allows chains to differ by 1% of the longest.
set chain_spread 7

proc after_scan_insertion {} {
    global scan_chains rewired_nets chain_spread
    set block [ord::get_db_block]

    # The walk, chain by chain
    set walk {}
    set firsts {}
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        while {1} {
            set links [chain_next $net]
            if {[llength $links] != 1} { error "chain $chain: [llength $links] scan loads after [llength $members] flops" }
            lassign [lindex $links 0] kind target
            if {$kind eq "port"} break
            if {![llength $members]} { lappend heads [[$target findITerm SI] getNet] }
            lappend members $target
            set net [[$target findITerm QN] getNet]
        }
        if {$target ne "scan_out\[$chain\]"} { error "chain $chain ends at $target" }
        lappend firsts [lindex $members 0]
        lappend tails [chain_tail_pin [[[lindex $members end] findITerm QN] getNet]]
        lappend walk {*}$members
    }

    # New cuts, each as near its old place as the lengths allow, since a
    # cut that moves far leaves a new last flop far from its chain's tail:
    # cut into equal lengths, chain 6's new last flop missed its scan_out
    # budget by 65.2 ps (R28).
    set total [llength $walk]
    set shortest [expr {$total / $scan_chains - 3}]
    set longest  [expr {$shortest + $chain_spread}]
    set old_starts {}
    foreach first $firsts {
        lappend old_starts [lsearch -exact $walk $first]
    }
    set starts {0}
    set previous 0
    for {set chain 1} {$chain < $scan_chains} {incr chain} {
        set left [expr {$scan_chains - $chain}]
        set low  [expr {max($previous + $shortest, $total - $left * $longest)}]
        set high [expr {min($previous + $longest, $total - $left * $shortest)}]
        set start [expr {min(max([lindex $old_starts $chain], $low), $high)}]
        lappend starts $start
        set previous $start
    }
    set new_firsts [lmap start $starts { lindex $walk $start }]

    # Links at the old and new cuts
    set touched {}
    foreach flop [lsort -unique [concat $firsts $new_firsts]] {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { lappend touched [$si getNet] }
        $si disconnect
    }
    foreach pin $tails {
        lappend touched [$pin getNet]
        $pin disconnect
    }
    for {set index 1} {$index < $total} {incr index} {
        set flop [lindex $walk $index]
        if {$flop in $firsts && $flop ni $new_firsts} {
            set net [[[lindex $walk [expr {$index - 1}]] findITerm QN] getNet]
            [$flop findITerm SI] connect $net
            lappend touched $net
        }
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        [[lindex $new_firsts $chain] findITerm SI] connect [lindex $heads $chain]
        set end [expr {($chain + 1 < $scan_chains ? [lindex $starts [expr {$chain + 1}]] : $total) - 1}]
        set last_net [[[lindex $walk $end] findITerm QN] getNet]
        [lindex $tails $chain] connect $last_net
        lappend touched [lindex $heads $chain] $last_net
    }
    # A hold buffer of a link that a cut now parts drives nothing, and goes.
    # Nets are looked up by name, since a removal destroys one.
    set touched_names [lsort -unique [lmap net $touched { $net getName }]]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name $touched_names {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
                if {$output ne "NULL"} { odb::dbNet_destroy $output }
                odb::dbInst_destroy $inst
                incr removed
                set again 1
                break
            }
        }
    }
    foreach name $touched_names {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set rewired_nets $name $net }
    }
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set end [expr {$chain + 1 < $scan_chains ? [lindex $starts [expr {$chain + 1}]] : $total}]
        lappend lengths [expr {$end - [lindex $starts $chain]}]
    }
    set moved [llength [lmap old $old_starts new $starts { if {$old == $new} continue; set old }]]
    puts "rebalance: $total scan flops in chains of [join $lengths { }], $moved cuts moved, $removed link buffers left without loads removed"
}
