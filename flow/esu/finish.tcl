# ==========================================================================
# finish.tcl  top fill, final views and routed timing
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

open_top_corners $build_dir/5_4_eco_func.odb
set_platform_rc

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
if {[count_open_supplies]} { error "finish: supply pins are open after fill" }

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which would drop
# the router's patches.
save_stage $build_dir/6_final.odb
write_verilog $build_dir/6_final.v
