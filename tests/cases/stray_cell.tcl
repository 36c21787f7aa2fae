# ==============================================================================
# stray_cell.tcl   Layout with one buffer that no repair step names
# ==============================================================================
# Run by the layout tool with CASE_IN and CASE_OUT set.
# An unconnected buffer named spare_buffer_0 is placed on the first hold buffer.

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set site NULL
foreach inst [$block getInsts] {
    if {[string match {hold[0-9]*} [$inst getName]]} { set site $inst; break }
}
if {$site eq "NULL"} { error "no hold buffer to place the spare buffer on" }

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spare_buffer_0]
$buffer setLocation {*}[$site getLocation]
$buffer setPlacementStatus PLACED

write_db $::env(CASE_OUT)
