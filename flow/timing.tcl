# ==============================================================================
# timing.tcl   Timing of a routed stage on its sign-off extraction
# ==============================================================================

set stage_corners [list $::env(TIMING_CORNER)]
source flow/load.tcl
set stage $::env(TIMING_STAGE)

read_db $pnr_dir/$stage.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
read_spef $pnr_dir/$stage.spef

source flow/report.tcl
report_stage ${stage}_$::env(TIMING_CORNER) extracted
report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_$::env(TIMING_CORNER)_electrical.rpt
