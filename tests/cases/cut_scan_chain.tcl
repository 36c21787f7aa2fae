# ==============================================================================
# cut_scan_chain.tcl   Netlist with one scan chain cut
# ==============================================================================
# tclsh tests/cases/cut_scan_chain.tcl NETLIST COPY
# The scan input of the first scan flop in the file is tied low, which cuts
# whichever chain that flop is on.

lassign $argv netlist_file copy_file

set file [open $netlist_file]
set text [read $file]
close $file

set pattern {\m(SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\([^;]*?\.SI\(([^)]+)\)}
if {![regexp -indices $pattern $text -> master name net]} { error "$netlist_file: no scan flop" }
puts "tied [string range $text {*}$name]/SI low, instead of [string range $text {*}$net]"

set file [open $copy_file w]
puts -nonewline $file [string replace $text {*}$net "1'b0"]
close $file
