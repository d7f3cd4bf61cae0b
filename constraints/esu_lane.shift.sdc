# ==========================================================================
# esu_lane.shift.sdc  lane constraints, scan shift mode
# ==========================================================================

# ------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------

# In shift the top's clock mux passes scan_clk to the lane's clk port.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# ------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram views are typical-corner only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------

# Every scan flop takes its scan input, which is the path this mode times.
set_case_analysis 1 [get_ports scan_enable]

# ------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------
# Top-side budgets
# ------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# The same shares of the period as in the functional mode. The beat and
# settings inputs keep their functional minimum too: in shift, scan_clk
# reaches the router's registers and the lanes through the same trees, so
# those pins are no earlier against the lane's mean register clock, and
# flat timing holds the top to it in both modes.
set lane_inputs [get_ports {beat_data* beat_node* beat_mask* cfg_leaky_slope* rst_n part_ready scan_in*}]
set beat_inputs [get_ports {beat_data* beat_node* beat_mask* cfg_leaky_slope*}]
set_input_delay {*}$outside -max 6000 $lane_inputs
set_input_delay {*}$outside -min 0    [get_ports {rst_n part_ready scan_in*}]
set_input_delay {*}$outside -min 40   $beat_inputs

set lane_outputs [get_ports {part_valid part_tag* part_split part_data* credit_taken scan_out*}]
set_output_delay {*}$outside -max 6300 $lane_outputs
set_output_delay {*}$outside -min 0    $lane_outputs
