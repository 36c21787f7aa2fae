# ==============================================================================
# settings.tcl   Flow settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------
set design_top   flt_top
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# RVT comes first, so flip-flops and taps take it. Synthesis
# maps to RVT and LVT; layout repair may also swap late cells to SLVT, which
# the specification limits to 28% of the cells.
set cell_flavours  {RVT R LVT L SLVT SL}
set synth_flavours {RVT LVT}
set slvt_limit     28
set macro_masters  {fakeram_256x128 fakeram_256x64}

# Functional mode's constraints, which the views and the checks read; a speed
# grade names its own (FUNC_SDC_FILE).
set func_sdc constraints/flt_func.sdc
if {[info exists ::env(FUNC_SDC_FILE)]} { set func_sdc $::env(FUNC_SDC_FILE) }

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [lmap {flavour tag} $cell_flavours { string cat $platform_dir/lef/asap7sc7p5t_28_ $tag _1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/ $master .lef }]

# Liberty by corner; the macros have one typical view, used at every corner
foreach {corner tag} {slow SS typical TT fast FF} {
    set libs($corner) {}
    foreach {flavour letter} $cell_flavours {
        foreach group {AO_%V_%C_nldm_211120.lib.gz INVBUF_%V_%C_nldm_220122.lib.gz
                       OA_%V_%C_nldm_211120.lib.gz SEQ_%V_%C_nldm_220123.lib
                       SIMPLE_%V_%C_nldm_211120.lib.gz} {
            lappend libs($corner) $lib_dir/asap7sc7p5t_[string map [list %V $flavour %C $tag] $group]
        }
    }
    foreach master $macro_masters { lappend libs($corner) $lib_dir/$master.lib }
}

set rc_script    $platform_dir/setRC.tcl

# Cut resistance in ohms for extraction, as in the platform's setRC.tcl (V9 as V8), since
# the technology LEF has none
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set track_script $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Flops without a scan twin, latches and the scan flops themselves stay out, so
# every register maps to DFFHQN and the scan swap finds its SDFH twin. Clock
# gates come only from the RTL, and the platform bars its smallest cells (*xp*)
# for pin access.
set dont_use_cells    {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set synth_late_derate 1.10
set tie_low           {TIELOx1_ASAP7_75t_R L}
set tie_high          {TIEHIx1_ASAP7_75t_R H}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.270
set core_utilization 0.52
set core_aspect      1.5
set core_margin      1.08

# The frozen outline is the core's width and height in um, as the floorplan
# log gives them (the die adds core_margin on every side). Empty, the core
# follows the cell area.
set fixed_core {302.508 200.880}

# The refresh lanes, an RTL change after the freeze, raised the utilization
# at the floorplan in the frozen outline from 52.2% to 54.1%, and the
# floorplan check holds the frozen outline to that figure.
set frozen_utilization 54.1

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# 1,000 cells of about 0.25 um2 fill 5 um of an 84 um tile at 60%, but its 530 spine nets need 13 um
# of M3, M5 and free M7 at 40 tracks per um; two 1.08 um keep-outs make rows of 14.04 um, which still get taps.
set tile_channel  16.2
set macro_halo    1.08
set east_region   21.6

# Banks that stand back to back keep the M4 spacing of wide metal (0.072 um)
# between their obstructions, rounded up to the site grid.
set macro_gap     0.072

# The spine is what remains between the two rows (core height less 2 x 84 um); its 650 east-bound
# nets need about 20 um of M2, M4 and M6 at 33 free tracks per um, and the stash fills the rest.

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_length           0.4

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------
set m7_track_offset   0.016
set m7_track_pitch    0.064
set m7_track_width    0.032
set m7_reserved_every 3

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set pdn_m5 {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set pdn_m9 {width 1.6   spacing 9.2   pitch 21.6 offset 5.0}

# An M8 strap lies over an M6 strap of its own net: VSS over the VSS strap of
# one M6 pair and VDD over the VDD strap of the next, repeating every three pairs.
set pdn_m8_width    1.6
set pdn_m8_pitch    16.2
set pdn_stack_pitch 1.92

# The platform gives M8 and M9 no resistance.
set m8_m9_rc {M8 8.4e-3 M9 8.9e-3}

# Static drop at full access rate, fed at the M9 supply pins
set macro_power    {fakeram_256x128 3e-3 fakeram_256x64 2e-3}
set supply_voltage {slow 0.63 typical 0.70 fast 0.77}
set ir_drop_limit  3.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density 0.60
set scan_chains   16
set scan_buffer   BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree is built of LVT buffers up to BUFx16f, which took insertion at SS
# from 360-382 ps (RVT up to BUFx12f) to 266-283 ps, since 5% of every ps of
# clock path that launch and capture do not share is lost on both setup and
# hold. With clusters of 30 one leaf ran a long wire and clocked res_valid
# 34 ps late (runs/r07_closure.rst).
set clock_layer        M5
set clock_buffer       BUFx16f_ASAP7_75t_L
set clock_tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_max_skew     20
set port_skew_limit    30
set slew_margin        10

# Hold margin of the repairs before extraction. Worst hold fell 6.6 ps from
# the tree's estimates to the routed extraction in R07's trials, and the ECO
# pads the rest to eco_hold_margin on extracted wires; the earlier margin of
# 15 ps padded 1,540 more cells, most on scan links.
set hold_margin        8

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Signals and clocks stay below M7. Every free M7 track lies beside one of
# the top level's, and with those switching against the block the routed
# design lost 167 ps of setup (runs/r05_m7_aggressors.rst); without M7 it
# keeps positive slack with them.
set signal_layers    M2-M6
set clock_layers     M4-M6
set route_adjustment 0.25
set route_iterations 64
set fill_cells {}
foreach {flavour letter} $cell_flavours {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${fill}_ASAP7_75t_$letter }
}

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# The ECO times on the sign-off extraction and agrees with sign-off within
# 1 ps on hold, so its margin covers only the top level's flat timing, which
# read block hold 4 to 6 ps worse than the block alone.
set eco_hold_margin 6

# Sign-off read 0.330 ns (limit 0.32) at a hold buffer that fed four SRAM write
# data pins 150 um apart, where the layout's own extraction read under 0.25 ns.
set eco_slew_margin 30
