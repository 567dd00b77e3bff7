# Layout picture of a database, drawn by OpenROAD's viewer without a window:
# QT_QPA_PLATFORM=offscreen LAYOUT_DB=X.odb LAYOUT_PNG=X.png openroad -no_init -exit scripts/layout_png.tcl
read_db $::env(LAYOUT_DB)

set picture [open $::env(LAYOUT_PNG).tcl w]
puts $picture {
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
puts $picture "save_image -resolution [expr {min(0.2, $height / 600.0)}] $::env(LAYOUT_PNG)"
close $picture

gui::show "source $::env(LAYOUT_PNG).tcl" false
file delete $::env(LAYOUT_PNG).tcl
