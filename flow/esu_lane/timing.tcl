# ==========================================================================
# timing.tcl  lane timing after placement, one mode per run
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode $::env(TIMING_MODE)
set sdc  [dict get [list func $func_sdc shift $shift_sdc] $mode]
set name 3_place.$mode

# Another constraint file can be tried against the placed lane without
# touching the results of the real ones.
if {[info exists ::env(TIMING_SDC)]} {
  set sdc  $::env(TIMING_SDC)
  set name 3_place.$mode.trial
}

set report_dir $build_dir/reports
file mkdir $report_dir

open_stage $build_dir/3_place.odb
set misses [read_checked_sdc $sdc]
set_platform_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

set unconstrained [count_unconstrained]
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $report_dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/$name.hold.rpt
report_logic_depth_histogram > $report_dir/$name.depth.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$name.limits.rpt

puts [format "timing %s: wns %.1f ps, tns %.1f ps, hold %.1f ps, unconstrained %d, unmatched %d" \
  $mode $wns $tns $hold $unconstrained $misses]

write_figures $build_dir/$name.figures [dict create \
  mode               $mode \
  setup_wns_ps       [format %.1f $wns] \
  setup_tns_ps       [format %.1f $tns] \
  hold_wns_ps        [format %.1f $hold] \
  unconstrained      $unconstrained \
  unmatched          $misses]

if {$unconstrained || $misses} {
  error "timing $mode: $unconstrained unconstrained items, $misses constraints that match nothing"
}
