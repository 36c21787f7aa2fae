# ==============================================================================
# report.tcl   Timing, area and cell reports of a stage
# ==============================================================================

proc report_stage {stage} {
    global report_dir
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
        > $report_dir/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
        > $report_dir/${stage}_hold_paths.rpt
    report_cell_usage > $report_dir/${stage}_cells.rpt

    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set die  [$block getDieArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set summary [open $report_dir/${stage}.txt w]
    puts $summary [format "%-24s %12.1f ps" "setup WNS"  [worst_slack -max]]
    puts $summary [format "%-24s %12.1f ps" "setup TNS"  [total_negative_slack -max]]
    puts $summary [format "%-24s %12.1f ps" "hold WNS"   [worst_slack -min]]
    puts $summary [format "%-24s %12d"      "cells"      $cells]
    puts $summary [format "%-24s %12.1f um2" "cell area"  $cell_area]
    puts $summary [format "%-24s %12.1f um2" "macro area" $macro_area]
    puts $summary [format "%-24s %12.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    puts $summary [format "%-24s %5.3f x %.3f um" "die" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $summary [format "%-24s %5.3f x %.3f um" "core" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    close $summary
    puts [read [open $report_dir/${stage}.txt]]
}

# Unconstrained endpoints fail the stage once its database is written.
proc check_constraints {stage} {
    global report_dir
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report_dir/${stage}_setup.rpt
    set findings [string trim [read [open $report_dir/${stage}_setup.rpt]]]
    if {$findings ne ""} { error "check_setup:\n$findings" }
}
