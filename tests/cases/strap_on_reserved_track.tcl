# ==============================================================================
# strap_on_reserved_track.tcl   Placed layout with a VDD pad on a reserved M7 track
# ==============================================================================
# openroad -exit tests/cases/strap_on_reserved_track.tcl, with CASE_IN and CASE_OUT

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CASE_IN)

# Track k = 300 (x = 19.216 um) belongs to the top level.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[[ord::get_db] getTech] findLayer M7]
set x     [expr {round(($m7_track_offset + 300 * $m7_track_pitch) * $dbu)}]
set wire  [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $m7 [expr {$x - 16}] 100000 [expr {$x + 16}] 100080 STRIPE
write_def $::env(CASE_OUT)
