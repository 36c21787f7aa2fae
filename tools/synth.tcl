# ==============================================================================
# synth.tcl   Synthesis of flt_top with gatesyn
# ==============================================================================
# gatesyn tools/synth.tcl OUT_DIR THREADS SDC RTL_FILES...

lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]

source flow/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The slow corner's cells first, since the first file sets the units, and the macros last.
read_liberty -dont_use $dont_use_cells {*}$libs(slow)
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top $design_top -include rtl {*}$rtl_files

# Registers keep their names and their stored polarity, equal and constant ones
# included, so that equivalence and sign-off's register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low $tie_low -high $tie_high -per_port

link_design $design_top
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates are instantiated in flt_clock_gate and must stay as written.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/flt_synth.v
report_results                > $out_dir/results.rpt
report_checks -path_count 20  > $out_dir/timing.rpt
report_cell_usage             > $out_dir/cells.rpt
write_register_record           $out_dir/registers.txt

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------
# A unit is the first level of an instance name (u_way_s0_w2, u_fingerprint ..);
# cells at the top level count as flt_top.
array set lib_area {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set unit [lindex [split [get_full_name $cell] .] 0]
    if {$unit eq [get_full_name $cell]} { set unit $design_top }
    if {![info exists lib_area($master)]} {
        set lib_area($master) [get_property [lindex [get_lib_cells $master] 0] area]
    }
    foreach key {cells flops area} { if {![info exists count($unit,$key)]} { set count($unit,$key) 0 } }
    incr count($unit,cells)
    if {[string match {DFF*} $master]} { incr count($unit,flops) }
    if {$master ni $macro_masters} { set count($unit,area) [expr {$count($unit,area) + $lib_area($master)}] }
    lappend units $unit
}
set report [open $out_dir/units.txt w]
puts $report [format "%-24s %8s %8s %12s" unit cells flops "area (um2)"]
foreach key {cells flops area} { set total($key) 0 }
foreach unit [lsort -unique $units] {
    puts $report [format "%-24s %8d %8d %12.1f" $unit $count($unit,cells) $count($unit,flops) $count($unit,area)]
    foreach key {cells flops area} { set total($key) [expr {$total($key) + $count($unit,$key)}] }
}
puts $report [format "%-24s %8d %8d %12.1f" total $total(cells) $total(flops) $total(area)]
close $report
