# ==========================================================================
# route.tcl  lane global and detailed routing
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

open_stage_at $build_dir/4_cts.odb $repair_corners
set ::clock_tree_built 1
if {[read_checked_sdc $func_sdc]} { error "functional constraints name objects that do not exist" }
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
set_platform_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $layout_dont_use_cells

# ------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow left.
global_route -congestion_report_file $report_dir/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing

foreach corner $repair_corners {
  puts [format "route: global, %s setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------

global_route -start_incremental
unset_dont_use $slvt_cells
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_dont_use $slvt_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing

set figures [dict create]
foreach corner $repair_corners {
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  puts [format "route: repaired, %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  dict set figures global_setup_wns_${corner}_ps [format %.1f $setup]
  dict set figures global_hold_wns_${corner}_ps  [format %.1f $hold]
}

# ------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------

set drc_report $report_dir/5_2_route.drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer $top_routing_layer -verbose 1

# ------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------

# The port registers' inputs must meet setup at SS and hold at FF on the
# same wires, and the estimates of global routing miss their hold by up to
# 20 ps. The last repair therefore works on extracted parasitics, and the
# router then mends the nets that it touched.
extract_parasitics -ext_model_file $extraction_rules {*}[timing_extraction_options]
foreach corner $repair_corners {
  puts [format "route: extracted, %s setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

global_route -start_incremental
unset_dont_use $slvt_cells
repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup -setup_margin 0
set_dont_use $slvt_cells
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $drc_report -top_routing_layer $top_routing_layer -verbose 1

# The report lists one marker to a "violation type" line.
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "route: $violations violations after detailed routing"

# Saved ahead of extraction, which drops the router's patches.
save_stage $build_dir/5_route.odb

extract_parasitics -ext_model_file $extraction_rules {*}[timing_extraction_options]
foreach corner $repair_corners {
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  puts [format "route: routed, %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  dict set figures setup_wns_${corner}_ps [format %.1f $setup]
  dict set figures hold_wns_${corner}_ps  [format %.1f $hold]
}

lassign [slvt_share] slvt standard
dict set figures cells $standard
dict set figures slvt_share [format %.4f [expr {double($slvt) / $standard}]]
dict set figures router_violations $violations
write_figures $build_dir/5_route.figures $figures

if {$violations} { error "route: $violations violations left by the router" }
