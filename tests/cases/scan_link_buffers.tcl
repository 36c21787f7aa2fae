# ==============================================================================
# scan_link_buffers.tcl   Layout with 800 hold buffers on one scan link
# ==============================================================================
# Run by the layout tool with CASE_IN, CASE_OUT, CASE_SUMMARY_IN and
# CASE_SUMMARY_OUT set. The scan input of the first scan flop is fed through a
# string of 800 buffers named like the repair's hold buffers (hold9000000 on),
# and the stage summary's cell count grows by as many, so the layout has more
# cells on scan links than release 1.2 allows (600), and more placed cells
# (49,000).

set added 800
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set flop NULL
foreach inst [$block getInsts] {
    if {[string match {SDF*} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} { set flop $inst; break }
}
if {$flop eq "NULL"} { error "no scan flop with a connected scan input" }

set si [$flop findITerm SI]
set net [$si getNet]
$si disconnect
for {set index 0} {$index < $added} {incr index} {
    set buffer [odb::dbInst_create $block $master "hold[expr {9000000 + $index}]"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_case_net_$index"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
}
$si connect $net
write_db $::env(CASE_OUT)

# Stage summary with the added cells
set file [open $::env(CASE_SUMMARY_IN)]
set text [read $file]
close $file
if {![regexp -line {^cells\s+(\d+)\s*$} $text line cells]} { error "$::env(CASE_SUMMARY_IN) has no cells line" }
regsub -line {^cells\s+\d+\s*$} $text [format "cells %31d" [expr {$cells + $added}]] text
set file [open $::env(CASE_SUMMARY_OUT) w]
puts -nonewline $file $text
close $file
puts "scan_link_buffers: $added buffers before [$flop getName]/SI, [expr {$cells + $added}] cells in the summary"
