# ==============================================================================
# m7_aggressors.tcl   Extraction and timing against the top level's M7 wires
# ==============================================================================

set step $::env(M7_STEP)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
if {$step eq "extract"} {
    source flow/settings.tcl
    set_thread_count $::env(THREADS)
    read_db $::env(M7_LAYOUT)

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set m7    [[[ord::get_db] getTech] findLayer M7]

    if {$::env(M7_AGGRESSORS)} {
        set half_width [expr {round($m7_track_width * $dbu / 2)}]
        if {[$m7 getWidth] != 2 * $half_width} {
            error "M7 default width [expr {[$m7 getWidth] / double($dbu)}] um is not the track width $m7_track_width um"
        }

        # Each track is a net of its own with a pin at its north end, because
        # the extractor refuses metal that reaches no pin of its net. The wire
        # ends half its width inside the die, since the router's default
        # extension adds that half width.
        set tracks 0
        for {set k 0} {1} {incr k $m7_reserved_every} {
            set x [expr {round(($m7_track_offset + $k * $m7_track_pitch) * $dbu)}]
            if {$x + $half_width > [$die xMax]} break
            set name m7_aggressor_$k
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            set term [odb::dbBTerm_create $net $name]
            $term setIoType INPUT
            set pin [odb::dbBPin_create $term]
            $pin setPlacementStatus FIRM
            odb::dbBox_create $pin $m7 [expr {$x - $half_width}] [expr {[$die yMax] - 2 * $half_width}] \
                [expr {$x + $half_width}] [$die yMax]

            set wire [odb::dbWire_create $net]
            set encoder [odb::dbWireEncoder]
            $encoder begin $wire
            $encoder newPath $m7 ROUTED
            $encoder addPoint $x [expr {[$die yMin] + $half_width}]
            $encoder addPoint $x [expr {[$die yMax] - $half_width}]
            $encoder end
            incr tracks
        }

        set removed 0
        foreach obstruction [$block getObstructions] {
            if {[[$obstruction getBBox] getTechLayer] eq $m7} {
                odb::dbObstruction_destroy $obstruction
                incr removed
            }
        }
        puts "M7 aggressors: $tracks tracks, $removed obstructions removed"
    }

    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -pairs -coupling_threshold 0
    write_spef $::env(M7_SPEF)
    exit 0
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
if {$step eq "time"} {
    set corner $::env(M7_CORNER)
    set stage_corners [list $corner]
    source flow/load.tcl

    # The parasitics come before the constraints, as in sign-off, so that the
    # port budgets count from a register picked on the extracted clock tree.
    read_db $::env(M7_LAYOUT)
    source $rc_script
    foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }
    read_spef $::env(M7_SPEF)
    set ::clock_tree_built 1
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]

    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "no count of unannotated drivers"
    }

    set report [open $::env(M7_REPORT) w]
    puts $report "unannotated_drivers $unannotated"
    puts $report [format "setup_ps %.2f" [worst_slack -max]]
    puts $report [format "hold_ps %.2f" [worst_slack -min]]
    close $report
    report_checks -path_delay max -digits 1 > [file rootname $::env(M7_REPORT)]_setup.rpt
    report_checks -path_delay min -digits 1 > [file rootname $::env(M7_REPORT)]_hold.rpt
    exit 0
}

# ------------------------------------------------------------------------------
# Figures and verdict
# ------------------------------------------------------------------------------
# Runs in tclsh. Each report must give the value that is asked for, and the
# aggressor extraction must couple to some block net, or the check fails.
proc read_value {file key} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$key (\\S+)\$" $text -> value] || ![string is double -strict $value]} {
        error "$file: no $key"
    }
    return $value
}

if {$step eq "judge"} {
    set dir $::env(M7_DIR)
    set setup       [read_value $dir/aggressors_slow.txt setup_ps]
    set hold        [read_value $dir/aggressors_fast.txt hold_ps]
    set empty_setup [read_value $dir/empty_slow.txt setup_ps]
    set empty_hold  [read_value $dir/empty_fast.txt hold_ps]
    set coupled       [read_value $dir/aggressors_setup.txt coupled_nets]
    set empty_coupled [read_value $dir/empty_time.txt coupled_nets]
    set tracks        [read_value $dir/aggressors_setup.txt aggressor_nets]
    set coupling_ff   [read_value $dir/aggressors_setup.txt aggressor_cap_ff]
    set setup_factor  [read_value $dir/aggressors_setup.txt factor]
    set hold_factor   [read_value $dir/aggressors_hold.txt factor]

    puts [format "%-36s %10s %10s" "" "aggressors" "empty"]
    puts [format "%-36s %10.1f %10.1f" "setup slack at SS (ps)" $setup $empty_setup]
    puts [format "%-36s %10.1f %10.1f" "hold slack at FF (ps)" $hold $empty_hold]
    puts [format "%-36s %10d %10d" "block nets coupled to an aggressor" $coupled $empty_coupled]
    puts "aggressor tracks $tracks, coupling to them $coupling_ff fF, counted $setup_factor times for setup and $hold_factor times for hold"
    puts "FIGURE m7_aggressor_setup_ps $setup"
    puts "FIGURE m7_empty_setup_ps $empty_setup"
    puts "FIGURE m7_aggressor_hold_ps $hold"
    puts "FIGURE m7_empty_hold_ps $empty_hold"
    puts "FIGURE m7_aggressor_coupled_nets $coupled"
    puts "FIGURE m7_empty_coupled_nets $empty_coupled"

    # The rewritten parasitics must leave exactly the drivers unannotated that
    # the empty layout's leave, so no block net is lost.
    set failed 0
    foreach corner {slow fast} {
        set lost [read_value $dir/aggressors_$corner.txt unannotated_drivers]
        set kept [read_value $dir/empty_$corner.txt unannotated_drivers]
        if {$lost != $kept} {
            puts "M7 AGGRESSORS FAIL: $lost unannotated drivers at $corner with the aggressors, $kept with the tracks empty"
            set failed 1
        }
    }
    if {$tracks == 0 || $coupled == 0} {
        puts "M7 AGGRESSORS FAIL: the aggressor extraction couples to no block net"
        set failed 1
    }
    if {$setup < 0} {
        puts "M7 AGGRESSORS FAIL: setup slack $setup ps at SS with the aggressors switching against the block"
        set failed 1
    }
    if {$hold < 0} {
        puts "M7 AGGRESSORS FAIL: hold slack $hold ps at FF with the aggressors switching with the block"
        set failed 1
    }
    if {!$failed} { puts "M7 AGGRESSORS PASS" }
    exit $failed
}

error "M7_STEP must be extract, time or judge, not $step"
