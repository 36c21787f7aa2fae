# ==============================================================================
# macros.tcl   SRAM placement along the west-to-east data flow
# ==============================================================================
# North row (subtable 0) and south row (subtable 1), west to east:
#   fingerprint pair  b0 | channel | b1      against the spine, 42 um tall
#   way tile w0..w3   high | channel | low   against the core edge, 84 um tall
# The west bank of a pair has its pins east and the east bank its pins west, so
# both face their channel, and neighbouring pairs abut back to back. Control pins
# (address, enables, clock) sit at one end of the pin edge and face the spine.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "[llength $found] instances of $master match $pattern" }
    return [lindex $found 0]
}

proc on_grid {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# The SRAM pins are horizontal M4 shapes, and the router reaches only those on
# an M4 track. From the row at target_y, step rows up or down (direction 1 or
# -1) until the pins of the master in this orientation sit on tracks.
set m4_tracks {}
foreach y [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY] { dict set m4_tracks $y 1 }

proc row_with_pins_on_track {master orientation target_y direction} {
    global core_y0 row_height m4_tracks dbu
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { set pin_box [$mterm getBBox]; break }
    }
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$orientation in {MX R180}} { set centre [expr {[$master getHeight] - $centre}] }
    set row [expr {round(($target_y - $core_y0) / $row_height)}]
    for {set step 0} {$step < 16} {incr step} {
        set y [expr {$core_y0 + $row * $row_height}]
        if {[dict exists $m4_tracks [expr {round($y * $dbu) + $centre}]]} { return $y }
        incr row $direction
    }
    error "no row near $target_y puts the pins of [$master getName] on M4 tracks"
}

# ------------------------------------------------------------------------------
# Columns and rows
# ------------------------------------------------------------------------------
set key_master [lindex $macro_masters 0]
set fp_master  [lindex $macro_masters 1]
set key_bank_width  [expr {[[[ord::get_db] findMaster $key_master] getWidth]  / double($dbu)}]
set key_bank_height [expr {[[[ord::get_db] findMaster $key_master] getHeight] / double($dbu)}]
set fp_bank_height  [expr {[[[ord::get_db] findMaster $fp_master] getHeight]  / double($dbu)}]

set key_bank [[ord::get_db] findMaster $key_master]
set fp_bank  [[ord::get_db] findMaster $fp_master]
set slot_width [on_grid [expr {$key_bank_width + $macro_gap}] 0 $site_width]
set tile_width [expr {2 * $slot_width + $tile_channel}]
set tiles_x0   [expr {$core_x0 + floor(($core_x1 - $east_region - 4 * $tile_width - $core_x0) / $site_width) * $site_width}]
set pair_x0    [expr {$tiles_x0 - $tile_width}]
set north_y    [row_with_pins_on_track $key_bank MX [expr {$core_y0 + floor(($core_y1 - $key_bank_height - $core_y0) / $row_height) * $row_height}] -1]
set south_y    [row_with_pins_on_track $key_bank R0 $core_y0 1]
set spine_y0   [expr {$south_y + $key_bank_height}]
set spine_y1   $north_y
set spine_mid  [expr {($spine_y0 + $spine_y1) / 2}]
set fp_north_y [row_with_pins_on_track $fp_bank MX $north_y 1]
set fp_south_y [row_with_pins_on_track $fp_bank R0 [expr {$spine_y0 - $fp_bank_height}] -1]

if {$pair_x0 - $core_x0 < 20} { error "west region is only [expr {$pair_x0 - $core_x0}] um wide" }
puts [format "macros: tiles from x %.3f, tile %.3f um, spine %.3f to %.3f um" $tiles_x0 $tile_width $spine_y0 $spine_y1]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Orientation by row and side: north banks are flipped in y (MX family) so that
# their control pins face the spine below them.
set orientation(north,west) R180
set orientation(north,east) MX
set orientation(south,west) MY
set orientation(south,east) R0

proc place_bank {inst x y row side} {
    global orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation($row,$side) -exact
    $inst setPlacementStatus FIRM
}

foreach {subtable row tile_y fp_y} [list 0 north $north_y $fp_north_y 1 south $south_y $fp_south_y] {
    place_bank [find_macro $fp_master "*u_fp_s${subtable}_b0*"] $pair_x0 $fp_y $row west
    place_bank [find_macro $fp_master "*u_fp_s${subtable}_b1*"] [expr {$pair_x0 + $slot_width + $tile_channel}] $fp_y $row east
    for {set way 0} {$way < 4} {incr way} {
        set x [expr {$tiles_x0 + $way * $tile_width}]
        place_bank [find_macro $key_master "*u_way_s${subtable}_w${way}*u_bank_high*"] $x $tile_y $row west
        place_bank [find_macro $key_master "*u_way_s${subtable}_w${way}*u_bank_low*"] [expr {$x + $slot_width + $tile_channel}] $tile_y $row east
    }
}

set unplaced [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst isPlaced]} continue
    $inst getName
}]
if {[llength $unplaced]} { error "macros left unplaced: $unplaced" }
