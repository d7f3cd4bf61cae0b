# ==========================================================================
# path_groups.tcl  worst path of every endpoint of a routed level
# ==========================================================================

# Environment: GROUPS_LEVEL (esu_lane, esu or esu_late), GROUPS_MODE (func
# or shift), GROUPS_CORNER (slow or fast), GROUPS_OUT. The level is timed as
# its own final timing times it, with the router's extraction; the summary
# goes to GROUPS_OUT for scripts/path_groups.py.

foreach name {GROUPS_LEVEL GROUPS_MODE GROUPS_CORNER GROUPS_OUT} {
  if {![info exists ::env($name)]} { error "path_groups: $name is not set" }
}
set level  $::env(GROUPS_LEVEL)
set mode   $::env(GROUPS_MODE)
set corner $::env(GROUPS_CORNER)

if {$level eq "esu_lane"} {
  source flow/esu_lane/settings.tcl
  open_stage_at $build_dir/6_final.odb [list $corner]
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  if {[read_checked_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]]} {
    error "path_groups: constraints name objects that do not exist"
  }
  set_propagated_clock [all_clocks]
} else {
  source flow/esu/settings.tcl
  if {$level eq "esu_late"} { set build_dir build/esu_late }
  open_top_at $build_dir/6_final.odb [list $corner]
  read_spef $build_dir/6_final.$mode.spef
  read_tree_constraints [dict get [list func $func_sdc shift $shift_sdc] $mode]
}

report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format summary > $::env(GROUPS_OUT)
puts "path_groups: $level $mode $corner, worst setup [format %.1f [worst_slack -max]] ps"
