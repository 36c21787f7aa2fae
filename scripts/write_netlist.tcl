# ==============================================================================
# write_netlist.tcl   Verilog netlist of a layout database
# ==============================================================================

read_db $::env(NETLIST_DB)

# Taps, fill and decaps carry no logic and have no simulation model.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { lappend physical_cells $name }
    }
}
write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
