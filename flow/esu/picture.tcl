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
# A placed top shows the placement density map in place of its cells,
# which are too small to see, with only the M7 straps. A routed top shows
# its signal wires on M4 to M7 instead.
if {[info exists ::env(PICTURE_DEF)]} {
  read_def $::env(PICTURE_DEF)
  set settings {
    Layers/* false
    Layers/M4 true
    Layers/M5 true
    Layers/M6 true
    Layers/M7 true
    Nets/* true
    Nets/Power false
    Nets/Ground false
    Instances/* true
    Misc/Instances/Names true
  }
} else {
  read_def $build_dir/3_place.def
  set settings {
    Layers/* false
    Layers/M7 true
    Nets/* false
    Nets/Power true
    Nets/Ground true
    Instances/* true
    Misc/Instances/Names true
    "Heat Maps/Placement Density" true
  }
}

set options {}
foreach {control value} $settings {
  lappend options -display_option [list $control $value]
}

save_image -width 1000 {*}$options $image
