# ==========================================================================
# floorplan.tcl  lane outline, rows and SRAM placement
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_name

if {[read_checked_sdc $func_sdc]} { error "functional constraints name objects that do not exist" }

# ------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------

proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  lsort $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------

# The die is release 1.1's, so that the lane drops into the same top; the
# measured area only gives the utilization, which check_floorplan.py holds
# to the target.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The west SRAM stack and a band of rows above and below it set a floor.
set m $core_margin
lassign [master_size $feature_ram] feature_width feature_height
lassign [master_size $descriptor_ram] descriptor_width descriptor_height
set stack_gap    [expr {ceil(2 * $macro_halo / $macro_grid_y) * $macro_grid_y}]
set stack_height [expr {$feature_height + $stack_gap + $descriptor_height}]
set least_height [expr {$stack_height + 2 * ($m + $macro_halo + $macro_grid_y)}]

lassign $die_size die_width die_height
if {$die_height < $least_height} {
  error [format "die height %.3f um is below the SRAM stack's %.3f um" $die_height $least_height]
}

set core_box [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
make_platform_tracks

lassign $core_box core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.1f um2, utilization %.3f" \
  $cell_area $macro_area $die_width $die_height $core_area $utilization]

# ------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------

set feature_rams    [find_macros $feature_ram]
set descriptor_rams [find_macros $descriptor_ram]
if {[llength $feature_rams] != 2 || [llength $descriptor_rams] != 1} {
  error "expected two $feature_ram and one $descriptor_ram, found [llength $feature_rams] and [llength $descriptor_rams]"
}

# The SRAM pins lie on the west edge in R0. The west feature RAM is mirrored
# so that its pins face the logic, and the descriptor RAM stands above it.
# The stack on the west edge is centred, so the bands of rows south and
# north of the SRAMs come out alike.
set feature_y    [expr {$core_bottom + [snap_down [expr {($core_top - $core_bottom - $stack_height) / 2}] $macro_grid_y]}]
set descriptor_y [expr {$feature_y + [expr {ceil(($feature_height + $stack_gap) / $macro_grid_y) * $macro_grid_y}]}]
set east_x       [snap_down [expr {$core_right - $feature_width}] $macro_grid_x]

place_macro -macro_name [lindex $feature_rams 0] -location [list $core_left $feature_y] -orientation MY -exact
place_macro -macro_name [lindex $feature_rams 1] -location [list $east_x $feature_y] -orientation R0 -exact
place_macro -macro_name [lindex $descriptor_rams 0] -location [list $core_left $descriptor_y] -orientation MY -exact

foreach name [concat $feature_rams $descriptor_rams] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------

cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

write_figures $build_dir/2_1_floorplan.figures [dict create \
  cell_area_um2       [format %.1f $cell_area] \
  macro_area_um2      [format %.1f $macro_area] \
  die_width_um        [format %.3f $die_width] \
  die_height_um       [format %.3f $die_height] \
  core_area_um2       [format %.1f $core_area] \
  utilization         [format %.4f $utilization]]

save_stage $build_dir/2_1_floorplan.odb
