# ==========================================================================
# global_place.tcl  first top global placement, for scan and pin order
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_top_stage $build_dir/2_5_scan_swap.odb
set_platform_rc
set_routing_layers -signal $routing_layers -clock $routing_layers

# Ingress region
# The beat has 389 ps from pin to register, so the ingress buffer is kept
# within reach of the south pins.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set region [odb::dbRegion_create $block ingress]
odb::dbBox_create $region \
  [expr {$centre - [to_dbu [expr {$south_span / 2 + $ingress_reach}]]}] [$core yMin] \
  [expr {$centre + [to_dbu [expr {$south_span / 2 + $ingress_reach}]]}] \
  [expr {[$core yMin] + [to_dbu $ingress_reach]}]
set group [odb::dbGroup_create $region ingress]
set members 0
foreach inst [$block getInsts] {
  if {[string match $ingress_cells [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} { error "global place: no cell matches $ingress_cells" }
puts "global place: $members ingress cells kept within $ingress_reach um of the south edge"

# Placement only fixes the scan order here, so wire length alone drives it.
global_placement -density $place_density

save_stage $build_dir/3_1_global_place.odb
