# ==============================================================================
# m7_on_reserved_track.tcl   Routed DEF with one M7 wire on a reserved track
# ==============================================================================
# tclsh tests/cases/m7_on_reserved_track.tcl DEF COPY
# The first vertical M7 segment of a signal net moves sideways onto the
# nearest reserved track (x = 0.016 + 0.192 j um).

lassign $argv def_file copy_file

set file [open $def_file]
set text [read $file]
close $file

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} { error "$def_file: no UNITS" }
set first [expr {round(0.016 * $dbu)}]
set pitch [expr {round(0.192 * $dbu)}]

set nets_at [string first "\nNETS " $text]
if {$nets_at < 0} { error "$def_file: no NETS section" }
set pattern {NEW M7 \( (\d+) (\d+) \) \( \* (\d+) \)}
if {![regexp -start $nets_at -indices $pattern $text span]} { error "$def_file: no vertical M7 wire" }
regexp $pattern [string range $text {*}$span] -> x y_start y_end

set track [expr {$first + round(double($x - $first) / $pitch) * $pitch}]
if {$track == $x} { error "$def_file: the first M7 wire already lies on a reserved track" }
puts "moved the M7 wire at x $x, y $y_start to $y_end onto the reserved track at x $track"

set file [open $copy_file w]
puts -nonewline $file [string replace $text {*}$span "NEW M7 ( $track $y_start ) ( * $y_end )"]
close $file
