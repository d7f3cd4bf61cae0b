# ==========================================================================
# global_place.tcl  first lane global placement, for scan order
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage $build_dir/2_4_scan_swap.odb
set_platform_rc
set_routing_layers -signal $routing_layers -clock $clock_layers

# Placement only fixes the scan order here, so wire length alone drives it.
global_placement -density $place_density

save_stage $build_dir/3_1_global_place.odb
