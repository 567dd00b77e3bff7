# Procedures shared by the project's own checks and pictures

# Database to judge: CHECK_DB, or else the level's latest stage from the
# earliest given on. Returns an empty string when there is none.
proc level_database {level earliest} {
    if {[info exists ::env(CHECK_DB)]} {
        return $::env(CHECK_DB)
    }
    set stages {final 9_route 9_groute 8_cts 7_stitch 6_place}
    foreach stage [lrange $stages 0 [lsearch -exact $stages $earliest]] {
        if {[file exists build/$level/$stage.odb]} {
            return build/$level/$stage.odb
        }
    }
    return ""
}

# Taps, fill and decap carry no logic
proc is_filler {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Layout view for pictures, without the supply nets. Returns the image
# resolution, 0.2 um a pixel or finer, so that a small block is still 600
# pixels high.
proc show_layout {} {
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
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    return [expr {min(0.2, $height / 600.0)}]
}
