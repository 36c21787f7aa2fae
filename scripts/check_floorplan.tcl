# ==============================================================================
# check_floorplan.tcl   Floorplan and scan targets of a placed layout
# ==============================================================================
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF naming the DEF.
# Prints each figure and exits 1 on any miss.

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set misses 0

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc verdict {name figure good} {
    global misses
    puts [format "%-44s %-36s %s" $name $figure [expr {$good ? "ok" : "MISS"}]]
    if {!$good} { incr misses }
}

# ------------------------------------------------------------------------------
# Utilization and aspect
# ------------------------------------------------------------------------------
# Utilization is cells, taps and macros over the core, without fill. The target
# holds at the floorplan (CHECK_FLOORPLAN_DEF, by default 2_floorplan.def beside
# CHECK_DEF); placement may add at most util_growth points of buffers to it.
set util_growth 3.0

proc placed_area {kinds} {
    set area 0.0
    foreach master $kinds {
        if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {DECAP*} [[$inst getMaster] getName]]} {
        lappend cells $inst
    }
}
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set placed_util [expr {100 * [placed_area [lmap inst [$block getInsts] { $inst getMaster }]] / $core_area}]

set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF)
                                                                     : [file join [file dirname $::env(CHECK_DEF)] 2_floorplan.def]}]
set floorplan_masters {}
set inside 0
set file [open $floorplan_def]
while {[gets $file line] >= 0} {
    if {[string match {COMPONENTS *} $line]} { set inside 1; continue }
    if {[string match {END COMPONENTS*} $line]} break
    if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        lappend floorplan_masters [[ord::get_db] findMaster $master_name]
    }
}
close $file
set floorplan_util [expr {100 * [placed_area $floorplan_masters] / $core_area}]
set aspect [expr {$core_width / $core_height}]

set utilization_target [expr {[llength $fixed_core] ? $frozen_utilization : 100 * $core_utilization}]
verdict "utilization at the floorplan" [format "%.2f %% (target %.1f +- 1)" $floorplan_util $utilization_target] \
    [expr {abs($floorplan_util - $utilization_target) <= 1.0}]
verdict "utilization as placed" [format "%.2f %% (at most %.1f points more)" $placed_util $util_growth] \
    [expr {$placed_util - $floorplan_util <= $util_growth}]
verdict "core aspect (width over height)" [format "%.3f (target %.3f +- 0.03)" $aspect $core_aspect] \
    [expr {abs($aspect - $core_aspect) <= 0.03}]

# ------------------------------------------------------------------------------
# Macros: legality, rows and orientation
# ------------------------------------------------------------------------------
set north_bottom [um [$die yMax]]
set south_top    0.0
foreach inst $macros {
    set box [$inst getBBox]
    if {[string match {*_s0_*} [$inst getName]]} {
        set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    } else {
        set south_top [expr {max($south_top, [um [$box yMax]])}]
    }
}
set spine_mid [expr {($north_bottom + $south_top) / 2}]
verdict "macros found" "[llength $macros] (expected 20)" [expr {[llength $macros] == 20}]

set site_step [expr {round($site_width * $dbu)}]
set row_step  [expr {round($row_height * $dbu)}]
set illegal {}
set misturned {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
        lappend illegal "$name off the placement grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }

    # Subtable 0 in the north row, subtable 1 in the south row, control pins
    # facing the spine (MX family in the north), pins facing the channel.
    set row   [expr {[um [$box yMin]] > $spine_mid ? "north" : "south"}]
    set wants [expr {[string match {*_s0_*} $name] ? "north" : "south"}]
    if {[string match {*u_bank_high*} $name] || [string match {*_b0*} $name]} { set pins east } else { set pins west }
    set expected [dict get {north,east R180 north,west MX south,east MY south,west R0} "$row,$pins"]
    if {$row ne $wants || [$inst getOrient] ne $expected} {
        lappend misturned "$name in the $row row is [$inst getOrient], expected $wants row and $expected"
    }
}
verdict "macros inside the core, on grid, apart" "[llength $illegal] faults" [expr {![llength $illegal]}]
foreach fault $illegal { puts "    $fault" }
verdict "macro rows and orientations" "[llength $misturned] faults" [expr {![llength $misturned]}]
foreach fault $misturned { puts "    $fault" }

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            lappend intruders "[$inst getName] near [$macro getName]"
            break
        }
    }
}
verdict "cells inside a macro keep-out ($macro_halo um)" "[llength $intruders]" [expr {![llength $intruders]}]
foreach fault [lrange $intruders 0 9] { puts "    $fault" }

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
# Each port prefix has its edge; the event and scan ports keep to the west half.
set edges {clk west rst_n west key_ west res_ east evt_ north scan_ south}
set die_width [um [$die dx]]
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { lappend misplaced "$name has no pin"; continue }
    set box [$pin getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set gaps [list west $x east [expr {$die_width - $x}] south $y north [expr {[um [$die dy]] - $y}]]
    set edge west
    foreach {side gap} $gaps { if {$gap < [dict get $gaps $edge]} { set edge $side } }
    set wanted ""
    foreach {prefix side} $edges { if {[string match "$prefix*" $name]} { set wanted $side } }
    incr ports
    if {$wanted eq ""} {
        lappend misplaced "$name has no edge"
    } elseif {$edge ne $wanted} {
        lappend misplaced "$name on the $edge edge, expected $wanted"
    } elseif {[string match {evt_*} $name] || [string match {scan_*} $name]} {
        if {$x > $die_width / 2} { lappend misplaced "$name east of the middle" }
    }
}
verdict "ports on their edges" "$ports ports, [llength $misplaced] misplaced" [expr {![llength $misplaced]}]
foreach fault [lrange $misplaced 0 9] { puts "    $fault" }

set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_y [expr {([um [$clock_pin yMin]] + [um [$clock_pin yMax]]) / 2}]
verdict "clk on the spine axis" [format "%.2f um from it" [expr {abs($clock_y - $spine_mid)}]] \
    [expr {abs($clock_y - $spine_mid) <= 2.0}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# From scan_in[i], follow SI and QN from flop to flop, through the buffers that
# repair adds, to scan_out[i].
proc next_link {net chain} {
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set front [lassign $front current]
        if {$current in $seen} continue
        lappend seen $current
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list end {}] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {SDF*} $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front [$out getNet] }
                }
            }
        }
    }
    return [list lost {}]
}

set scan_flops 0
foreach inst $cells { if {[string match {SDF*} [[$inst getMaster] getName]]} { incr scan_flops } }
set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { lappend broken "scan_in\[$chain\] missing"; continue }
    set net [$bterm getNet]
    set length 0
    while {1} {
        lassign [next_link $net $chain] kind inst
        if {$kind ne "flop"} break
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL" || $length > $scan_flops} { set kind lost; break }
    }
    if {$kind ne "end"} { lappend broken "chain $chain lost after $length flops" }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set stitched [tcl::mathop::+ {*}$lengths]
verdict "scan chains traced" "[llength $lengths] of $scan_chains, [llength $broken] broken" \
    [expr {[llength $lengths] == $scan_chains && ![llength $broken]}]
foreach fault $broken { puts "    $fault" }
verdict "scan flops on a chain" "$stitched of $scan_flops" [expr {$stitched == $scan_flops && $scan_flops > 0}]
verdict "scan chain lengths" "$shortest to $longest flops" [expr {$longest - $shortest <= max(1, $longest / 100)}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set top_signal_layer [lindex [split $signal_layers -] end]
set top_clock_layer  [lindex [split $clock_layers -] end]
verdict "flow routing layers" "signal $signal_layers, clock $clock_layers" \
    [expr {[[$tech findLayer $top_signal_layer] getRoutingLevel] <= 7 && [[$tech findLayer $top_clock_layer] getRoutingLevel] <= 7}]

set high_signal {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend high_signal "pin [$bterm getName]" }
        }
    }
}

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------
# Reserved strips: x = 0.016 + 0.064 k um, k divisible by 3, track width wide.
set m7 [$tech findLayer M7]
set half_width [expr {round($m7_track_width * $dbu / 2)}]
set pitch [expr {round($m7_track_pitch * $dbu)}]
set offset [expr {round($m7_track_offset * $dbu)}]
set reserved_pitch [expr {$pitch * $m7_reserved_every}]

proc touches_reserved {x0 x1} {
    global half_width reserved_pitch offset
    set k [expr {int(floor(($x0 - $offset + $half_width) / double($reserved_pitch)))}]
    for {} {1} {incr k} {
        set centre [expr {$offset + $k * $reserved_pitch}]
        if {$centre - $half_width >= $x1} { return 0 }
        if {$centre + $half_width > $x0} { return 1 }
    }
}

set on_reserved {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                foreach part [$via getBoxes] {
                    if {[$part getTechLayer] ne $m7} continue
                    if {[touches_reserved [expr {$centre + [$part xMin]}] [expr {$centre + [$part xMax]}]]} {
                        lappend on_reserved "[$net getName] via at [um $centre]"
                    }
                }
            } elseif {[$box getTechLayer] eq $m7 && [touches_reserved [$box xMin] [$box xMax]]} {
                lappend on_reserved "[$net getName] strap at [um [$box xMin]]"
            }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set code [$decoder next]
        if {$code == $odb::dbWireDecoder_END_DECODE} break
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
            continue
        }
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > 7} { lappend high_signal "net [$net getName] on [$layer getName]" }
        if {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$layer eq $m7 && [llength $previous]} {
                set x0 [expr {min([lindex $point 0], [lindex $previous 0]) - $half_width}]
                set x1 [expr {max([lindex $point 0], [lindex $previous 0]) + $half_width}]
                if {[touches_reserved $x0 $x1]} { lappend on_reserved "[$net getName] wire at [um $x0]" }
            }
            set previous $point
        } elseif {$code in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            foreach part [[$decoder getTechVia] getBoxes] {
                if {[$part getTechLayer] ne $m7 || ![llength $previous]} continue
                set centre [lindex $previous 0]
                if {[touches_reserved [expr {$centre + [$part xMin]}] [expr {$centre + [$part xMax]}]]} {
                    lappend on_reserved "[$net getName] via at [um $centre]"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m7 && [touches_reserved [$box xMin] [$box xMax]]} {
                lappend on_reserved "pin [$bterm getName]"
            }
        }
    }
}
set reservations 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} { incr reservations }
}
set expected_reservations [expr {int(([$die xMax] - $offset - $half_width) / $reserved_pitch) + 1}]
verdict "signal pins and wires above M7" "[llength $high_signal]" [expr {![llength $high_signal]}]
foreach fault [lrange $high_signal 0 9] { puts "    $fault" }
verdict "M7 reservation obstructions" "$reservations of $expected_reservations tracks" [expr {$reservations == $expected_reservations}]
verdict "shapes on reserved M7 tracks" "[llength $on_reserved]" [expr {![llength $on_reserved]}]
foreach fault [lrange $on_reserved 0 9] { puts "    $fault" }

puts [expr {$misses ? "check_floorplan: $misses misses" : "check_floorplan: all targets met"}]
exit [expr {$misses ? 1 : 0}]
