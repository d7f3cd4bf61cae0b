# ==========================================================================
# scan_swap.tcl  lane flops replaced with scan flops
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage $build_dir/2_3_power.odb

set swapped [swap_scan_flops $scan_enable_port]
puts "scan: $swapped flops swapped"

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain]} { error "scan: registers without a scan twin: [lrange $plain 0 9]" }

# The new cells need their supply pins joined again.
global_connect
if {[count_open_supplies]} { error "scan: supply connections are open after the swap" }

write_figures $build_dir/2_4_scan_swap.figures [dict create scan_flops $swapped]
save_stage $build_dir/2_4_scan_swap.odb
