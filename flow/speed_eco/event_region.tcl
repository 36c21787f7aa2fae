# ==============================================================================
# event_region.tcl   The event FIFO's registers under the event port
# ==============================================================================
# evt_ready arrives 462 ps into the 770 ps cycle at the north-west corner
# and selects the next state of about 140 of the FIFO's registers, so those
# paths have some 200 ps for the buffer tree and the muxes. Left to the
# placer, the FIFO spread into the channels 60 to 200 um east of the port,
# and its paths missed sign-off by 0.9 ps and the M7 aggressor check by
# 11.7 ps (R41). Its registers are kept in the free core north of the
# fingerprint macros and west of the first key bank, under the event pins
# (north edge, x 3 to 81 um), where the presentation registers also meet
# their own output budget of 462 ps. The legalizer keeps every other cell
# out of the region, so it stops 3 um short of the north and west core
# edges: a region up to the edges pushed the buffer of evt_ready 53 um from
# its pin, and its port net of 1 kohm and 4.5 fF put the timing model 1.5
# ps off the netlist (R41).

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block event_fifo]
odb::dbBox_create $region [expr {round(4.0 * $dbu)}] [expr {round(150.0 * $dbu)}] \
    [expr {round(82.0 * $dbu)}] [expr {round(199.0 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region event_fifo]

set grouped 0
foreach inst [$block getInsts] {
    if {[string match u_event_fifo.* [$inst getName]]} {
        $group addInst $inst
        incr grouped
    }
}
if {!$grouped} { error "event_region: no register of u_event_fifo found" }

# The gates that feed the registers' data pins, two levels deep, join them
# when they drive nothing outside the group, so that the long wire is the
# one from the port, which repair can buffer, and not one into a register.
set members [dict create]
foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
set front [$group getInsts]
for {set level 1} {$level <= 2} {incr level} {
    set next {}
    foreach inst $front {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set output [$net getFirstOutput]
            if {$output eq "NULL"} continue
            set driver [$output getInst]
            if {[dict exists $members [$driver getName]] || [[$driver getMaster] isSequential]} continue
            set inside 1
            foreach out [$driver getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                foreach load [[$out getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} { set inside 0 }
                }
            }
            if {!$inside} continue
            $group addInst $driver
            dict set members [$driver getName] 1
            lappend next $driver
        }
    }
    set front $next
}
puts "event region: $grouped registers of the event FIFO and [expr {[dict size $members] - $grouped}] gates before them"
