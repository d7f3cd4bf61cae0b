# ==========================================================================
# pins.tcl  top-level pin placement by edge
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_top_stage $build_dir/2_2_macros.odb

# The pins are placed again after the first global placement, once the
# cells they serve have a place.
place_top_pins

save_stage $build_dir/2_3_pins.odb
