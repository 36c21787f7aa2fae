# ==============================================================================
# late_port_register.tcl   Clock tree with the result valid register clocked late
# ==============================================================================
# Run by the layout tool with CASE_IN and CASE_OUT set.
# Four buffers go between res_valid's register and its clock leaf.

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set register [$block findInst {u_resolve.res_valid$_DFF_P_}]
if {$register eq "NULL"} { error "no result valid register" }

set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master "late_clock_buffer_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "late_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
$clock_pin connect $net

write_db $::env(CASE_OUT)
