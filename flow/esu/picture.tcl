# ==========================================================================
# picture.tcl  image of the placed top from its DEF
# ==========================================================================

source [file join [file dirname [info script]] .. common platform.tcl]

set build_dir build/esu
if {[info exists ::env(ESU_BUILD_DIR)]} { set build_dir $::env(ESU_BUILD_DIR) }
set image     $::env(IMAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_lef $build_dir/lane/esu_lane.lef
read_def $build_dir/3_place.def

# Cells are too small to see at this scale, so the placement density map
# stands in for them. Lower layers and signal nets are left out.
set options {}
foreach {control value} {
  Layers/* false
  Layers/M7 true
  Nets/* false
  Nets/Power true
  Nets/Ground true
  Instances/* true
  Misc/Instances/Names true
  "Heat Maps/Placement Density" true
} {
  lappend options -display_option [list $control $value]
}

save_image -width 1000 {*}$options $image
