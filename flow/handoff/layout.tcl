# Placed and routed pictures of a level's final layout

source flow/handoff/level.tcl

read_db $level_build/final.odb

proc draw_layout {} {
    global handoff
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    set resolution [expr {min(0.2, $height / 600.0)}]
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
    save_image -resolution $resolution $handoff/reports/routed.png

    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    save_image -resolution $resolution $handoff/reports/placed.png
}
gui::show draw_layout false
