# ==============================================================================
# repair_causes.tcl   Setup repair buffers of a layout, one row each
# ==============================================================================
# For every rebuffer* cell of the layout REPAIR_DB, the row gives where it
# sits and what it serves: the unit of the cell that drives it through
# buffers and inverters, that source's kind (register, SRAM, port or gate),
# the buffer's fanout, the half-perimeter of its output net, its setup slack
# at SS, and that of the pin that drives its input (a buffer that shields a
# late path from other loads shows the late path's slack there only). A routed layout is timed on its extraction REPAIR_SPEF with the
# clock tree; REPAIR_SPEF=none times a placed one on placement estimates with
# an ideal clock. scripts/repair_causes.py groups the rows of two stages.

set stage_corners {slow}
source flow/load.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}
set layout_db [setting REPAIR_DB]
set spef      [setting REPAIR_SPEF]
set out_file  [setting REPAIR_TABLE]
foreach file [concat $layout_db [expr {$spef eq "none" ? {} : $spef}]] {
    if {![file readable $file]} { error "no file $file" }
}

set pass_through {BUF* INV* HB*}
proc passes {inst} {
    foreach pattern $::pass_through {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

# The first cell behind a buffer's input that is not itself a buffer
proc source_of {inst} {
    set seen 0
    while {[passes $inst] && $seen < 64} {
        incr seen
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} { return [list none -] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
            return [list none -]
        }
        set inst [$driver getInst]
    }
    set master [$inst getMaster]
    if {[$master isBlock]} { return [list sram [$inst getName]] }
    if {[string match {SDF*} [$master getName]]} { return [list register [$inst getName]] }
    return [list gate [$inst getName]]
}

proc unit_of {name} {
    set name [string trimleft $name \\]
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
    return top
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
    return ""
}

proc slack_at {pin} {
    set found [get_pins -quiet $pin]
    if {![llength $found]} { return NA }
    set slack [get_property $found slack_max]
    if {$slack eq "" || abs($slack) > 1e6} { return NA }
    return [format %.1f $slack]
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
read_db $layout_db
if {$spef eq "none"} {
    read_constraints $flow_sdc
    source $rc_script
    foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints $flow_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $out_file w]
puts $table "# buffer unit source_kind source fanout hpwl_um slack_ps driver_slack_ps   ([file tail $layout_db], spef $spef)"
set rows 0
foreach inst [$block getInsts] {
    if {![string match {rebuffer*} [$inst getName]]} continue
    lassign [source_of $inst] kind source
    set net [output_net $inst]
    set fanout 0
    set hpwl 0.0
    if {$net ne "NULL"} {
        set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set box [$net getTermBBox]
        set hpwl [expr {([$box dx] + [$box dy]) / double($dbu)}]
    }
    set unit [unit_of [expr {$kind in {register sram gate} ? $source : [$inst getName]}]]
    set driver_slack NA
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            set driver_slack [slack_at "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        }
    }
    puts $table [format "%s %s %s %s %d %.1f %s %s" [$inst getName] $unit $kind [string map {" " _} $source] \
        $fanout $hpwl [slack_at [output_pin $inst]] $driver_slack]
    incr rows
}
close $table
puts "repair causes: $rows setup repair buffers of $layout_db written to $out_file"
