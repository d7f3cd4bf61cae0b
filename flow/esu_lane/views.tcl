# ==========================================================================
# views.tcl  lane abstract and timing view, one corner a run
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set view_dir $build_dir/views
file mkdir $view_dir

# A view written with several corners loaded takes the slow corner's
# delays, so each corner has a session of its own.
open_stage_at $build_dir/$stage.odb [list $corner]

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# The driving cell on the clock port would be counted into every arc of
# the view, so the view is written from a copy without it.
set source_file [open $func_sdc]
set view_sdc $view_dir/esu_lane.$corner.sdc
set target_file [open $view_sdc w]
foreach line [split [read $source_file] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $target_file $line }
}
close $source_file
close $target_file

set ::clock_tree_built 1
if {[read_checked_sdc $view_sdc]} { error "view constraints name objects that do not exist" }
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------

if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  set_platform_rc
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------

write_timing_model -corner $corner -library_name esu_lane_$corner -cell_name esu_lane $view_dir/esu_lane_$corner.lib

# The abstract blocks M1 to M5 over the whole lane, since the top routes
# across it on M6 and M7 alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/esu_lane.lef
}
puts "views: $corner view from $stage"
