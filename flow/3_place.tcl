# ==============================================================================
# 3_place.tcl   Global placement, scan chains, repair and detailed placement
# ==============================================================================

set stage_corners {slow}
source flow/load.tcl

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
global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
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
