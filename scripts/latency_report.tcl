# ==============================================================================
# latency_report.tcl   Lookup latency table of a gate-level workload run
# ==============================================================================
# tclsh scripts/latency_report.tcl BENCH_LOG REPORT NETLIST

lassign $argv log_file report_file netlist

set latency_limit 15
set rows {}
foreach subtable {0 1} {
    foreach way {0 1 2 3} {
        foreach half {high low} { lappend rows st${subtable}_way${way}_$half }
    }
}
lappend rows stash miss config

# ------------------------------------------------------------------------------
# Bench log
# ------------------------------------------------------------------------------
set file [open $log_file]
set lines [split [string trimright [read $file]] "\n"]
close $file

set problems {}
set simulator_exit ""
set last_line ""
foreach line $lines {
    if {[regexp {^simulator exit (\d+)$} $line -> simulator_exit]} continue
    if {[regexp {^FIGURE (lookup_mlps|miss_pct|learn_drops) (\S+)$} $line -> name value]} { set workload($name) $value }
    if {[string match {- *} $line]} continue
    set last_line $line
    if {![string match {latency *} $line]} continue
    if {[regexp {^latency\s+row\s+count\s+min\s+max$} $line]} continue
    if {![regexp {^latency\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)$} $line -> row count low high]} {
        error "$log_file: unparsed latency line: $line"
    }
    if {$row ni $rows} { error "$log_file: unknown latency row $row" }
    set found($row) [list $count $low $high]
}
if {$simulator_exit eq ""} {
    lappend problems "the simulator did not finish"
} elseif {$simulator_exit != 0} {
    lappend problems "the simulator exited with $simulator_exit"
}
if {$last_line ne "BENCH PASS"} { lappend problems "the bench ended with: $last_line" }

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
set figures {}
set rows_ok 0
set missing 0
set table {}
foreach row $rows {
    if {![info exists found($row)]} {
        lappend table [format "%-16s %8s %5s %5s  %s" $row - - - "missing from the log"]
        incr missing
        continue
    }
    lassign $found($row) count low high
    if {$count == 0} {
        set verdict "no lookups"
    } elseif {$low != $high} {
        set verdict "not constant"
    } elseif {$high > $latency_limit} {
        set verdict "over $latency_limit cycles"
    } else {
        set verdict ok
        incr rows_ok
        lappend figures $high
    }
    if {$verdict ne "ok"} { lappend problems "row $row: $verdict" }
    if {$count == 0} { lassign {- -} low high }
    lappend table [format "%-16s %8d %5s %5s  %s" $row $count $low $high $verdict]
}
if {$missing} { lappend problems "$missing of [llength $rows] rows missing from the log" }
set figures [lsort -unique -integer $figures]
if {[llength $figures] > 1} { lappend problems "rows differ: [join $figures {, }] cycles" }

# Workload bars of a speed grade: lookup rate in M lookups/s and miss share
# in percent, with no learn dropped. Without them the report is as before.
set workload_table {}
if {[info exists ::env(LATENCY_WORKLOAD)] && [string trim $::env(LATENCY_WORKLOAD)] ne ""} {
    lassign $::env(LATENCY_WORKLOAD) min_mlps min_miss_pct
    foreach {name bar kind} [list lookup_mlps $min_mlps min miss_pct $min_miss_pct min learn_drops 0 max] {
        if {![info exists workload($name)] || ![string is double -strict $workload($name)]} {
            lappend problems "no $name figure in the log"
            lappend workload_table [format "%-16s %8s  %s" $name - "missing from the log"]
            continue
        }
        set value $workload($name)
        if {($kind eq "min" && $value < $bar) || ($kind eq "max" && $value > $bar)} {
            lappend problems "$name $value, $kind $bar"
            lappend workload_table [format "%-16s %8s  %s %s: FAIL" $name $value $kind $bar]
        } else {
            lappend workload_table [format "%-16s %8s  %s %s: ok" $name $value $kind $bar]
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $report_file w]
puts $report "Lookup latency, from the key input register to the result output register"
puts $report ""
puts $report [format "%-12s %s" netlist $netlist]
puts $report [format "%-12s %s" run "testbench workload run, gate level, scan_en low"]
puts $report [format "%-12s %s" limit "one figure in every row, at most $latency_limit cycles"]
puts $report ""
puts $report [format "%-16s %8s %5s %5s  %s" row lookups min max verdict]
puts $report [join $table "\n"]
puts $report ""
if {[llength $workload_table]} {
    puts $report [format "%-16s %8s  %s" workload figure bar]
    puts $report [join $workload_table "\n"]
    puts $report ""
}
if {[llength $problems]} {
    puts $report "FAIL: [join $problems {; }]"
} else {
    puts $report "PASS: $figures cycles for every bank, the stash, misses and configuration answers"
}
close $report

puts [string trimright [read [open $report_file]]]
puts "FIGURE latency_rows_ok $rows_ok"
if {[llength $figures] == 1} { puts "FIGURE lookup_latency_cycles $figures" }
if {[llength $problems]} { exit 1 }
