# ==============================================================================
# 5_cts.tcl   Clock tree, port register skew, timing repair at SS and FF
# ==============================================================================

set stage_corners {slow fast}
source flow/load.tcl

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
set clock_net [[$block findBTerm clk] getNet]
foreach pin $sram_pins { $pin disconnect }

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_tree_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM takes the leaf net of the nearest ungated flip-flop of its own unit
# (u_way_s0_w2, u_fingerprint), so it is balanced with its tile's registers.
foreach pin $sram_pins {
    set macro [$pin getInst]
    set unit [lindex [split [$macro getName] .] 0]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best_net NULL
    set best_gap 1e12
    foreach inst [$block getInsts] {
        if {![string match {SDF*} [[$inst getMaster] getName]]} continue
        if {![string match "$unit.*" [$inst getName]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        set driver [[$leaf get1stSignalInput] getInst]
        if {[string match {ICG*} [[$driver getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$gap < $best_gap} { set best_gap $gap; set best_net $leaf }
    }
    if {$best_net eq "NULL"} { error "no ungated flip-flop of $unit to clock [$macro getName] with" }
    $pin connect $best_net
}
puts "clock tree: [llength $sram_pins] SRAM clock pins joined to their tiles' leaf nets"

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
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
source flow/report.tcl
report_stage 5_cts
report_clock_skew -digits 1 > $report_dir/5_cts_skew.rpt
report_port_register_skew 5_cts

write_db  $pnr_dir/5_cts.odb
write_def $pnr_dir/5_cts.def
