# ==============================================================================
# report.tcl   Timing, area and cell reports of a stage
# ==============================================================================

proc report_stage {stage {parasitics placement}} {
    global report_dir slvt_limit
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    if {$parasitics eq "placement"} { estimate_parasitics -placement }
    report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
        > $report_dir/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
        > $report_dir/${stage}_hold_paths.rpt
    report_cell_usage > $report_dir/${stage}_cells.rpt

    # Utilization counts cells, taps and macros over the core, without fill.
    foreach kind {cell tap fill macro} { set count($kind) 0; set area($kind) 0.0 }
    set count(slvt) 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match {TAPCELL*} $name]} {
            set kind tap
        } elseif {[string match {FILLER*} $name] || [string match {DECAP*} $name]} {
            set kind fill
        } else {
            set kind cell
        }
        incr count($kind)
        if {$kind eq "cell" && [string match {*_SL} $name]} { incr count(slvt) }
        set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    set die  [$block getDieArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set summary [open $report_dir/${stage}.txt w]
    puts $summary [format "%-24s %12.1f ps" "setup WNS"  [worst_slack -max]]
    puts $summary [format "%-24s %12.1f ps" "setup TNS"  [total_negative_slack -max]]
    puts $summary [format "%-24s %12.1f ps" "hold WNS"   [worst_slack -min]]
    puts $summary [format "%-24s %12d"       "cells"      $count(cell)]
    puts $summary [format "%-24s %12.1f um2" "cell area"  $area(cell)]
    puts $summary [format "%-24s %12d"       "taps"       $count(tap)]
    puts $summary [format "%-24s %12d"       "fill"       $count(fill)]
    puts $summary [format "%-24s %12.1f um2" "macro area" $area(macro)]
    puts $summary [format "%-24s %12.1f %%"  "utilization" [expr {100 * ($area(cell) + $area(tap) + $area(macro)) / $core_area}]]
    puts $summary [format "%-24s %12.1f %%   (limit %d %%)" "SLVT cells" [expr {100.0 * $count(slvt) / max(1, $count(cell))}] $slvt_limit]
    puts $summary [format "%-24s %5.3f x %.3f um" "die" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $summary [format "%-24s %5.3f x %.3f um" "core" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    close $summary
    puts [read [open $report_dir/${stage}.txt]]
}

# Unconstrained endpoints fail the stage once its database is written.
proc check_constraints {stage} {
    global report_dir
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report_dir/${stage}_setup.rpt
    set findings [string trim [read [open $report_dir/${stage}_setup.rpt]]]
    if {$findings ne ""} { error "check_setup:\n$findings" }
}

# Registers on port paths must be clocked within port_skew_limit of the mean
# arrival of all registers, at every corner. The arrivals come from the port
# budget helper that the constraints source, in ps.
proc report_port_register_skew {stage} {
    global report_dir port_skew_limit
    # scan_en is held in both sign-off modes, so its tree to every SE pin makes
    # no port path there.
    set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
    if {[info commands all_fanout] ne ""} {
        set port_registers [concat [all_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
                                   [all_fanin -to [all_outputs] -startpoints_only -only_cells]]
    } else {
        set port_registers [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
                                   [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    }
    set names [lsort -unique [lmap cell $port_registers { get_full_name $cell }]]
    set report [open $report_dir/${stage}_port_skew.rpt w]
    set worst 0.0
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set mean [::clock_arrival::mean $pins]
        set corner_worst 0.0
        dict for {pin latency} $pins {
            if {[get_full_name [$pin instance]] ni $names} continue
            set corner_worst [expr {max($corner_worst, abs($latency - $mean))}]
        }
        puts $report [format "%-8s mean arrival %7.1f ps, port registers up to %6.1f ps from it" \
            $corner $mean $corner_worst]
        set worst [expr {max($worst, $corner_worst)}]
    }
    puts $report [format "worst %.1f ps against %d ps" $worst $port_skew_limit]
    close $report
    puts [read [open $report_dir/${stage}_port_skew.rpt]]
}

# Static drop on each rail with the SRAMs at their full access power, the cells
# at the default activity, and the supply fed over the top straps (M9 pins).
proc report_ir_drop {stage corner supply} {
    global report_dir macro_power ir_drop_limit
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_power $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner $corner
        }
    }
    set report [open $report_dir/${stage}_ir.rpt w]
    foreach {net voltage} [list VDD $supply VSS 0.0] {
        set_pdnsim_net_voltage -net $net -voltage $voltage -corner $corner
        with_output_to_variable text { analyze_power_grid -net $net -corner $corner -source_type FULL }
        puts $report $text
        if {[regexp {Worstcase IR drop:\s+([0-9.eE+-]+)} $text -> drop]} {
            puts $report [format "%s: worst drop %.2f mV, %.2f %% of %.2f V (limit %.1f %%)" \
                $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $supply $ir_drop_limit]
        }
    }
    close $report
}

# Every supply pin must be on its net, and the grid must reach it.
proc check_supply_pins {stage} {
    global report_dir
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins on no net, such as [lrange $open 0 4]" }
    foreach net_name {VDD VSS} {
        check_power_grid -net $net_name -error_file $report_dir/${stage}_grid_$net_name.rpt
    }
}
