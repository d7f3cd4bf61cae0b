# ==========================================================================
# scan_stitch.tcl  lane scan chains stitched by placement
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage $build_dir/3_1_global_place.odb

set lengths [stitch_scan_chains $scan_in_ports $scan_out_ports $scan_avoid_last]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan: chains of $lengths flops"
if {$longest > 1.1 * $shortest} { error "scan: chains differ by more than 10%" }

write_figures $build_dir/3_2_scan_stitch.figures [dict create \
  scan_chains [llength $lengths] \
  chain_lengths [join $lengths ,]]
save_stage $build_dir/3_2_scan_stitch.odb
