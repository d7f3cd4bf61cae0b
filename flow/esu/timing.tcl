# ==========================================================================
# timing.tcl  top timing after placement, one mode per run
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode $::env(TIMING_MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set report_dir $build_dir/reports
file mkdir $report_dir

open_top_stage $build_dir/3_place.odb
set misses [read_checked_sdc $sdc]
set_platform_rc
set_routing_layers -signal $routing_layers -clock $routing_layers
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set unconstrained [count_unconstrained]
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

set prefix $report_dir/3_place.$mode
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 > $prefix.hold.rpt
report_tns -digits 1 > $prefix.tns.rpt
report_logic_depth_histogram > $prefix.depth.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt

# Lane boundary, held to the lane's port budgets
set lane_inputs  [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]
set lane_outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
set into_lanes   [format %.1f [get_property [find_timing_paths -path_delay max -to $lane_inputs] slack]]
set out_of_lanes [format %.1f [get_property [find_timing_paths -path_delay max -from $lane_outputs] slack]]

# Worst path with neither end on a lane
set internal none
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {![string match u_lane* [lindex $ends 0]] && ![string match u_lane* [lindex $ends 1]]} {
    set internal [format %.1f [get_property $path slack]]
    break
  }
}

puts [format "timing %s: wns %.1f ps, tns %.1f ps, hold %.1f ps, unconstrained %d, unmatched %d" \
  $mode $wns $tns $hold $unconstrained $misses]
puts "timing $mode: worst slack into lanes $into_lanes ps, out of lanes $out_of_lanes ps, top internal $internal ps"

write_figures $build_dir/3_place.$mode.figures [dict create \
  mode               $mode \
  setup_wns_ps       [format %.1f $wns] \
  setup_tns_ps       [format %.1f $tns] \
  hold_wns_ps        [format %.1f $hold] \
  into_lanes_ps      $into_lanes \
  out_of_lanes_ps    $out_of_lanes \
  top_internal_ps    $internal \
  unconstrained      $unconstrained \
  unmatched          $misses]
