# ==============================================================================
# 10_swap.tcl   Threshold swap of the patch's late cells on the routed layout
# ==============================================================================
# The patch stage repairs its new logic on placement estimates, which read
# the patch's paths far better than the routed extraction does (R12: 87.2
# against 9.6 ps on the worst), and the M7 aggressor check reads them about
# 26 ps worse again. Here, on the sign-off extraction of the routed patch at
# SS, each path under the target slack that runs through cells of the patch
# has those cells moved one threshold step faster (RVT to LVT, LVT to SLVT),
# until no such path is left or no step is left. A cell's flavours share
# one layout but for the implant, so the wires stay as they are; unchanged
# cells are never swapped. The repair rounds after this stage repair hold
# at FF on the new extraction.

set stage_corners {slow}
source flow/load.tcl
set swap_from $::env(SWAP_FROM)
set swap_to   $::env(SWAP_TO)

# Target slack at SS on the flow's extraction for paths through the patch:
# the M7 aggressor check's 26 ps below the flow, and margin above it.
set swap_setup_target 50
set swap_rounds       6
set swap_steps        {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

read_db $pnr_dir/$swap_from.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
read_spef $pnr_dir/$swap_from.spef

set block [ord::get_db_block]
set patch_cells [dict create]
set listing [open $report_dir/${swap_from}_new_cells.txt]
foreach name [split [string trim [read $listing]] "\n"] { dict set patch_cells $name 1 }
close $listing
if {![dict size $patch_cells]} { error "no cells in $report_dir/${swap_from}_new_cells.txt" }

# The worst slack of the paths through the patch, and that of all paths.
proc patch_paths {limit} {
    global patch_cells
    set found {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                          -slack_max $limit] {
        set cells {}
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[dict exists $patch_cells [$inst getName]] && $inst ni $cells} { lappend cells $inst }
        }
        if {[llength $cells]} { lappend found [list [get_property $path_end slack] $cells] }
    }
    return $found
}

proc faster_master {inst} {
    global swap_steps
    set name [[$inst getMaster] getName]
    foreach {from to} $swap_steps {
        if {[string match *$from $name]} {
            set faster [string range $name 0 end-[string length $from]]$to
            set master [[ord::get_db] findMaster $faster]
            if {$master ne "NULL"} { return $master }
        }
    }
    return NULL
}

set before_worst [worst_slack -max]
set before_patch [lindex [lsort -real -index 0 [patch_paths $swap_setup_target]] 0 0]
puts [format "swap: worst slack %.1f ps, through the patch %s" $before_worst \
    [expr {$before_patch eq "" ? "over the target" : [format "%.1f ps" $before_patch]}]]

set swapped [dict create]
for {set round 1} {$round <= $swap_rounds} {incr round} {
    set changed 0
    set stepped {}
    foreach entry [patch_paths $swap_setup_target] {
        foreach inst [lindex $entry 1] {
            if {$inst in $stepped} continue
            set master [faster_master $inst]
            if {$master eq "NULL"} continue
            set from [[$inst getMaster] getName]
            replace_cell [$inst getName] [$master getName]
            lappend stepped $inst
            dict set swapped [$inst getName] [list [expr {[dict exists $swapped [$inst getName]] ? \
                [lindex [dict get $swapped [$inst getName]] 0] : $from}] [$master getName]]
            incr changed
        }
    }
    set worst [lindex [lsort -real -index 0 [patch_paths $swap_setup_target]] 0 0]
    puts [format "swap: round %d swapped %d cells, worst path through the patch %s" $round $changed \
        [expr {$worst eq "" ? "over the target" : [format "%.1f ps" $worst]}]]
    if {!$changed} break
}

set after_worst [worst_slack -max]
set after_patch [lindex [lsort -real -index 0 [patch_paths $swap_setup_target]] 0 0]

write_db      $pnr_dir/$swap_to.odb
write_def     $pnr_dir/$swap_to.def
write_verilog $pnr_dir/$swap_to.v

set summary [open $report_dir/${swap_to}_changes.txt w]
puts $summary [format "%-40s %10.1f ps" "target through the patch" $swap_setup_target]
puts $summary [format "%-40s %10.1f ps" "worst slack before" $before_worst]
puts $summary [format "%-40s %10.1f ps" "worst slack after" $after_worst]
puts $summary [format "%-40s %10s" "worst through the patch before" \
    [expr {$before_patch eq "" ? "over" : [format "%.1f ps" $before_patch]}]]
puts $summary [format "%-40s %10s" "worst through the patch after" \
    [expr {$after_patch eq "" ? "over" : [format "%.1f ps" $after_patch]}]]
puts $summary [format "%-40s %10d" "cells swapped" [dict size $swapped]]
dict for {name change} $swapped {
    puts $summary [format "  %-50s %s -> %s" $name {*}$change]
}
close $summary
puts [read [open $report_dir/${swap_to}_changes.txt]]
