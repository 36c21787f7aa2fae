# ==============================================================================
# 3_place.tcl   Placement of release 1.2: the 1.0 stage, with the placer keeping no buffers
# ==============================================================================

set stage_corners {slow}
source flow/load.tcl
source flow/area/settings.tcl

read_db $pnr_dir/2_floorplan.odb
read_constraints $flow_sdc
source $rc_script
foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# A release may keep groups of cells in regions of the core (place_regions,
# a script that the release's own stage sets before it sources this one).
if {[info exists place_regions]} { source $place_regions }
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_repair

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains by location for the placed netlist; the clock tree stage strings
# them again by leaf (flow/area/scan_by_leaf.tcl).
source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
# repair_design also builds the buffer tree of scan_en to every SE pin.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

global_connect
source flow/report.tcl
check_supply_pins 3_place

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_stage 3_place
report_ir_drop 3_place slow [dict get $supply_voltage slow]

write_db  $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def
check_constraints 3_place
