# ==============================================================================
# trace_scan_chains.tcl   Scan chain lengths and inversions from a database
# ==============================================================================

set chain_count 16
read_db $::env(CHAIN_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------
# From a net, follow buffers and inverters to the scan input or scan_out port
# that the chain goes to next. Functional loads and outputs of a flop are left
# behind, but a net that reaches two scan loads is an error.
proc next_link {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match {SDF*} $master]} {
                if {$pin eq "SI"} { lappend found [list flop $inst $inverted] }
            } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output $inverted }
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output [expr {!$inverted}] }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set table [open $::env(CHAIN_TABLE) w]
puts $table [format "%-6s %7s %11s" chain length inversions]

# With CHAIN_ORDER set, every scan flop is also listed in shift order.
set order NULL
if {[info exists ::env(CHAIN_ORDER)] && $::env(CHAIN_ORDER) ne ""} {
    set order [open $::env(CHAIN_ORDER) w]
    puts $order "# Scan order of [file tail $::env(CHAIN_DB)], written by scripts/trace_scan_chains.tcl"
    puts $order "# chain  position  inversions  flop"
    puts $order "# Position 0 is next to scan_in\[chain\]. Inversions counts the QN outputs and"
    puts $order "# inverters between scan_in and the flop's SI pin."
}
# With CHAIN_TAILS set, a report lists each chain's links between clock leaves
# and the cells from its last flop to its scan_out port.
set tails NULL
if {[info exists ::env(CHAIN_TAILS)] && $::env(CHAIN_TAILS) ne ""} {
    set tails [open $::env(CHAIN_TAILS) w]
    puts $tails "# Chain tails of [file tail $::env(CHAIN_DB)], written by scripts/trace_scan_chains.tcl"
    puts $tails [format "%-6s %7s %12s  %s" chain flops "leaf links" "last flop, then the cells to scan_out"]
}
proc tail_cells {net {depth 0}} {
    if {[llength [$net getBTerms]]} { return [list {}] }
    if {$depth > 16} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set found [tail_cells $output [expr {$depth + 1}]]
        if {[llength $found]} {
            return [list [concat [list "[$inst getName] ([[$inst getMaster] getName])"] [lindex $found 0]]]
        }
    }
    return {}
}

set failed 0
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "chain $chain: scan_in\[$chain\] is missing or unconnected"
        incr failed
        continue
    }
    set net        [$bterm getNet]
    set length     0
    set inversions 0
    set end        ""
    set leaf_links 0
    set last       ""
    while {$end eq ""} {
        set links [next_link $net]
        if {[llength $links] != 1} {
            set end "error: [llength $links] scan loads after $length flops on [$net getName]"
            break
        }
        lassign [lindex $links 0] kind target inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $on_chain [$target getName]]} {
            set end "error: [$target getName] is reached a second time"
            break
        }
        dict set on_chain [$target getName] $chain
        if {$last ne "" && [[$last findITerm CLK] getNet] ne [[$target findITerm CLK] getNet]} { incr leaf_links }
        set last $target
        if {$order ne "NULL"} { puts $order [format "%-6d %8d %11d  %s" $chain $length $inversions [$target getName]] }
        incr length
        # The scan flops have QN only, so every flop inverts.
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} { set end "error: [$target getName]/QN is unconnected" }
    }
    if {$end ne "scan_out\[$chain\]"} {
        puts "chain $chain: ends at $end"
        incr failed
        continue
    }
    puts $table [format "%-6d %7d %11d" $chain $length $inversions]
    if {$tails ne "NULL"} {
        set driver [expr {$last eq "" ? "none" : [$last getName]}]
        set cells [expr {$last eq "" ? {} : [lindex [tail_cells [[$last findITerm QN] getNet]] 0]}]
        puts $tails [format "%-6d %7d %12d  %s" $chain $length $leaf_links [join [concat [list $driver] $cells] " -> "]]
    }
}
close $table
if {$tails ne "NULL"} { close $tails }
if {$order ne "NULL"} { close $order }
puts [string trimright [read [open $::env(CHAIN_TABLE)]]]
if {$failed} { error "$failed of $chain_count scan chains could not be traced" }

# Every scan flop must lie on a chain.
set missing {}
set flops 0
foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} continue
    incr flops
    if {![dict exists $on_chain [$inst getName]]} { lappend missing [$inst getName] }
}
puts "scan flops on a chain: [dict size $on_chain] of $flops"
if {[llength $missing]} { error "[llength $missing] scan flops on no chain, such as [lrange $missing 0 4]" }
