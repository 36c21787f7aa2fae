# ==============================================================================
# pin_on_wrong_edge.tcl   Placed layout with res_valid moved to the west edge
# ==============================================================================
# openroad -exit tests/cases/pin_on_wrong_edge.tcl, with CASE_IN and CASE_OUT

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CASE_IN)

set block [ord::get_db_block]
set port  [$block findBTerm res_valid]
set pin   [lindex [$port getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width  [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top    [$box yMax]
odb::dbBPin_destroy $pin

set moved [odb::dbBPin_create $port]
odb::dbBox_create $moved $layer 0 $bottom $width $top
$moved setPlacementStatus PLACED
write_def $::env(CASE_OUT)
