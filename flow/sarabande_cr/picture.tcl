read_db $::env(PICTURE_ODB)
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution 0.4 $::env(PICTURE)
} false
