# ==============================================================================
# correlation.tcl   Sign-off's worst endpoints timed in the flow's session
# ==============================================================================
# CORRELATION_SIGNOFF is a sign-off output folder, CORRELATION_SPEF the
# parasitics to time with, CORRELATION_SIDE setup or hold.

set side $::env(CORRELATION_SIDE)
array set corner_of {setup slow hold fast}
array set signoff_corner_of {setup SS hold FF}
array set delay_of {setup max hold min}
set stage_corners [list $corner_of($side)]
source flow/load.tcl

read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
read_spef $::env(CORRELATION_SPEF)

# Endpoint slacks of the functional mode, worst first
set facts $::env(CORRELATION_SIGNOFF)/timing/func/$signoff_corner_of($side)/sta.tsv
if {![file exists $facts]} { error "no sign-off timing facts at $facts" }
set ends {}
foreach line [split [read [open $facts]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $delay_of($side)} {
        lappend ends [list [lindex $fields 4] [lindex $fields 5]]
    }
}
if {![llength $ends]} { error "no $side slacks in $facts" }

set out [open $::env(CORRELATION_OUT) w]
puts $out [format "%-56s %10s %10s %10s" "$side endpoint" "sign-off" "flow" "difference"]
foreach end [lrange [lsort -real -index 0 $ends] 0 9] {
    lassign $end signoff_slack pin
    set path [lindex [find_timing_paths -path_delay $delay_of($side) -to [get_pins $pin] -group_path_count 1] 0]
    if {$path eq ""} { error "the flow finds no $side path to $pin" }
    set signoff_ps [expr {$signoff_slack * 1000.0}]
    set flow_ps [expr {[$path slack] * 1e12}]
    puts $out [format "%-56s %10.1f %10.1f %+10.1f" $pin $signoff_ps $flow_ps [expr {$flow_ps - $signoff_ps}]]
}
close $out
puts [read [open $::env(CORRELATION_OUT)]]
