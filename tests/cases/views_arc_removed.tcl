# ==============================================================================
# views_arc_removed.tcl   Timing model with one setup arc removed
# ==============================================================================
# tclsh tests/cases/views_arc_removed.tcl LIB COPY
# The setup_rising group of pin key_data[5] is cut out of the model.

lassign $argv lib_file copy_file

set file [open $lib_file]
set text [read $file]
close $file

set pin [string first {pin("key_data[5]")} $text]
if {$pin < 0} { error "$lib_file: no pin key_data\[5\]" }
set check [string first "timing_type : setup_rising;" $text $pin]
set group [string last "timing() \{" $text $check]
if {$check < 0 || $group < $pin} { error "$lib_file: key_data\[5\] has no setup arc" }

# The group ends at the brace that brings the depth back to zero.
set depth 0
for {set at $group} {$at < [string length $text]} {incr at} {
    set character [string index $text $at]
    if {$character eq "\{"} { incr depth }
    if {$character eq "\}" && [incr depth -1] == 0} break
}
set start [string last "\n" $text $group]
puts "removed the setup arc of key_data\[5\], [expr {$at - $start}] characters"

set file [open $copy_file w]
puts -nonewline $file [string range $text 0 $start-1][string range $text $at+1 end]
close $file
