# ==========================================================================
# beat_minimum.tcl  earliest beat and settings arrival at each lane
# ==========================================================================

# Flat, at the fast corner with the early derate, this prints for each lane
# the earliest arrival on its beat and on its settings pins after the mean
# clock arrival over the lane's registers: the lanes' real minimum input
# delay, the router leaves' offset from the mean included. Arguments as for
# scripts/flat_timing.tcl, in FLAT_TIMING_ARGS; -modes names one mode.

set check_name beat_minimum
source [file join [file dirname [info script]] flat_hierarchy.tcl]

set_thread_count 4

set arguments [read_arguments FLAT_TIMING_ARGS \
  [dict create -corner fast -clocks propagated -parasitics extracted -modes func] \
  {-top_netlist -lane_netlist -top_spef -lane_spef -func_sdc -shift_sdc}]
require_files $arguments {-top_netlist -lane_netlist -top_spef -lane_spef}
set mode [dict get $arguments -modes]
if {$mode ni {func shift}} { stop "one mode, func or shift" }

read_corner_views fast
read_netlists $arguments
set lanes [link_flat $arguments]
read_mode_constraints [dict get $arguments -${mode}_sdc] $lanes 1

proc earliest {pins} {
  set found ""
  foreach pin $pins {
    foreach time [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] {
      if {$time eq "" || $time eq "INF"} continue
      if {$found eq "" || $time < [lindex $found 0]} { set found [list $time [get_full_name $pin]] }
    }
  }
  if {$found eq ""} { stop "no arrival on [llength $pins] pins" }
  return $found
}

foreach lane $lanes {
  set name [get_full_name $lane]
  set clock_pins [get_pins -quiet $name/*/CLK]
  if {![llength $clock_pins]} { stop "$name: no register clock pin" }
  set sum 0.0
  foreach pin $clock_pins { set sum [expr {$sum + [get_property $pin arrival_min_rise]}] }
  set mean [expr {$sum / [llength $clock_pins]}]
  lassign [earliest [get_pins $name/beat_*]] beat beat_pin
  lassign [earliest [get_pins $name/cfg_*]] settings settings_pin
  puts [format "beat_minimum %s %s: mean clock %.1f ps, beat %.1f ps at %s, settings %.1f ps at %s" \
    $mode $name $mean [expr {$beat - $mean}] $beat_pin [expr {$settings - $mean}] $settings_pin]
}
