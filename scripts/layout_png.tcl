# usage: LAYOUT_DB=... IMAGE=... QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui scripts/layout_png.tcl
# runs/final.png comes from this script on the final database of run r16, at RESOLUTION 0.4 um a pixel
read_db $::env(LAYOUT_DB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::fit

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] -resolution $::env(RESOLUTION) $::env(IMAGE)
