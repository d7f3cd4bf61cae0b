# ==========================================================================
# patch_synth.tcl  gatesyn script for the logic of a layout patch
# ==========================================================================

# The patch is combinational logic between nets of a routed layout, so its
# ports get no buffers of their own and the library is that of the layout.
lassign $argv top source out
set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/common/platform.tcl

set_thread_count 1
read_liberty {*}$synthesis_libs
set_dont_use -quiet $dont_use_cells
set_port_buffer -none
read_rtl -top $top $source
link_design $top
synthesize
report_results
write_netlist $out
