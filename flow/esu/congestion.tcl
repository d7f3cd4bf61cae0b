# ==========================================================================
# congestion.tcl  global route of the placed top for congestion
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

open_top_stage $build_dir/3_place.odb
read_sdc $func_sdc
set_platform_rc
set_routing_layers -signal $routing_layers -clock $routing_layers

set_global_routing_layer_adjustment $routing_layers 0.25

global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/3_place.congestion.rpt

# --------------------------------------------------------------------------
# Overflow by band
# --------------------------------------------------------------------------

# The congestion report lists each overflowing edge with its box, so the
# beat bus (south band) and the partial bus (north band) are counted apart.
set lane_bottom 1e9
set lane_top 0.0
foreach inst [instances_of esu_lane] {
  set box [$inst getBBox]
  set lane_bottom [expr {min($lane_bottom, [to_microns [$box yMin]])}]
  set lane_top    [expr {max($lane_top, [to_microns [$box yMax]])}]
}

set bands [dict create south 0 lanes 0 north 0]
set file [open $report_dir/3_place.congestion.rpt]
while {[gets $file line] >= 0} {
  if {![regexp {bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
  set y [expr {($y0 + $y1) / 2}]
  if {$y < $lane_bottom} {
    dict incr bands south
  } elseif {$y > $lane_top} {
    dict incr bands north
  } else {
    dict incr bands lanes
  }
}
close $file
puts "congestion: overflowing edges by band $bands"

write_figures $build_dir/3_place.congestion.figures [dict create \
  overflow_edges_south  [dict get $bands south] \
  overflow_edges_lanes  [dict get $bands lanes] \
  overflow_edges_north  [dict get $bands north]]
