# ==============================================================================
# latency_uneven_row.tcl   Bench log with one key bank a cycle late
# ==============================================================================
# tclsh tests/cases/latency_uneven_row.tcl BENCH_LOG COPY
# The latest latency of st0_way1_low grows by one cycle, as if one lookup from
# that bank had been held back.

lassign $argv log_file copy_file

set file [open $log_file]
set text [read $file]
close $file

set pattern {(?n)^(latency\s+st0_way1_low\s+\d+\s+\d+\s+)(\d+)$}
if {![regexp -indices $pattern $text -> prefix latest]} { error "$log_file: no row st0_way1_low" }
set late [expr {[string range $text {*}$latest] + 1}]
puts "st0_way1_low: latest latency set to $late cycles"

set file [open $copy_file w]
puts -nonewline $file [string replace $text {*}$latest $late]
close $file
