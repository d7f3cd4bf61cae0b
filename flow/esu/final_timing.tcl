# ==========================================================================
# final_timing.tcl  routed top timing, one mode per run
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode $::env(TIMING_MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set report_dir $build_dir/reports
file mkdir $report_dir

# Parasitics come first, because the port budgets take their reference
# register from the clock arrivals at the time the constraints are read.
open_top_corners $build_dir/6_final.odb
set_platform_rc
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.$mode.spef
read_spef $build_dir/6_final.$mode.spef
read_tree_constraints $sdc

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set figures [dict create mode $mode]
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set tns   [total_negative_slack -corner $corner -max]
  set hold  [worst_slack -corner $corner -min]
  set prefix $report_dir/6_final.$mode.$corner
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded > $prefix.setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded > $prefix.hold.rpt
  puts [format "final %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $mode $corner $setup $tns $hold]
  dict set figures setup_${corner}_ps [format %.1f $setup]
  dict set figures tns_${corner}_ps   [format %.1f $tns]
  dict set figures hold_${corner}_ps  [format %.1f $hold]
}

if {$mode eq "func"} {
  report_clock_skew -digits 1 > $report_dir/6_final.skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.limits.rpt
}

write_figures $build_dir/6_final.$mode.figures $figures
