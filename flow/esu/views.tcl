# ==========================================================================
# views.tcl  top abstract and timing view, one corner a run
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# With several corners loaded a view takes the slow corner's delays, so
# each corner is written in a session of its own.
open_top_at $build_dir/6_final.odb [list $corner]
read_spef $build_dir/6_final.func.spef

# The clock port's driving cell would be counted into every arc of the
# view, so the view is timed from a copy of the constraints without it.
set source_file [open $func_sdc]
set view_sdc $view_dir/esu.$corner.sdc
set target_file [open $view_sdc w]
foreach line [split [read $source_file] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $target_file $line }
}
close $source_file
close $target_file
read_tree_constraints $view_sdc

write_timing_model -corner $corner -library_name esu_$corner -cell_name esu $view_dir/esu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/esu.lef
}
