# ==========================================================================
# macros.tcl  lane and SRAM placement, channels and taps
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_top_stage $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_x1 [to_microns [$core xMax]]
set core_y1 [to_microns [$core yMax]]
set centre  [expr {($core_x0 + $core_x1) / 2}]

proc snap_down {value pitch} { expr {$pitch * floor($value / $pitch + 1e-6)} }
proc snap_up   {value pitch} { expr {$pitch * ceil($value / $pitch - 1e-6)} }

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Lanes
# --------------------------------------------------------------------------

set lanes [instances_of esu_lane]
if {[llength $lanes] != 4} { error "expected four esu_lane instances, found [llength $lanes]" }
set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [to_microns [$lane_master getWidth]]
set lane_height [to_microns [$lane_master getHeight]]

set lane_y [snap_up [expr {$core_y0 + $south_band}] $macro_grid_y]
set lane_x [list \
  $core_x0 \
  [snap_down [expr {$core_x0 + $lane_width + $channel_max}] $macro_grid_x] \
  [snap_up   [expr {$core_x1 - 2 * $lane_width - $channel_max}] $macro_grid_x] \
  [snap_down [expr {$core_x1 - $lane_width}] $macro_grid_x]]

foreach inst $lanes x $lane_x {
  place_fixed $inst $x $lane_y R0
}

set west_channel [list [expr {[lindex $lane_x 0] + $lane_width}] [lindex $lane_x 1]]
set east_channel [list [expr {[lindex $lane_x 2] + $lane_width}] [lindex $lane_x 3]]
set centre_column [list [expr {[lindex $lane_x 1] + $lane_width}] [lindex $lane_x 2]]
set lane_top [expr {$lane_y + $lane_height}]

puts [format "macros: lanes at y %.3f, channels %.3f and %.3f um, centre column %.3f um" \
  $lane_y \
  [expr {[lindex $west_channel 1] - [lindex $west_channel 0]}] \
  [expr {[lindex $east_channel 1] - [lindex $east_channel 0]}] \
  [expr {[lindex $centre_column 1] - [lindex $centre_column 0]}]]
puts [format "macros: south band %.3f um, north band %.3f um" \
  [expr {$lane_y - $core_y0}] [expr {$core_y1 - $lane_top}]]

# Plain channels
# The channels carry only wires between the lanes of a pair, so they are
# blocked for cells over the full lane height.
foreach channel [list $west_channel $east_channel] {
  create_blockage -region [list [lindex $channel 0] $lane_y [lindex $channel 1] $lane_top]
}

# --------------------------------------------------------------------------
# North band SRAMs
# --------------------------------------------------------------------------

# The pin edge (west in R0) of each pair faces the gap between them, where
# the memory interface logic is placed.
set merge_srams [instances_of $merge_ram]
set queue_srams [instances_of $queue_ram]

set merge_master [[lindex $merge_srams 0] getMaster]
set merge_width  [to_microns [$merge_master getWidth]]
set merge_height [to_microns [$merge_master getHeight]]
set merge_y [snap_down [expr {$core_y1 - $merge_height}] $macro_grid_y]
if {$merge_y < $lane_top + 2 * $macro_halo} { error "the north band is too low for the merge SRAMs" }
set merge_west [snap_down [expr {$centre - $merge_gap / 2 - $merge_width}] $macro_grid_x]
set merge_east [snap_up   [expr {$centre + $merge_gap / 2}] $macro_grid_x]
place_fixed [lindex $merge_srams 0] $merge_west $merge_y MY
place_fixed [lindex $merge_srams 1] $merge_east $merge_y R0

set queue_master [[lindex $queue_srams 0] getMaster]
set queue_width  [to_microns [$queue_master getWidth]]
set queue_height [to_microns [$queue_master getHeight]]
set queue_y [snap_down [expr {$core_y1 - $queue_height}] $macro_grid_y]
set queue_west [snap_up [expr {$merge_east + $merge_width + $queue_offset}] $macro_grid_x]
set queue_east [snap_up [expr {$queue_west + $queue_width + $queue_gap}] $macro_grid_x]
place_fixed [lindex $queue_srams 0] $queue_west $queue_y MY
place_fixed [lindex $queue_srams 1] $queue_east $queue_y R0

foreach inst [concat $merge_srams $queue_srams] {
  set box [$inst getBBox]
  puts [format "macros: %-40s %-16s %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] [to_microns [$box xMin]] [to_microns [$box yMin]] [$inst getOrient]]
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces left inside a channel would only collect taps and endcaps.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel [list $west_channel $east_channel] {
    if {[to_microns [$box xMin]] >= [lindex $channel 0] - 0.01
        && [to_microns [$box xMax]] <= [lindex $channel 1] + 0.01
        && [to_microns [$box yMin]] >= $lane_y - 0.01
        && [to_microns [$box yMax]] <= $lane_top + 0.01} {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_figures $build_dir/2_2_macros.figures [dict create \
  lane_y_um          [format %.3f $lane_y] \
  west_channel_um    [format %.3f [expr {[lindex $west_channel 1] - [lindex $west_channel 0]}]] \
  east_channel_um    [format %.3f [expr {[lindex $east_channel 1] - [lindex $east_channel 0]}]] \
  centre_column_um   [format %.3f [expr {[lindex $centre_column 1] - [lindex $centre_column 0]}]] \
  south_band_um      [format %.3f [expr {$lane_y - $core_y0}]] \
  north_band_um      [format %.3f [expr {$core_y1 - $lane_top}]]]
save_stage $build_dir/2_2_macros.odb
