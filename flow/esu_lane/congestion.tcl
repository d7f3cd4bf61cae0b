# ==========================================================================
# congestion.tcl  lane global route of the placed design
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

open_stage $build_dir/3_place.odb
set_platform_rc
set_routing_layers -signal $routing_layers -clock $clock_layers

# Routing runs to the end whatever the overflow, so that it can be measured.
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/3_place.congestion.rpt
