# ==============================================================================
# layout_targets.tcl   SLVT share, utilization and the M7 reservation
# ==============================================================================

source flow/settings.tcl

set slvt_limit_pct    28.0
set m7_offset_um      0.016
set m7_pitch_um       0.064
set m7_reserved_every 3

set layout $::env(TARGET_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells and utilization
# ------------------------------------------------------------------------------
# Taps, fill and decaps are not counted as cells; utilization counts cells,
# taps and macros over the core.
set cells 0
set slvt_cells 0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock] || [string match {TAPCELL*} $name]} continue
    incr cells
    if {[string match {*_ASAP7_75t_SL} $name]} { incr slvt_cells }
}
if {!$cells} { error "$layout holds no standard cells" }
set core [$block getCoreArea]
set utilization [expr {100.0 * $used_area / ([$core dx] * double([$core dy]))}]
set slvt_pct    [expr {100.0 * $slvt_cells / $cells}]

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------
# Every third M7 track belongs to the top level. A shape of any net, signal
# or supply, that overlaps such a track by any amount is a violation.
set m7 [[[ord::get_db] getTech] findLayer M7]
if {$m7 eq "NULL"} { error "the technology has no M7" }
set track_half  [expr {[$m7 getWidth] / 2}]
set track_first [expr {round($m7_offset_um * $dbu)}]
set track_pitch [expr {round($m7_pitch_um * $dbu)}]

proc reserved_track_hit {x_min x_max} {
    global track_half track_first track_pitch m7_reserved_every
    set k [expr {max(0, int(ceil(double($x_min - $track_half - $track_first) / $track_pitch)))}]
    for {} {$track_first + $k * $track_pitch - $track_half < $x_max} {incr k} {
        set centre [expr {$track_first + $k * $track_pitch}]
        if {$k % $m7_reserved_every == 0 && $centre + $track_half > $x_min} { return $centre }
    }
    return ""
}

set violations 0
set m7_shapes 0
proc check_m7 {what x_min x_max y_min y_max} {
    global violations m7_shapes dbu
    incr m7_shapes
    set centre [reserved_track_hit $x_min $x_max]
    if {$centre eq ""} return
    incr violations
    if {$violations <= 20} {
        puts [format "M7 %s at x %.3f-%.3f, y %.3f-%.3f um covers the reserved track at x = %.3f um" $what \
            [expr {$x_min / double($dbu)}] [expr {$x_max / double($dbu)}] \
            [expr {$y_min / double($dbu)}] [expr {$y_max / double($dbu)}] [expr {$centre / double($dbu)}]]
    }
}

proc check_via_boxes {what via x y} {
    global m7
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m7} continue
        check_m7 $what [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]
    }
}

proc via_of {object} {
    set via [$object getTechVia]
    if {$via eq "NULL"} { set via [$object getVia] }
    return $via
}

set shape [odb::dbShape]
foreach net [$block getNets] {
    set net_name [$net getName]

    # Routed wires and vias
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                check_via_boxes "via of $net_name" [via_of $shape] $x $y
            } elseif {[$shape getTechLayer] eq $m7} {
                check_m7 "wire of $net_name" [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]
            }
        }
    }

    # Supply wires and vias
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                check_via_boxes "via of $net_name" $via $x $y
            } elseif {[$box getTechLayer] eq $m7} {
                check_m7 "supply wire of $net_name" [$box xMin] [$box xMax] [$box yMin] [$box yMax]
            }
        }
    }
}

# Block pins
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                check_m7 "pin [$bterm getName]" [$box xMin] [$box xMax] [$box yMin] [$box yMax]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
puts [format "%-28s %s" layout $layout]
puts [format "%-28s %d" "standard cells" $cells]
puts [format "%-28s %d (%.1f %%, limit %.0f %%)" "SLVT cells" $slvt_cells $slvt_pct $slvt_limit_pct]
puts [format "%-28s %.1f %%" "utilization" $utilization]
puts [format "%-28s %d shapes, %d on reserved tracks" "M7" $m7_shapes $violations]
puts [format "FIGURE slvt_pct %.1f" $slvt_pct]
puts [format "FIGURE utilization_pct %.1f" $utilization]
puts [format "FIGURE m7_reserved_violations %d" $violations]

set misses {}
if {$slvt_pct > $slvt_limit_pct} { lappend misses "SLVT share over $slvt_limit_pct %" }
if {$violations} { lappend misses "$violations M7 shapes on reserved tracks" }
if {[llength $misses]} { error [join $misses ", "] }
