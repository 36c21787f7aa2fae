# ==============================================================================
# picture.tcl   Layout picture of a DEF
# ==============================================================================
# openroad -exit flow/picture.tcl, with PICTURE_DEF and PICTURE_PNG set

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Supply straps above M6 and the M7 reservation would hide the cells.
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
    catch { gui::set_display_controls $control visible false }
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image $::env(PICTURE_PNG) -width 1200 \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
