# Placed and routed pictures of a level's final layout

source flow/handoff/level.tcl
source scripts/common.tcl

read_db $level_build/final.odb

proc draw_layout {} {
    global handoff
    set resolution [show_layout]
    save_image -resolution $resolution $handoff/reports/routed.png

    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    save_image -resolution $resolution $handoff/reports/placed.png
}
gui::show draw_layout false
