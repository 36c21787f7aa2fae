# ==============================================================================
# 6_route.tcl   Global and detailed routing on M2 to M7
# ==============================================================================
# The M7 obstructions of the floorplan keep every route off the top level's
# reserved tracks; nothing is routed above M7.

set stage_corners {slow fast}
source flow/load.tcl

read_db $pnr_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/6_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
detailed_route -output_drc $report_dir/6_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end] -droute_end_iter $route_iterations
check_antennas -report_file $report_dir/6_antennas.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  $pnr_dir/6_route.odb
write_def $pnr_dir/6_route.def

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
source flow/report.tcl
report_stage 6_route extracted
