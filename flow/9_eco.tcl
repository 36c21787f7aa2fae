# ==============================================================================
# 9_eco.tcl   Timing and electrical repair on the finished layout
# ==============================================================================

set stage_corners $::env(ECO_CORNERS)
source flow/load.tcl
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)

read_db $pnr_dir/$eco_from.odb

# ------------------------------------------------------------------------------
# Starting point
# ------------------------------------------------------------------------------
# The round reads the layout's parasitics from the sign-off extraction
# (flow/extract.tcl). A round may read a parasitics file of its own for a corner (ECO_SPEF_slow,
# ECO_SPEF_fast): the slow corner then sees the couplings to the top level's
# M7 wires (scripts/m7.mk), so that setup is repaired where they cost it.
set corner_spefs 0
foreach corner $stage_corners {
    if {[info exists ::env(ECO_SPEF_$corner)]} { incr corner_spefs }
}
proc read_round_parasitics {} {
    global stage_corners pnr_dir eco_from corner_spefs
    if {$corner_spefs} {
        foreach corner $stage_corners {
            set spef $pnr_dir/$eco_from.spef
            if {[info exists ::env(ECO_SPEF_$corner)]} { set spef $::env(ECO_SPEF_$corner) }
            puts "eco: $corner corner reads $spef"
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $pnr_dir/$eco_from.spef
    }
}

# With ECO_PARASITICS_FIRST, the parasitics come before the constraints, as in
# sign-off and the M7 aggressor check, so that the port budgets count from a
# register picked on the extracted clock tree. Read after them, a scan chain
# tail counted from another register, read +14.2 ps here and -1.9 ps in the
# M7 aggressor check, and was left alone (R36).
set parasitics_first [info exists ::env(ECO_PARASITICS_FIRST)]
if {$parasitics_first} {
    source $rc_script
    foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }
    read_round_parasitics
}
set ::clock_tree_built 1

# A round may time with other constraints (ECO_CONSTRAINTS), such as the
# functional mode's, whose port budgets count from the register that
# sign-off and the M7 aggressor check pick with scan_en held low.
set round_sdc $flow_sdc
if {[info exists ::env(ECO_CONSTRAINTS)]} { set round_sdc $::env(ECO_CONSTRAINTS) }
read_constraints $round_sdc
set_propagated_clock [all_clocks]
if {!$parasitics_first} {
    source $rc_script
    foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
source flow/report.tcl

set block [ord::get_db_block]

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# Setup repair on an extraction: sizing, pin swaps and buffers, and no cell
# moves, so that the cells of the earlier release stay where they stand. The
# layout tool's hooks (LAYOUT_HOOKS) may give a repair of their own.
if {[info procs eco_setup_repair] eq ""} {
    proc eco_setup_repair {margin} {
        repair_timing -setup -setup_margin $margin -sequence sizeup,swap,buffer
    }
}

if {!$parasitics_first} { read_round_parasitics }
report_stage ${eco_to}_before extracted
report_check_types -max_slew -max_capacitance -violators > $report_dir/${eco_to}_before_electrical.rpt

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
global_route -start_incremental
# Setup repair reads the extraction only until the first repair_design, which
# turns the timer to the router's estimates on every net: a round read that
# way 10_swap of R29 at +14.7 ps where its extraction gives -84.6 ps with the
# M7 couplings. A round given its own parasitics for a corner therefore
# repairs setup first, on that extraction (eco_setup_repair), and then
# the rest as below. The rounds of 1.0 to 1.2 repair on the estimates.
if {$corner_spefs && $stage_corners ne "fast"} {
    set setup_margin 0
    if {[info exists ::env(ECO_SETUP_MARGIN)]} { set setup_margin $::env(ECO_SETUP_MARGIN) }
    puts [format "eco: setup on the extraction, worst %.1f ps" [worst_slack -max]]
    eco_setup_repair $setup_margin
    puts [format "eco: setup on the extraction after repair, worst %.1f ps" [worst_slack -max]]
    repair_design -slew_margin $slew_margin
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
} else {
    repair_design -slew_margin $slew_margin
    # Only ends under the hold margin are padded, so the change stays small. A
    # round with the fast corner alone repairs hold only: its port budgets count
    # from the register nearest the fast corner's mean arrival, as sign-off's
    # do, while a session with both corners takes one register for both.
    if {$stage_corners eq "fast"} {
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    } elseif {[info exists ::env(ECO_SETUP_MARGIN)]} {
        # A later ECO keeps setup slack in hand for the M7 aggressors, which the
        # flow's extraction does not see.
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold -hold_margin $eco_hold_margin -hold_missed_only
    } else {
        repair_timing -setup -hold -hold_margin $eco_hold_margin -hold_missed_only
    }
}

# A hold buffer on a long net can leave it over the slew limit, so slew is
# repaired again behind it, with the wider margin that sign-off's extraction
# needs on such nets.
repair_design -slew_margin $eco_slew_margin

# Cells that repair left alone are locked while the others are legalized, so
# only new and resized cells move.
set new_cells {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend new_cells $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed 0
dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved {}
foreach inst [concat $new_cells $resized] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} { lappend moved $inst }
}
set changes [expr {[llength $new_cells] + [llength $resized] + $removed}]
puts [format "eco: %d cells added, %d resized (%d of them moved), %d removed" \
    [llength $new_cells] [llength $resized] [llength $moved] $removed]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The wires of every net on a new or resized cell are taken out, since their
# pins may have moved, and the router draws them again from the new guides.
set touched_nets [dict create]
foreach inst [concat $new_cells $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched_nets [$net getName] $net
    }
}
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_connect
global_route -end_incremental

if {$changes} {
    detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] end] -droute_end_iter $route_iterations
    check_antennas -report_file $report_dir/${eco_to}_antennas.rpt
}

# ------------------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins $eco_to

write_db      $pnr_dir/$eco_to.odb
write_def     $pnr_dir/$eco_to.def
write_verilog $pnr_dir/$eco_to.v

set summary [open $report_dir/${eco_to}_changes.txt w]
if {$changes} {
    puts $summary [format "%-24s %12d" "cells added"   [llength $new_cells]]
    puts $summary [format "%-24s %12d" "cells resized" [llength $resized]]
    puts $summary [format "%-24s %12d" "cells removed" $removed]
    puts $summary [format "%-24s %12d" "nets rerouted" [dict size $touched_nets]]
} else {
    puts $summary "no change: the finished layout left nothing to repair"
}
close $summary
puts [read [open $report_dir/${eco_to}_changes.txt]]
