# ==============================================================================
# 2_floorplan.tcl   Die, macros, M7 reservation, taps, grid, pins, scan flops
# ==============================================================================

set stage_corners {slow}
source flow/load.tcl

read_verilog $syn_dir/flt_synth.v
link_design $design_top
read_constraints $flow_sdc
source $rc_script

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------
source flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------
# The core holds the cells as they stand now (scan flops included) and the
# macros at core_utilization, at core_aspect (width over height). Its height
# goes in steps of eight rows (2.16 um, a multiple of the M4 pitch too), so the
# north SRAMs can sit flush with the core edge with their pins on M4 tracks.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# A frozen outline must keep to the same grid, or the macros and pins shift.
if {[llength $fixed_core]} {
    lassign $fixed_core core_width core_height
    set sites [expr {$core_width / $site_width}]
    set steps [expr {$core_height / (8 * $row_height)}]
    if {abs($sites - round($sites)) > 1e-6 || abs($steps - round($steps)) > 1e-6} {
        error "fixed_core {$fixed_core}: the width must be a multiple of $site_width um and the height of [expr {8 * $row_height}] um"
    }
} else {
    set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width  [expr {round(sqrt($core_target * $core_aspect) / $site_width) * $site_width}]
    set core_height [expr {round($core_target / $core_width / (8 * $row_height)) * 8 * $row_height}]
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: set fixed_core {%.3f %.3f} freezes this outline" $core_width $core_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_script

# ------------------------------------------------------------------------------
# Macros and reservation
# ------------------------------------------------------------------------------
source flow/macros.tcl
source flow/reserve_m7.tcl

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Power grid and pins
# ------------------------------------------------------------------------------
source flow/pdn.tcl
source flow/pins.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
report_design_area
write_db  $pnr_dir/2_floorplan.odb
write_def $pnr_dir/2_floorplan.def
