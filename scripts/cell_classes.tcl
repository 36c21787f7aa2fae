# ==============================================================================
# cell_classes.tcl   Placed cells of a layout by origin
# ==============================================================================

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set stage   [setting CLASS_STAGE 9_eco]
set layout  [setting CLASS_LAYOUT $::env(PNR_DIR)/$stage.odb]
set netlist [setting CLASS_NETLIST $::env(SYN_DIR)/flt_synth.v]
set summary [setting CLASS_SUMMARY $::env(PNR_DIR)/reports/${stage}_timing.txt]
set report  [setting CLASS_REPORT $::env(PNR_DIR)/reports/cell_classes.txt]

# Limits as pairs of a class (or "placed" for all placed cells) and the most
# cells that it may hold, such as "placed 49000 hold_scan 600"; empty, none.
set limits  [setting CLASS_LIMITS {}]

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# An instance takes the first class that it matches, so each is counted once.
# Rules: master (cell name), netlist (instance of the synthesized netlist),
# name (instance name), and the traced rules scan_enable, hold_sram and
# hold_scan, which also need the name.
set classes {
    tie          "tie cells"                         master       {TIEHI* TIELO*}
    gate         "clock gates"                       master       {ICG*}
    synthesized  "synthesized logic"                 netlist      {}
    patch        "ECO patch logic"                   name         {eco1_* eco2_*}
    clock        "clock tree buffers and inverters"  name         {clkbuf_*}
    sram_clock   "SRAM clock buffers"                name         {sram_clock_buffer_*}
    port         "port buffers"                      name         {input[0-9]* output[0-9]*}
    scan_out     "scan chain output buffers"         name         {scan_out_buffer_*}
    scan_enable  "scan enable tree"                  scan_enable  {rebuffer[0-9]* load_slew[0-9]* split[0-9]* max_cap[0-9]* max_length[0-9]*}
    hold_sram    "hold buffers on SRAM inputs"       hold_sram    {hold[0-9]*}
    hold_scan    "cells on scan links"               hold_scan    {hold[0-9]* lockup*}
    hold_other   "hold buffers elsewhere"            name         {hold[0-9]*}
    rebuffer     "setup repair buffers"              name         {rebuffer[0-9]*}
    remap        "setup repair, rebuilt logic"       name         {remap[0-9]*}
    clone        "setup repair, gate copies"         name         {clone[0-9]*}
    split        "load splitting"                    name         {split[0-9]*}
    slew         "slew repair buffers"               name         {load_slew[0-9]*}
    length       "capacitance and length repair"     name         {max_cap[0-9]* max_length[0-9]* wire[0-9]*}
}
set pass_through {BUF* INV* HB* CKINV*}

# ------------------------------------------------------------------------------
# Synthesized netlists
# ------------------------------------------------------------------------------
# Escaped names lose their backslash here and the database's bracket escapes
# are dropped below, so both sides compare as plain text. An ECO's layout
# holds cells of the first synthesis and of the patched one, so
# CLASS_NETLIST may name both.
set synthesized [dict create]
foreach path $netlist {
    if {![file readable $path]} { error "no synthesized netlist $path" }
    set before [dict size $synthesized]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} continue
        if {$master in {module input output inout wire assign}} continue
        dict set synthesized [string trimleft $name \\] 1
    }
    close $file
    if {[dict size $synthesized] == $before} { error "$path holds no instances" }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
if {![file readable $layout]} { error "no layout $layout" }
read_db $layout
set block [ord::get_db_block]

proc passes {inst} {
    foreach pattern $::pass_through {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Loads reached from an instance's output through buffers and inverters, as
# sram, si (a scan flop's scan input) or other.
proc reached_loads {inst} {
    set found [dict create sram 0 si 0 other 0]
    set seen [dict create [$inst getName] 1]
    set nets [output_nets $inst]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} { dict incr found other }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                dict incr found sram
            } elseif {[passes $load]} {
                if {[dict exists $seen [$load getName]]} continue
                dict set seen [$load getName] 1
                lappend nets {*}[output_nets $load]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                dict incr found si
            } else {
                dict incr found other
            }
        }
    }
    return $found
}

# Scan enable tree: every buffer and inverter between the scan_en port and
# the scan enable pins
set scan_enable_tree [dict create]
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} { error "$layout has no scan_en port" }
set nets [list [$scan_port getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![passes $load] || [dict exists $scan_enable_tree [$load getName]]} continue
        dict set scan_enable_tree [$load getName] 1
        lappend nets {*}[output_nets $load]
    }
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc class_of {inst plain_name} {
    global classes synthesized scan_enable_tree
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach {class label rule patterns} $classes {
        switch $rule {
            master      { set hit [matches $master $patterns] }
            netlist     { set hit [dict exists $synthesized $plain_name] }
            name        { set hit [matches $name $patterns] }
            scan_enable { set hit [expr {[matches $name $patterns] && [dict exists $scan_enable_tree $name]}] }
            hold_sram   { set hit [expr {[matches $name $patterns] && [dict get [reached_loads $inst] sram] > 0}] }
            hold_scan   {
                set hit 0
                if {[matches $name $patterns]} {
                    set loads [reached_loads $inst]
                    set hit [expr {[dict get $loads si] > 0 && [dict get $loads sram] == 0 && [dict get $loads other] == 0}]
                }
            }
            default     { error "class $class: unknown rule $rule" }
        }
        if {$hit} { return $class }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
foreach {class label rule patterns} $classes { set count($class) 0 }
foreach kind {tap fill macro} { set apart($kind) 0 }
set unclassified {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} { incr apart(macro); continue }
    if {$master_name eq $tap_master} { incr apart(tap); continue }
    if {$master_name in $fill_cells} { incr apart(fill); continue }
    set class [class_of $inst [string map {\\ {}} [$inst getName]]]
    if {$class eq ""} { lappend unclassified "[$inst getName] ($master_name)"; continue }
    incr count($class)
}
if {[llength $unclassified]} {
    error "instances in no class: [llength $unclassified], such as\n    [join [lrange $unclassified 0 9] "\n    "]"
}

set placed 0
foreach {class label rule patterns} $classes { incr placed $count($class) }

# The stage's own report counts every instance other than taps, fill and
# macros as a cell.
if {![file readable $summary]} { error "no stage summary $summary" }
set file [open $summary]
set summary_text [read $file]
close $file
if {![regexp -line {^cells\s+(\d+)\s*$} $summary_text -> summary_cells]} { error "$summary has no cells line" }
if {$summary_cells != $placed} { error "$placed placed cells in the classes, $summary_cells in $summary" }

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
proc grouped {number} {
    set text ""
    set digits [string reverse $number]
    for {set at 0} {$at < [string length $digits]} {incr at 3} {
        if {$at} { append text , }
        append text [string range $digits $at [expr {$at + 2}]]
    }
    return [string reverse $text]
}

proc rule_text {rule patterns} {
    set names [join $patterns ", "]
    switch $rule {
        master      { return "cells $names" }
        netlist     { return "named in the synthesized netlist" }
        name        { return $names }
        scan_enable { return "repair buffers fed from scan_en" }
        hold_sram   { return "$names, reaching an SRAM input" }
        hold_scan   { return "$names, reaching scan inputs only" }
    }
}

set rule_width 46
set label_width 34
set ruler [string repeat - [expr {$label_width + $rule_width + 10}]]
set table [open $report w]
puts $table "Placed cells of $layout by class"
puts $table "Synthesized netlist $netlist"
puts $table "Written by scripts/cell_classes.tcl"
puts $table ""
puts $table [format "%-*s %-*s %8s" $label_width Class $rule_width Rule Cells]
puts $table $ruler
foreach {class label rule patterns} $classes {
    puts $table [format "%-*s %-*s %8s" $label_width $label $rule_width [rule_text $rule $patterns] [grouped $count($class)]]
}
puts $table $ruler
puts $table [format "%-*s %-*s %8s" $label_width "placed cells" $rule_width "as [file tail $summary]" [grouped $placed]]
puts $table ""
puts $table [format "%-*s %-*s %8s" $label_width "taps" $rule_width $tap_master [grouped $apart(tap)]]
puts $table [format "%-*s %-*s %8s" $label_width "fill and decaps" $rule_width "FILLER*, DECAP*" [grouped $apart(fill)]]
puts $table [format "%-*s %-*s %8s" $label_width "SRAM macros" $rule_width [join $macro_masters ", "] [grouped $apart(macro)]]
close $table

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
set over {}
if {[llength $limits] % 2} { error "CLASS_LIMITS is not a list of class and count pairs: $limits" }
set table [open $report a]
if {[llength $limits]} { puts $table "" }
foreach {class most} $limits {
    if {![string is integer -strict $most]} { error "CLASS_LIMITS: $most is not a count" }
    if {$class eq "placed"} {
        set found $placed
        set label "placed cells"
    } elseif {[info exists count($class)]} {
        set found $count($class)
        set label [lindex $classes [expr {[lsearch -exact $classes $class] + 1}]]
    } else {
        error "CLASS_LIMITS names no class $class"
    }
    set verdict [expr {$found <= $most ? "within" : "over"}]
    puts $table [format "limit %-28s %8s of at most %8s  %s" $label [grouped $found] [grouped $most] $verdict]
    if {$verdict eq "over"} { lappend over "$label: $found, limit $most" }
}
close $table

set file [open $report]
puts [read $file]
close $file
foreach {class most} $limits {
    puts "FIGURE cells_$class [expr {$class eq "placed" ? $placed : $count($class)}]"
}
if {[llength $over]} { error "cells over their limit: [join $over {; }]" }
