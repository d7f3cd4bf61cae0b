# ==========================================================================
# image.tcl  picture of the placed lane
# ==========================================================================

source [file join [file dirname [info script]] .. common platform.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# The power grid would hide the cells, and cells are drawn only at a
# resolution finer than a row.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution 0.2 $::env(IMAGE_FILE)

exit
