# ==========================================================================
# place.tcl  lane timing-driven placement, repair and legalization
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage $build_dir/3_2_scan_stitch.odb
if {[read_checked_sdc $func_sdc]} { error "functional constraints name objects that do not exist" }
set_platform_rc
set_routing_layers -signal $routing_layers -clock $clock_layers

set_dont_use $layout_dont_use_cells

# ------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------

# The scan order was taken from the first placement, so this one goes on
# from it rather than starting afresh.
global_placement -timing_driven -incremental -density $place_density

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# buffer_ports leaves out inputs under case analysis, so the scan enable
# gets its port buffer here, at the pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set enable_pin [lindex [[$block findBTerm $scan_enable_port] getBPins] 0]
set enable_box [$enable_pin getBBox]
set enable_at  [list [expr {double([$enable_box xMin]) / $dbu}] [expr {double([$enable_box yMax]) / $dbu + 0.5}]]
insert_buffer -buffer_cell $port_buffer_cell -net $scan_enable_port -location $enable_at \
  -buffer_name scan_enable_port_buffer -net_name scan_enable_buffered

# scan_enable is held by case analysis in this mode, and would keep every
# scan flop as a load without its case-port option.
repair_design {*}[case_port_options]

# ------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------

detailed_placement
check_placement -verbose

save_stage $build_dir/3_place.odb
