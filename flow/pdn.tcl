# ==============================================================================
# pdn.tcl   Power grid from M1 rails to M9 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Straps are set VSS first, then VDD. M6 and M8 are both horizontal, so pdngen
# makes no vias between them, and the stacks below join them instead.
set m8_offset  [expr {[dict get $pdn_m6 offset] + [dict get $pdn_m6 width] / 2 + [dict get $pdn_m6 pitch] - $pdn_m8_width / 2}]
set m8_spacing [expr {[dict get $pdn_m6 pitch] + [dict get $pdn_m6 width] + [dict get $pdn_m6 spacing] - $pdn_m8_width}]

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9} -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} [list M5 $pdn_m5 M6 $pdn_m6 M9 $pdn_m9] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $m8_spacing -pitch $pdn_m8_pitch -offset $m8_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The core's M5 straps cross the SRAMs, whose M4 rails take vias to them.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# M6 to M8 stacks
# ------------------------------------------------------------------------------
# Where an M8 strap lies over an M6 strap of its net, a V6-M7-V7 stack joins
# them every pdn_stack_pitch. The stacks stand on M7 tracks with k mod 3 = 1,
# never on the top level's reserved tracks (k mod 3 = 0).
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set m7    [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set track_step [expr {int(round($pdn_stack_pitch / $m7_track_pitch))}]
if {$track_step % $m7_reserved_every} { error "pdn_stack_pitch must be a multiple of $m7_reserved_every M7 tracks" }
set pad_half_x [expr {round($m7_track_width * $dbu / 2)}]
set pad_half_y [expr {round(0.04 * $dbu)}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps(M6) {}
    set straps(M8) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M6 M8}} { lappend straps($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    set stack_wire [odb::dbSWire_create $net ROUTED]
    set stacks 0
    foreach upper $straps(M8) {
        lassign $upper ux0 uy0 ux1 uy1
        foreach lower $straps(M6) {
            lassign $lower lx0 ly0 lx1 ly1
            if {$ly0 < $uy0 || $ly1 > $uy1} continue
            set y  [expr {($ly0 + $ly1) / 2}]
            set x0 [expr {max($ux0, $lx0) + $pad_half_x}]
            set x1 [expr {min($ux1, $lx1) - $pad_half_x}]
            set first_k [expr {int(ceil(($x0 / double($dbu) - $m7_track_offset) / $m7_track_pitch))}]
            while {$first_k % $m7_reserved_every != 1} { incr first_k }
            for {set k $first_k} {1} {incr k $track_step} {
                set x [expr {round(($m7_track_offset + $k * $m7_track_pitch) * $dbu)}]
                if {$x > $x1} break
                odb::dbSBox_create $stack_wire $via67 $x $y STRIPE
                odb::dbSBox_create $stack_wire $m7 [expr {$x - $pad_half_x}] [expr {$y - $pad_half_y}] \
                    [expr {$x + $pad_half_x}] [expr {$y + $pad_half_y}] STRIPE
                odb::dbSBox_create $stack_wire $via78 $x $y STRIPE
                incr stacks
            }
        }
    }
    if {$stacks == 0} { error "no M6 to M8 stack on $net_name: M8 straps miss the M6 straps" }
    puts "power grid: $stacks M6 to M8 stacks on $net_name"
}

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning -error_file $report_dir/grid_$net_name.rpt
}
