# ==============================================================================
# 8_views.tcl   Abstract, timing model and constraints for the top level
# ==============================================================================
# One session per corner (VIEW_CORNER), since a session with several corners
# gives the fast model the slow clock-to-output. VIEW_STAGE names the layout
# (7_finish, or 9_eco once sign-off reads the ECO).

set stage_corners [list $::env(VIEW_CORNER)]
source flow/load.tcl
set view_dir $pnr_dir/views
file mkdir $view_dir

# The model would count each port's driving cell into every arc, so it is
# written with ideal drivers, and the top level supplies its own.
read_db $pnr_dir/$::env(VIEW_STAGE).odb
set ::clock_tree_built 1
set ::ideal_port_drivers 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }
read_spef $pnr_dir/$::env(VIEW_STAGE).spef

write_timing_model -corner $::env(VIEW_CORNER) -library_name flt_$::env(VIEW_CORNER) \
    $view_dir/flt_$::env(VIEW_CORNER).lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The reservation obstructions go, so the top level's own tracks stay open in
# the abstract; the block's M7 wires lie between them and stay as they are.
if {$::env(VIEW_CORNER) eq "slow"} {
    set block [ord::get_db_block]
    set m7 [[[ord::get_db] getTech] findLayer M7]
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $m7} { odb::dbObstruction_destroy $obstruction }
    }
    write_abstract_lef $view_dir/flt_merged.lef

    # The abstract merges nearby shapes, and a merged M7 obstruction can cover a
    # reserved track. Each M7 rectangle is cut so that every reserved track, with
    # the M7 spacing on both sides, stays open.
    set open_half [expr {$m7_track_width / 2 + [$m7 getSpacing] / 1000.0}]
    set reserved_pitch [expr {$m7_track_pitch * $m7_reserved_every}]
    proc open_reserved_tracks {x0 y0 x1 y1} {
        global open_half reserved_pitch m7_track_offset
        set pieces {}
        set k [expr {int(floor(($x0 - $m7_track_offset + $open_half) / $reserved_pitch))}]
        set left $x0
        for {} {1} {incr k} {
            set centre [expr {$m7_track_offset + $k * $reserved_pitch}]
            if {$centre - $open_half >= $x1} break
            if {$centre + $open_half <= $left} continue
            if {$centre - $open_half > $left} { lappend pieces [list $left $y0 [expr {$centre - $open_half}] $y1] }
            set left [expr {$centre + $open_half}]
        }
        if {$left < $x1} { lappend pieces [list $left $y0 $x1 $y1] }
        return $pieces
    }

    set source [open $view_dir/flt_merged.lef]
    set target [open $view_dir/flt.lef w]
    set layer ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { puts $target $line; continue }
        if {$layer eq "M7" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            foreach piece [open_reserved_tracks $x0 $y0 $x1 $y1] {
                puts $target [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
            }
            continue
        }
        if {[regexp {^\s*END\s} $line]} { set layer "" }
        puts $target $line
    }
    close $source
    close $target
    file delete $view_dir/flt_merged.lef
    write_sdc -map_hpins $view_dir/flt.sdc
}
