# ==============================================================================
# views_track_covered.tcl   Abstract with one reserved M7 track covered
# ==============================================================================
# tclsh tests/cases/views_track_covered.tcl LEF COPY
# An M7 obstruction of one track's width, 0.4 um long, is added on the
# reserved track nearest the middle of the block (x = 0.016 + 0.192 j um).

lassign $argv lef_file copy_file

set file [open $lef_file]
set text [read $file]
close $file

if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} { error "$lef_file: no SIZE" }
set obstructions [string first "\n  OBS\n" $text]
if {$obstructions < 0} { error "$lef_file: no OBS section" }

set track [expr {0.016 + round(($width / 2 - 0.016) / 0.192) * 0.192}]
set y [expr {round($height / 2)}]
set rectangle [format "RECT %.3f %.3f %.3f %.3f ;" [expr {$track - 0.016}] $y [expr {$track + 0.016}] [expr {$y + 0.4}]]
puts "added an M7 obstruction on the reserved track at x [format %.3f $track]: $rectangle"

set at [expr {$obstructions + [string length "\n  OBS\n"]}]
set file [open $copy_file w]
puts -nonewline $file [string range $text 0 [expr {$at - 1}]]
puts -nonewline $file "    LAYER M7 ;\n     $rectangle\n"
puts -nonewline $file [string range $text $at end]
close $file
