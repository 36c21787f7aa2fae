# ==============================================================================
# 10_port_swap.tcl   Threshold swap on paths from the input ports
# ==============================================================================
# The second repair round times with the flow's constraints, where scan_en
# is free and the input budgets count from a register clocked 6.6 ps
# earlier than the one that the functional mode picks (R41: evt_ready to the
# event FIFO, 320.2 against 326.8 ps), so it leaves those paths short, and
# their cells are already at their largest SLVT sizes. Here, in the
# functional mode, each cell on a path from an input port under the target
# slack at SS moves one threshold step faster (RVT to LVT, LVT to SLVT),
# which leaves only the capture registers to change. A cell's flavours share
# one layout but for the implant, so the wires stay as they are. A swapped
# cell whose hold slack at FF falls under the hold floor goes back.

set stage_corners {slow fast}
source flow/load.tcl
set swap_from $::env(SWAP_FROM)
set swap_to   $::env(SWAP_TO)

set swap_setup_target 20
set swap_hold_floor   5
set swap_rounds       4
set swap_steps        {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

read_db $pnr_dir/$swap_from.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
foreach corner $stage_corners { read_spef -corner $corner $pnr_dir/$swap_from.spef }

# ------------------------------------------------------------------------------
# Paths from the inputs
# ------------------------------------------------------------------------------
proc input_paths {limit} {
    set found {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -from [all_inputs -no_clocks] \
                          -group_path_count 2000 -endpoint_path_count 1 -slack_max $limit] {
        set cells {}
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {$inst ni $cells} { lappend cells $inst }
        }
        lappend found [list [get_property $path_end slack] $cells]
    }
    return [lsort -real -index 0 $found]
}

proc faster_master {inst} {
    global swap_steps
    set name [[$inst getMaster] getName]
    foreach {from to} $swap_steps {
        if {[string match *$from $name]} {
            set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            if {$master ne "NULL"} { return $master }
        }
    }
    return NULL
}

proc hold_slack {inst} {
    set worst 1e9
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    foreach option {-to -through} {
        foreach path_end [find_timing_paths -path_delay min -corner fast $option $pins -group_path_count 1] {
            set slack [get_property $path_end slack]
            if {$slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set before_worst [worst_slack -max -corner slow]
set before_input [lindex [input_paths $swap_setup_target] 0 0]
set before_hold  [worst_slack -min -corner fast]

# ------------------------------------------------------------------------------
# Swap rounds
# ------------------------------------------------------------------------------
set swapped  [dict create]
set reverted [dict create]
for {set round 1} {$round <= $swap_rounds} {incr round} {
    set changed {}
    foreach entry [input_paths $swap_setup_target] {
        foreach inst [lindex $entry 1] {
            if {$inst in $changed || [dict exists $reverted [$inst getName]]} continue
            set master [faster_master $inst]
            if {$master eq "NULL"} continue
            set from [[$inst getMaster] getName]
            replace_cell [$inst getName] [$master getName]
            lappend changed $inst
            dict set swapped [$inst getName] [list [expr {[dict exists $swapped [$inst getName]] ? \
                [lindex [dict get $swapped [$inst getName]] 0] : $from}] [$master getName] $from]
        }
    }

    # Hold at FF on every swapped cell's inputs
    foreach inst $changed {
        if {[hold_slack $inst] < $swap_hold_floor} {
            set name [$inst getName]
            replace_cell $name [lindex [dict get $swapped $name] 2]
            if {[lindex [dict get $swapped $name] 0] eq [lindex [dict get $swapped $name] 2]} {
                dict unset swapped $name
            } else {
                dict set swapped $name [lreplace [dict get $swapped $name] 1 1 [lindex [dict get $swapped $name] 2]]
            }
            dict set reverted $name 1
        }
    }
    set worst [lindex [input_paths $swap_setup_target] 0 0]
    puts [format "port swap: round %d stepped %d cells, worst input path %s" $round [llength $changed] \
        [expr {$worst eq "" ? "over the target" : [format "%.1f ps" $worst]}]]
    if {![llength $changed]} break
}

set after_worst [worst_slack -max -corner slow]
set after_input [lindex [input_paths $swap_setup_target] 0 0]
set after_hold  [worst_slack -min -corner fast]

write_db      $pnr_dir/$swap_to.odb
write_def     $pnr_dir/$swap_to.def
write_verilog $pnr_dir/$swap_to.v

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
proc slack_text {value} { expr {$value eq "" ? "over" : [format "%.1f ps" $value]} }

set summary [open $report_dir/${swap_to}_changes.txt w]
puts $summary [format "%-40s %10.1f ps" "target on input paths" $swap_setup_target]
puts $summary [format "%-40s %10.1f ps" "setup worst slack before" $before_worst]
puts $summary [format "%-40s %10.1f ps" "setup worst slack after" $after_worst]
puts $summary [format "%-40s %10s" "worst input path before" [slack_text $before_input]]
puts $summary [format "%-40s %10s" "worst input path after" [slack_text $after_input]]
puts $summary [format "%-40s %10.1f ps" "hold worst slack before" $before_hold]
puts $summary [format "%-40s %10.1f ps" "hold worst slack after" $after_hold]
puts $summary [format "%-40s %10d" "cells swapped" [dict size $swapped]]
puts $summary [format "%-40s %10d" "swaps undone for hold" [dict size $reverted]]
dict for {name change} $swapped {
    puts $summary [format "  %-50s %s -> %s" $name [lindex $change 0] [lindex $change 1]]
}
close $summary
puts [read [open $report_dir/${swap_to}_changes.txt]]
