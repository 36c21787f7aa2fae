# ==============================================================================
# synth.tcl   Synthesis of flt_top with gatesyn
# ==============================================================================
# gatesyn tools/synth.tcl OUT_DIR THREADS SDC MODE RTL_FILES...
# MODE flat writes the netlist for layout; MODE units keeps the hierarchy of
# every module of 50 gates or more, only to count cells by unit.

lassign $argv out_dir threads sdc_file mode
set rtl_files [lrange $argv 4 end]

source flow/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The slow corner's cells first, since the first file sets the units, and the macros last.
set synth_libs [lmap lib $libs(slow) {
    if {[regexp {_(R|L|SL)VT_} $lib -> flavour] && "${flavour}VT" ni $synth_flavours} continue
    set lib
}]
read_liberty -dont_use $dont_use_cells {*}$synth_libs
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
if {$mode eq "units"} { set_keep_hierarchy -all -min_size 50 }

link_design $design_top
read_sdc -read_dir /opt/signoff $sdc_file

# Cells are timed 5% later here than in layout, as room for what layout loses.
set_timing_derate -late $synth_late_derate -cell_delay

# The clock gates are instantiated in flt_clock_gate and must stay as written.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------
# A unit is the first level of an instance name (u_way_s0_w2, u_fingerprint ..);
# cells at the top level count as flt_top.
proc write_unit_counts {file} {
    global design_top macro_masters
    set units {}
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        set name [get_full_name $cell]
        set unit [lindex [split $name ./] 0]
        if {$unit eq $name} { set unit $design_top }
        if {![dict exists $units $unit]} { dict set units $unit {cells 0 flops 0 area 0.0} }
        if {![info exists lib_area($master)]} {
            set lib_area($master) [get_property [lindex [get_lib_cells $master] 0] area]
        }
        set area [expr {$master in $macro_masters ? 0.0 : $lib_area($master)}]
        set flop [string match {DFF*} $master]
        dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
        dict set units $unit flops [expr {[dict get $units $unit flops] + $flop}]
        dict set units $unit area  [expr {[dict get $units $unit area] + $area}]
    }

    set report [open $file w]
    puts $report "Cells by unit, synthesized with the hierarchy of each module of 50 gates or more kept"
    puts $report [format "%-24s %8s %8s %12s" unit cells flops "area (um2)"]
    set total {cells 0 flops 0 area 0.0}
    foreach unit [lsort [dict keys $units]] {
        set figures [dict get $units $unit]
        puts $report [format "%-24s %8d %8d %12.1f" $unit {*}[dict values $figures]]
        foreach key {cells flops area} { dict set total $key [expr {[dict get $total $key] + [dict get $figures $key]}] }
    }
    puts $report [format "%-24s %8d %8d %12.1f" total {*}[dict values $total]]
    close $report
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
if {$mode eq "flat"} {
    synthesize -effort high -stages $out_dir/stages
    write_netlist $out_dir/flt_synth.v
    report_results                > $out_dir/results.rpt
    report_checks -path_count 20  > $out_dir/timing.rpt
    report_cell_usage             > $out_dir/cells.rpt
    write_register_record           $out_dir/registers.txt
} else {
    synthesize -effort high
    write_unit_counts $out_dir/units.txt
}
