# ==========================================================================
# place.tcl  top timing-driven placement, repair and legalization
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_top_stage $build_dir/3_2_scan_stitch.odb
if {[read_checked_sdc $func_sdc]} { error "functional constraints name objects that do not exist" }
set_platform_rc
set_routing_layers -signal $routing_layers -clock $routing_layers

# SLVT is held back for timing repair after the clock tree.
set_dont_use [concat $dont_use_cells $slvt_cells]

# Timing-driven placement buffers nets too.
hold_late_takeovers

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

# The scan order came from the first placement, so this one goes on from it.
global_placement -timing_driven -incremental -density $place_density

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# buffer_ports leaves out inputs under case analysis, so the scan controls
# and the scan clock get their port buffers here, just inside their pins.
set block [ord::get_db_block]
foreach port {scan_enable scan_mode scan_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set location [list [to_microns [$box xMin]] [expr {[to_microns [$box yMax]] + 0.5}]]
  insert_buffer -buffer_cell $port_buffer_cell -net $port -location $location \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# The scan enable is held by case analysis here, and would otherwise keep
# every scan flop as a direct load.
repair_design {*}[case_port_options]

# Long wires to the far lanes and to the north pins are buffered against
# their budgets here, before the clock tree.
repair_timing -setup -setup_margin 0 -max_utilization 70

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

pad_lane_choice
detailed_placement
check_placement -verbose

save_stage $build_dir/3_place.odb
