# ==============================================================================
# 7_finish.tcl   Fill, final checks, DEF and netlist
# ==============================================================================

set stage_corners {slow fast}
source flow/load.tcl

read_db $pnr_dir/6_route.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script

filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/report.tcl
check_supply_pins 7_finish

write_db      $pnr_dir/7_finish.odb
write_def     $pnr_dir/7_finish.def
write_verilog $pnr_dir/7_finish.v
