# ==============================================================================
# flop_off_chain.tcl   Layout with one scan flop bypassed by its chain
# ==============================================================================
# Run by the layout tool with CASE_IN and CASE_OUT set. The flop after
# scan_in[0]'s first flop is taken off the chain: the first flop's QN net
# feeds the third flop's scan input directly, and the second flop's scan
# input is left open.

read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc next_scan_input {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            set buffer [$iterm getInst]
            if {[string match {BUF*} [[$buffer getMaster] getName]] || [string match {HB*} [[$buffer getMaster] getName]]} {
                lappend pending [[$buffer findITerm Y] getNet]
            }
        }
    }
    error "no scan input behind [$net getName]"
}

set first  [[next_scan_input [[$block findBTerm {scan_in[0]}] getNet]] getInst]
set second [[next_scan_input [[$first findITerm QN] getNet]] getInst]
set third  [next_scan_input [[$second findITerm QN] getNet]]
set bypass [[$first findITerm QN] getNet]

[$second findITerm SI] disconnect
$third disconnect
$third connect $bypass
write_db $::env(CASE_OUT)
puts "flop_off_chain: [$second getName] taken off chain 0"
