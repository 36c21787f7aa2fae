# ==============================================================================
# reserve_m7.tcl   Obstructions on the top level's M7 tracks
# ==============================================================================
# The top level owns every third M7 track, x = 0.016 + 0.064 k um with k
# divisible by 3, over the whole die. Each gets an obstruction of the track's
# wire width and the die's height, so that no shape of the block lands on it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [[[ord::get_db] getTech] findLayer M7]

set half_width [expr {round($m7_track_width * $dbu / 2)}]
set reserved 0
for {set k 0} {1} {incr k $m7_reserved_every} {
    set x [expr {round(($m7_track_offset + $k * $m7_track_pitch) * $dbu)}]
    if {$x + $half_width > [$die xMax]} break
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
puts "M7 reservation: $reserved tracks obstructed"
