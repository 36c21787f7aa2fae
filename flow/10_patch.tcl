# ==============================================================================
# 10_patch.tcl   Functional patch of the finished layout
# ==============================================================================

source flow/load.tcl
set patch_start $::env(PATCH_START)
set patch_file  $::env(PATCH_FILE)
set patch_to    $::env(PATCH_TO)

read_db $patch_start
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATCH_SPEF)
source $rc_script
foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]

remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------
# The edit list names new cells, the registers that the new RTL adds, the pins
# of unchanged cells that move to a new net, and registers that it drops.
# The database keeps the brackets of a register's bit in its name escaped
# (u_scanner.state\[2\]), while netlists write them bare.
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc patch_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [database_name $name]] }
    if {$inst eq "NULL"} { error "no cell $name in the database" }
    return $inst
}

proc patch_net {name} {
    set block [ord::get_db_block]
    if {$name in {<0> <1>}} { error "constant $name in the patch: synthesis ties them by cells" }
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [database_name $name]] }
    if {$net eq "NULL"} {
        set port [$block findBTerm $name]
        if {$port ne "NULL"} { return [$port getNet] }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

set new_cells {}
set new_flops {}
set rewired_nets [dict create]
set current ""
set handle [open $patch_file]
while {[gets $handle line] >= 0} {
    if {[string match {#*} $line] || [string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        register {
            lassign $fields - name master clock_source
            if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_.*)$} $master -> edge strength suffix]} {
                error "register $name of $master has no scan twin"
            }
            set current [odb::dbInst_create $block [$db findMaster "SDF${edge}x${strength}_$suffix"] [database_name $name]]
            lappend new_flops [list $current $clock_source]
            lappend new_cells $current
        }
        cell {
            lassign $fields - name master
            set current [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend new_cells $current
        }
        pin {
            lassign $fields - pin net_name
            set net [patch_net $net_name]
            [$current findITerm $pin] connect $net
            dict set rewired_nets [$net getName] $net
        }
        connect {
            lassign $fields - inst_name pin net_name
            set iterm [[patch_inst $inst_name] findITerm $pin]
            set old_net [$iterm getNet]
            if {$old_net ne "NULL"} {
                dict set rewired_nets [$old_net getName] $old_net
                $iterm disconnect
            }
            set net [patch_net $net_name]
            $iterm connect $net
            dict set rewired_nets [$net getName] $net
        }
        move {
            lassign $fields - old_name net_name
            set old_net [patch_net $old_name]
            set net [patch_net $net_name]
            set moved 0
            foreach iterm [$old_net getITerms] {
                if {![$iterm isInputSignal] || [$iterm getInst] in $new_cells} continue
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
            if {!$moved || [llength [$old_net getBTerms]]} { error "net $old_name cannot move to $net_name" }
            dict set rewired_nets [$old_net getName] $old_net
            dict set rewired_nets [$net getName] $net
        }
        remove {
            set inst [patch_inst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set rewired_nets [$net getName] $net }
            }
            odb::dbInst_destroy $inst
        }
        default { error "patch line not understood: $line" }
    }
}
close $handle

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------
# Gates whose outputs no longer reach a pin or a port are removed, repeatedly,
# since each removal can leave its drivers unloaded.
proc unloaded {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { return 0 }
    }
    return [expr {$outputs > 0}]
}

set removed_gates 0
set candidates [dict values $rewired_nets]
while {[llength $candidates]} {
    set next {}
    foreach net $candidates {
        if {[catch {$net getITerms} iterms]} continue
        foreach iterm $iterms {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || ![unloaded $inst]} continue
            foreach input [$inst getITerms] {
                set input_net [$input getNet]
                if {$input_net ne "NULL" && ![$input_net isSpecial] && [$input isInputSignal]} {
                    lappend next $input_net
                    dict set rewired_nets [$input_net getName] $input_net
                }
            }
            foreach output [$inst getITerms] {
                set output_net [$output getNet]
                if {$output_net ne "NULL" && [$output isOutputSignal]} {
                    dict unset rewired_nets [$output_net getName]
                    odb::dbNet_destroy $output_net
                }
            }
            odb::dbInst_destroy $inst
            incr removed_gates
        }
    }
    set candidates [lsort -unique $next]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# A new cell starts at the centre of the placed cells it connects to, and is
# then placed and legalized with every other cell locked.
proc connected_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set centre [connected_centre $inst]
        if {![llength $centre]} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} { error "[$inst getName] connects to no placed cell" }
}

# The new cells gather at a few centres in an area that is already full.
# Legalized there, they pushed 120 cells 12 rows away and overflowed the
# global route by 928 tracks, and spread by hand along a spiral their nets
# grew to 14 fF and missed setup by 476 ps. Global placement of the new cells
# alone, with every other cell locked, spreads them by density and keeps
# them near what they connect to.
set patch_density 0.62
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental -density $patch_density -skip_io
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------------
# Clock and scan of the new registers
# ------------------------------------------------------------------------------
# A new register takes the scan enable and scan input of the nearest scan
# flop on its clock root, and is put on that flop's chain just ahead of it.
# The new registers of one bank (its hold count and its flags) share one
# leaf clock net, since the count's carry paths run between them: in R12,
# with each register on the leaf of one of its three nearest flops, the
# bank's count launched from a leaf 49 ps later than the one that captured,
# and the M7 aggressor check missed by 16.4 ps on that path. A group takes
# the leaf that most of its registers have among their three nearest
# flops' leaves, the tie going to the arrival nearest the median of all
# candidates, read on the routed parasitics of the start; no leaf takes two
# groups while another candidate is free. Farther leaves, up to the eighth
# nearest, drew long clock wires with their wider spacing (R11).
set register_groups {hold_steps 12 holding 1 overrun 1 written 1}
proc register_group {name} {
    global register_groups
    foreach {base width} $register_groups {
        if {[regexp [format {\.%s\\?\[(\d+)\\?\]} $base] $name -> index]} {
            return bank[expr {$index / $width}]
        }
    }
    error "new register $name belongs to no group of register_groups"
}

# A later ECO names its own groups, and may put each new register on the
# chain of the nearest flop on its own leaf, so that the chains keep the
# order of the clock tree.
set scan_at_leaf 0
if {[info exists ::env(PATCH_SETTINGS)]} { source $::env(PATCH_SETTINGS) }

proc clock_root {net} {
    global root_of
    set name [$net getName]
    if {[info exists root_of($name)]} { return $root_of($name) }
    set root ""
    foreach port [$net getBTerms] { set root [$port getName] }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match {ICG*} $master]} {
                set root [$driver getName]
            } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
                set root [clock_root [[$driver findITerm A] getNet]]
            }
        }
    }
    set root_of($name) $root
    return $root
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match {SDF*} [[$inst getMaster] getName]] && $inst ni $new_cells} { lappend flops $inst }
}
set candidates [dict create]
set arrivals {}
foreach entry $new_flops {
    lassign $entry inst source
    lassign [$inst getLocation] x y
    set ranked {}
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
    }
    set nearest {}
    foreach candidate [lsort -integer -index 0 $ranked] {
        set flop [lindex $candidate 1]
        if {[clock_root [[$flop findITerm CLK] getNet]] ne $source} continue
        set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
        lappend nearest [list $flop $arrival]
        lappend arrivals $arrival
        if {[llength $nearest] == 3} break
    }
    if {![llength $nearest]} { error "no scan flop on clock root $source near [$inst getName]" }
    dict set candidates $inst $nearest
}
set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
puts [format "patch: median clock arrival of the candidates %.1f ps" $target]

set groups [dict create]
foreach entry $new_flops {
    lassign $entry inst source
    dict lappend groups [register_group [$inst getName]] $inst
}
set group_leaf [dict create]
set taken {}
foreach group [lsort [dict keys $groups]] {
    set votes [dict create]
    set leaf_arrival [dict create]
    foreach inst [dict get $groups $group] {
        set seen {}
        foreach candidate [dict get $candidates $inst] {
            lassign $candidate flop arrival
            set leaf [[$flop findITerm CLK] getNet]
            if {$leaf in $seen} continue
            lappend seen $leaf
            dict incr votes $leaf
            dict set leaf_arrival $leaf $arrival
        }
    }
    set ranked {}
    dict for {leaf count} $votes {
        set free [expr {$leaf ni $taken}]
        lappend ranked [list $free $count [expr {-abs([dict get $leaf_arrival $leaf] - $target)}] $leaf]
    }
    # Tcl's sort is stable: free leaves first, then the most votes, then the
    # arrival nearest the median.
    set ranked [lsort -decreasing -integer -index 0 [lsort -decreasing -integer -index 1 \
        [lsort -decreasing -real -index 2 $ranked]]]
    set best [lindex $ranked 0]
    set leaf [lindex $best 3]
    lappend taken $leaf
    dict set group_leaf $group $leaf
    puts [format "patch: group %s (%d registers) on leaf %s, %d of them near it, arrival %.1f ps" \
        $group [llength [dict get $groups $group]] [$leaf getName] [lindex $best 1] [dict get $leaf_arrival $leaf]]
}

proc nearest_on_leaf {inst leaf} {
    lassign [$inst getLocation] x y
    set best ""
    foreach iterm [$leaf getITerms] {
        set flop [$iterm getInst]
        if {$flop eq $inst || ![string match {SDF*} [[$flop getMaster] getName]]} continue
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $flop] }
    }
    if {$best eq ""} { error "no scan flop on leaf [$leaf getName] for [$inst getName]" }
    return [lindex $best 1]
}

foreach entry $new_flops {
    lassign $entry inst source
    set nearest [dict get $candidates $inst]
    set neighbour [lindex $nearest 0 0]
    set leaf [dict get $group_leaf [register_group [$inst getName]]]
    if {$scan_at_leaf} { set neighbour [nearest_on_leaf $inst $leaf] }

    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set scan_in [$neighbour findITerm SI]
    set scan_net [$scan_in getNet]
    [$inst findITerm SI] connect $scan_net
    $scan_in disconnect
    $scan_in connect [[$inst findITerm QN] getNet]
    foreach net [list $leaf $scan_net [[$inst findITerm QN] getNet]] {
        dict set rewired_nets [$net getName] $net
    }
    puts "patch: [$inst getName] on leaf [$leaf getName], scanned ahead of [$neighbour getName]"
}
if {[info procs after_scan_insertion] ne ""} { after_scan_insertion }

# ------------------------------------------------------------------------------
# Setup of the new logic
# ------------------------------------------------------------------------------
# The count chains of the patch are made of the smallest cells, which the
# later repair rounds leave alone while they meet timing. They are repaired
# here to a margin on placement estimates, with every unchanged cell and
# net untouched, so only new cells are resized and only new nets buffered.
# Unchanged paths that share a net with the patch, such as the reset tree,
# are mended by buffering that net. The estimates read the patch's paths
# far better than the routed extraction does (87.2 against 9.6 ps on the
# worst in R12), and repair goes by the worst end, an unchanged path that
# it may not touch; the threshold swap after routing (10_swap.tcl) takes
# the patch's paths to their target on extracted wires.
#
# A later patch may set patch_repair to electrical (flow/eco2): the new nets
# then get only repair_design here, and setup waits for the first repair
# round, which reads the extraction (flow/9_eco.tcl). On the 1.3 patch the
# repair on estimates added 52 to 104 cells where the extraction needed a
# small part of them (runs/r31_trials_1.3.rst).
if {![info exists patch_repair]} { set patch_repair timing }
set patch_setup_margin 60
estimate_parasitics -placement
set is_new [dict create]
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
set new_nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set new_nets [$net getName] 1 }
    }
}
set untouched_cells [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
        dict set untouched_cells [$inst getName] 1
        $inst setDoNotTouch 1
    }
}
set untouched_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend untouched_nets $net
    }
}
set before_repair [llength [$block getInsts]]
switch $patch_repair {
    timing     { repair_timing -setup -setup_margin $patch_setup_margin }
    electrical { repair_design -slew_margin $slew_margin }
    default    { error "patch_repair is $patch_repair, not timing or electrical" }
}
foreach net $untouched_nets { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
puts "patch: $patch_repair repair of the new logic added [expr {[llength [$block getInsts]] - $before_repair}] cells"

# Repair can remove new buffers, so the list of new cells is taken again.
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $untouched_cells [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend new_cells $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
# Nets are looked up by name, since repair may have removed some of them.
set touched_nets [dict create]
foreach name [dict keys $rewired_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched_nets $name $net }
}
foreach inst $new_cells {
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
detailed_route -output_drc $report_dir/${patch_to}_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end] -droute_end_iter $route_iterations
check_antennas -report_file $report_dir/${patch_to}_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/report.tcl
check_supply_pins $patch_to

write_db      $pnr_dir/$patch_to.odb
write_def     $pnr_dir/$patch_to.def
write_verilog $pnr_dir/$patch_to.v

# The cells that the patch added, for the threshold swap after routing.
set listing [open $report_dir/${patch_to}_new_cells.txt w]
foreach inst $new_cells { puts $listing [$inst getName] }
close $listing

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set removed 0
dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set summary [open $report_dir/${patch_to}_changes.txt w]
puts $summary [format "%-24s %12d" "cells added"     [llength $new_cells]]
puts $summary [format "%-24s %12d" "registers added" [llength $new_flops]]
puts $summary [format "%-24s %12d" "gates removed"   $removed_gates]
puts $summary [format "%-24s %12d" "cells removed"   $removed]
puts $summary [format "%-24s %12d" "nets rerouted"   [dict size $touched_nets]]
close $summary
puts [read [open $report_dir/${patch_to}_changes.txt]]
