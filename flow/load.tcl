# ==============================================================================
# load.tcl   Kit, libraries and run settings shared by the stages
# ==============================================================================
# A stage sets stage_corners before sourcing this file; the first corner is the
# one that repair and reports aim at.

source flow/settings.tcl

set syn_dir    $::env(SYN_DIR)
set pnr_dir    $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
if {![info exists stage_corners]} { set stage_corners {slow} }
define_corners {*}$stage_corners
foreach corner $stage_corners {
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Object queries of the constraints must match something, so a renamed port or
# cell stops the stage instead of leaving a path unconstrained.
proc read_constraints {file} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list @ $command] {
            set found [::loose_@ {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "@ $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} { error "constraints $file: $message" }
}
# The flow's constraints; a speed grade names its own (FLOW_SDC_FILE).
set flow_sdc constraints/flt_flow.sdc
if {[info exists ::env(FLOW_SDC_FILE)]} { set flow_sdc $::env(FLOW_SDC_FILE) }
