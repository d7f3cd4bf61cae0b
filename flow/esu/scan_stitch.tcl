# ==========================================================================
# scan_stitch.tcl  top chains stitched by placement through the lanes
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_top_stage $build_dir/3_1_global_place.odb

set block [ord::get_db_block]
set lanes [instances_of esu_lane]

# Chain k runs from scan_in[k] through chain k%4 of lane k/4, then through a
# strip of top flops to scan_out[k]. A lane scan output meets the budget of
# a top flop, but not that of an output port.
set lengths [stitch_scan_chains $scan_in_ports $scan_out_ports $scan_avoid_last]

# Each strip was stitched from its scan input port, beside the lane input.
# Its first flop moves to the lane's scan output.
for {set chain 0} {$chain < 16} {incr chain} {
  set port [lindex $scan_in_ports $chain]
  set lane [lindex $lanes [expr {$chain / 4}]]
  set lane_output [$lane findITerm "scan_out\[[expr {$chain % 4}]\]"]
  set lane_net [$lane_output getNet]
  if {$lane_net eq "NULL"} {
    set lane_net [odb::dbNet_create $block "lane_scan_out_$chain"]
    $lane_output connect $lane_net
  }
  set firsts {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend firsts $iterm }
  }
  if {[llength $firsts] != 1} { error "scan: $port reaches [llength $firsts] scan inputs" }
  set first [lindex $firsts 0]
  $first disconnect
  $first connect $lane_net
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan: top segments of $lengths flops"
if {$longest > 1.1 * $shortest} { error "scan: top segments differ by more than 10%" }

write_figures $build_dir/3_2_scan_stitch.figures [dict create \
  scan_chains    [llength $lengths] \
  segment_flops  [join $lengths ,]]
save_stage $build_dir/3_2_scan_stitch.odb
