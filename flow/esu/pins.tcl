# ==========================================================================
# pins.tcl  top-level pin placement by edge
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_top_stage $build_dir/2_2_macros.odb

place_top_pins

save_stage $build_dir/2_3_pins.odb
