# ==========================================================================
# shift_hold.tcl  hold repair of the scan shift paths
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# The routed layout, on which the reference registers are picked, does not
# exist yet: the budgets count from the register nearest the mean here.
set reference_estimate 1

open_top_corners $build_dir/4_1_cts.odb
set_platform_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $backend_dont_use_cells
unset_dont_use $delay_cells

# In shift both trees carry scan_clk, so the chain links between the core
# and ring registers become same-clock paths with the skew of two trees.
estimate_parasitics -placement
read_tree_constraints $shift_sdc
count_south_inputs_later scan_clock
repair_timing -hold -hold_margin $routed_hold_margin {*}[missed_hold_options] -max_utilization 70
pad_lane_choice
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_tree_constraints $shift_sdc
foreach corner {slow fast} {
  puts [format "shift hold %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

save_stage $build_dir/4_2_shift_hold.odb
