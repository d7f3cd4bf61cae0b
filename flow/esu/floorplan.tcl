# ==========================================================================
# floorplan.tcl  top outline, rows and tracks from the netlist
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_lane_views
read_verilog $build_dir/1_synth.v
link_design $design_name

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Lanes count at their full outline, so the utilization is that of the
# planned core and not of the rows left for the top's own cells.
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is release 1.1's, so that the top drops into the same chip
# floorplan; the measured area only gives the utilization.
lassign $die_size die_width die_height
set core_width  [expr {$die_width  - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.0f um2, macros and lanes %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
  $core_width $core_height $die_width $die_height $utilization]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name

make_platform_tracks

write_figures $build_dir/2_1_floorplan.figures [dict create \
  cell_area_um2    [format %.0f $cell_area] \
  macro_area_um2   [format %.0f $macro_area] \
  die_width_um     [format %.3f $die_width] \
  die_height_um    [format %.3f $die_height] \
  utilization      [format %.3f $utilization]]
save_stage $build_dir/2_1_floorplan.odb
