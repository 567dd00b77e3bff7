# Layout picture of a database, drawn by OpenROAD's viewer without a window:
# QT_QPA_PLATFORM=offscreen LAYOUT_DB=X.odb LAYOUT_PNG=X.png openroad -no_init -exit scripts/layout_png.tcl
source scripts/common.tcl

read_db $::env(LAYOUT_DB)

gui::show {save_image -resolution [show_layout] $::env(LAYOUT_PNG)} false
