# Picture of a placed or routed database for the README, written by `make image`.
read_db $::env(IMAGE_ODB)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
