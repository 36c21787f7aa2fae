# ==============================================================================
# pins.tcl   Ports by interface along their edges
# ==============================================================================
# West: clk on the spine axis with rst_n beside it, the key bus around them.
# East: the result bus around the spine axis. North: the event port over the
# west region, where the event FIFO sits. South: scan at the west end.
# Pins sit on tracks of M4 (west, east) or M5 (north, south), spread evenly.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc track_of {layer_name value} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[[[[ord::get_db] getTech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set target [expr {round($value * $dbu)}]
    set best [lindex $positions 0]
    foreach position $positions {
        if {abs($position - $target) < abs($best - $target)} { set best $position }
    }
    expr {$best / double($dbu)}
}

proc place_port {name edge position} {
    global pin_layer_horizontal pin_layer_vertical pin_length die_x1 die_y1
    set half [expr {$pin_length / 2}]
    switch $edge {
        west  { set layer $pin_layer_horizontal; set location [list $half [track_of $layer $position]] }
        east  { set layer $pin_layer_horizontal; set location [list [expr {$die_x1 - $half}] [track_of $layer $position]] }
        north { set layer $pin_layer_vertical;   set location [list [track_of $layer $position] [expr {$die_y1 - $half}]] }
        south { set layer $pin_layer_vertical;   set location [list [track_of $layer $position] $half] }
    }
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / 1000.0}]
    if {$edge in {west east}} { set size [list $pin_length $width] } else { set size [list $width $pin_length] }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

proc spread_ports {names edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / double(max($count - 1, 1))}]
    set index 0
    foreach name $names {
        place_port $name $edge [expr {$from + $index * $step}]
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# ------------------------------------------------------------------------------
# West: clock, reset and key bus
# ------------------------------------------------------------------------------
place_port clk   west $spine_mid
place_port rst_n west [expr {$spine_mid + 1.0}]

set key_ports [concat key_valid [bus key_data 128]]
spread_ports [lrange $key_ports 0 64]   west [expr {$spine_mid - 70}] [expr {$spine_mid - 3}]
spread_ports [lrange $key_ports 65 end] west [expr {$spine_mid + 4}] [expr {$spine_mid + 70}]

# ------------------------------------------------------------------------------
# East: result bus
# ------------------------------------------------------------------------------
spread_ports [concat res_valid [bus res_data 40]] east [expr {$spine_mid - 20}] [expr {$spine_mid + 20}]

# ------------------------------------------------------------------------------
# North: event port over the west region
# ------------------------------------------------------------------------------
spread_ports [concat evt_valid evt_ready [bus evt_data 128]] north [expr {$core_x0 + 2}] [expr {$tiles_x0 - 2}]

# ------------------------------------------------------------------------------
# South: scan at the west end
# ------------------------------------------------------------------------------
set scan_ports scan_en
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
spread_ports $scan_ports south [expr {$core_x0 + 2}] [expr {$core_x0 + 2 + [llength $scan_ports]}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "ports left unplaced: [lrange $unplaced 0 9]" }
