# ==========================================================================
# finish.tcl  lane fill, final database, netlist and parasitics
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

open_stage_at $build_dir/5_route.odb $repair_corners

# ------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

set open_supplies [count_open_supplies]
if {$open_supplies} { error "finish: $open_supplies supply connections are open" }

# ------------------------------------------------------------------------
# Final database and netlist
# ------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches.
save_stage $build_dir/6_final.odb
write_verilog $build_dir/6_final.v

# ------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef

# ------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------

set ::clock_tree_built 1
if {[read_checked_sdc $func_sdc]} { error "functional constraints name objects that do not exist" }
set_propagated_clock [all_clocks]
foreach corner $repair_corners { read_spef -corner $corner $build_dir/6_final.spef }

set figures [dict create]
foreach corner $repair_corners {
  dict set figures setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
  dict set figures setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]
  dict set figures hold_wns_${corner}_ps  [format %.1f [worst_slack -min -corner $corner]]
  report_checks -path_delay max -scenes $corner -group_path_count 5 > $report_dir/6_final.func.$corner.setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $report_dir/6_final.func.$corner.hold.rpt
}
report_clock_skew > $report_dir/6_final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.limits.rpt

lassign [slvt_share] slvt standard
dict set figures slvt_share [format %.4f [expr {double($slvt) / $standard}]]
write_figures $build_dir/6_final.figures $figures
dict for {key value} $figures { puts "finish: $key $value" }
