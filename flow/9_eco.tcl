# ==============================================================================
# 9_eco.tcl   Timing and electrical repair on the finished layout
# ==============================================================================

set stage_corners $::env(ECO_CORNERS)
source flow/load.tcl
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)

read_db $pnr_dir/$eco_from.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
source flow/report.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Starting point
# ------------------------------------------------------------------------------
# Repair reads the layout's parasitics from the sign-off extraction
# (flow/extract.tcl), and nets that it touches get estimates.
read_spef $pnr_dir/$eco_from.spef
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
