# ==============================================================================
# drop_output.tcl   Copy of a netlist with one output made internal
# ==============================================================================
# tclsh scripts/drop_output.tcl NETLIST COPY PORT

lassign $argv netlist_file copy_file port

set file [open $netlist_file]
set text [read $file]
close $file

# ------------------------------------------------------------------------------
# Port list
# ------------------------------------------------------------------------------
set open_at  [string first "(" $text]
set close_at [string first ");" $text]
if {$open_at < 0 || $close_at < $open_at} { error "$netlist_file: no module header" }
set ports [regexp -all -inline {[^\s,]+} [string range $text $open_at+1 $close_at-1]]
set kept  [lsearch -all -inline -not -exact $ports $port]
if {[llength $kept] != [llength $ports] - 1} { error "$netlist_file: $port is not a port" }

# ------------------------------------------------------------------------------
# Declaration
# ------------------------------------------------------------------------------
set body  [string range $text $close_at+2 end]
set declaration [string map [list PORT $port] {^(\s*)output(\s+\[[^]]*\])?\s+PORT\s*;}]
set found [regsub -line -all $declaration $body "\\1wire\\2 $port;" body]
if {$found != 1} { error "$netlist_file: $found output declarations of $port" }

set file [open $copy_file w]
puts -nonewline $file "[string range $text 0 $open_at][join $kept ",\n    "]);$body"
close $file
