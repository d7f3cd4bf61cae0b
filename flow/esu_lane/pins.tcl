# ==========================================================================
# pins.tcl  lane port placement on the south and north edges
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage $build_dir/2_1_floorplan.odb

proc bits {name first last} {
  set names {}
  for {set index $first} {$index <= $last} {incr index} { lappend names "$name\[$index\]" }
  return $names
}

# ------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------

set slot_groups {}
for {set slot 0} {$slot < 4} {incr slot} {
  lappend slot_groups [concat \
    [bits beat_mask $slot $slot] \
    [bits beat_node [expr {24 * $slot}] [expr {24 * $slot + 23}]] \
    [bits beat_data [expr {152 * $slot}] [expr {152 * $slot + 151}]]]
}
set control_pins [concat clk rst_n credit_taken $scan_enable_port \
  [bits cfg_leaky_slope 0 15] $scan_in_ports $scan_out_ports]

# Slots 0 to 3 run west to east with the clock, reset, settings, credit and
# scan ports in the middle. Each group gets a stretch of the edge in
# proportion to its pin count.
set south_groups [list [lindex $slot_groups 0] [lindex $slot_groups 1] $control_pins \
  [lindex $slot_groups 2] [lindex $slot_groups 3]]
set south_count [llength [concat {*}$south_groups]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set edge_start [expr {double([$die xMin]) / $dbu + $pin_corner_keepout}]
set edge_span  [expr {double([$die xMax] - [$die xMin]) / $dbu - 2 * $pin_corner_keepout}]

set position $edge_start
foreach group $south_groups {
  set width [expr {$edge_span * [llength $group] / $south_count}]
  set region [format "bottom:%.3f-%.3f" $position [expr {$position + $width}]]
  set_io_pin_constraint -pin_names $group -region $region -group -order
  set position [expr {$position + $width}]
}

# ------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------

set part_pins [concat part_valid part_ready part_split [bits part_tag 0 5] [bits part_data 0 295]]
set_io_pin_constraint -pin_names $part_pins -region top:* -group -order

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

set port_count [llength [$block getBTerms]]
if {$port_count != $south_count + [llength $part_pins]} {
  error "pins: $port_count ports, but [expr {$south_count + [llength $part_pins]}] are given an edge"
}

place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance $pin_corner_keepout \
  -exclude left:* -exclude right:*

save_stage $build_dir/2_2_pins.odb
