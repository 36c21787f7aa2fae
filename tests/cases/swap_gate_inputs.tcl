# ==============================================================================
# swap_gate_inputs.tcl   Netlist with one AO21 gate's A1 and B swapped
# ==============================================================================
# tclsh tests/cases/swap_gate_inputs.tcl NETLIST COPY
# A1 & A2 | B becomes B & A2 | A1, which differs whenever A2 is low.

lassign $argv netlist_file copy_file

set file [open $netlist_file]
set text [read $file]
close $file

set pattern {\m(AO21x[0-9]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(\s*\.A1\(([^)]+)\),\s*\.A2\(([^)]+)\),\s*\.B\(([^)]+)\)}
if {![regexp -indices $pattern $text span] ||
    ![regexp $pattern [string range $text {*}$span] -> master name a1 a2 b]} {
    error "$netlist_file: no AO21 gate"
}
set gate "$master $name (.A1($b),\n    .A2($a2),\n    .B($a1)"
puts "swapped A1 ($a1) and B ($b) of $name"

set file [open $copy_file w]
puts -nonewline $file [string replace $text {*}$span $gate]
close $file
