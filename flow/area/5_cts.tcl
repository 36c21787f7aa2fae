# ==============================================================================
# 5_cts.tcl   Clock tree of release 1.2: the 1.0 stage, with the scan chains
#             strung again by leaf once the tree stands
# ==============================================================================

set stage_corners {slow fast}
source flow/load.tcl
source flow/area/settings.tcl

read_db $pnr_dir/3_place.odb
read_constraints $flow_sdc
source $rc_script
foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_pins [$inst findITerm clk] }
}

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------
# The SRAM clock pins leave the clock net while the tree is built, since the
# builder would give them a macro tree of their own with another latency.
foreach pin $sram_pins { $pin disconnect }

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_tree_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM gets a buffer of its own at its clock pin, a twin of the nearest
# leaf buffer that clocks flip-flops directly and fed from the same net, so the
# SRAM is balanced with its tile's registers in the channel beside it. Only
# leaves on the free-running clock qualify, because a twin of a leaf behind a
# clock gate would gate the SRAM's clock with that gate's enable.
proc on_free_clock {buffer} {
    set inst $buffer
    while 1 {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] > 0}] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match {BUF*} $master] && ![string match {INV*} $master]} { return 0 }
    }
}

set leaf_buffers {}
set gated_leaves 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] ni $clock_tree_buffers} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
            if {[on_free_clock $buffer]} { lappend leaf_buffers $buffer } else { incr gated_leaves }
            break
        }
    }
}

set index 0
foreach pin $sram_pins {
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best NULL
    set best_gap 1e12
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$gap < $best_gap} { set best_gap $gap; set best $buffer }
    }
    if {$best eq "NULL"} { error "no free-running leaf of the clock tree to clock [$macro getName] with" }
    puts [format "%-40s twin of %-28s %6.1f um away" [$macro getName] [$best getName] [expr {$best_gap / double([$block getDbUnitsPerMicron])}]]

    set twin [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$index"]
    set twin_net [odb::dbNet_create $block "sram_clock_$index"]
    $twin_net setSigType CLOCK
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} { [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
        if {[$iterm isOutputSignal]} { [$twin findITerm [[$iterm getMTerm] getName]] connect $twin_net }
    }
    $pin connect $twin_net
    $twin setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $twin setPlacementStatus PLACED
    incr index
}
detailed_placement
puts "clock tree: [llength $sram_pins] SRAM clock pins buffered beside [llength $leaf_buffers] free-running leaf buffers ($gated_leaves gated leaves passed over)"

# ------------------------------------------------------------------------------
# Scan chains by leaf
# ------------------------------------------------------------------------------
source flow/area/scan_by_leaf.tcl
detailed_placement

# ------------------------------------------------------------------------------
# Port budgets behind the tree
# ------------------------------------------------------------------------------
# The constraints are read again, so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
repair_timing -setup -hold -hold_margin $hold_margin

# Hold buffers can land at the root of a wide bus, such as the write data to
# all eight tiles, and leave it with a slow edge.
repair_design -slew_margin $slew_margin
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
source flow/report.tcl
check_supply_pins 5_cts
report_stage 5_cts
report_clock_skew -digits 1 > $report_dir/5_cts_skew.rpt
report_port_register_skew 5_cts

write_db  $pnr_dir/5_cts.odb
write_def $pnr_dir/5_cts.def
