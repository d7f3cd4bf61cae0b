# ==========================================================================
# route.tcl  top global route, repair and detailed route
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# The routed layout, on which the reference registers are picked, does not
# exist yet: the budgets count from the register nearest the mean here.
set reference_estimate 1

set report_dir $build_dir/reports
file mkdir $report_dir

open_top_corners $build_dir/4_2_shift_hold.odb
read_tree_constraints $func_sdc
set_platform_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $backend_dont_use_cells
unset_dont_use $delay_cells

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -verbose -congestion_report_file $report_dir/5_1_grt.congestion.rpt

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
read_tree_constraints $func_sdc
count_south_inputs_later core_clock
global_route -start_incremental
repair_design {*}[case_port_options] -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $hold_setup_margin {*}[missed_hold_options] -max_utilization 70
repair_timing -setup -max_utilization 70
pad_lane_choice
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
read_tree_constraints $func_sdc
foreach corner {slow fast} {
  puts [format "global route %s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
    [total_negative_slack -corner $corner -max]]
}
save_stage $build_dir/5_1_grt.odb

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route \
  -output_drc $report_dir/5_2_route.drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations \
  -verbose 1

# The router's own count of what it left
set violations 0
if {[file exists $report_dir/5_2_route.drc.rpt]} {
  set file [open $report_dir/5_2_route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $violations violations left by the router"

save_stage $build_dir/5_2_route.odb
