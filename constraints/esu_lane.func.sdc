# ==========================================================================
# esu_lane.func.sdc  lane constraints, functional mode
# ==========================================================================

# ------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------

# Core period of the 1.0 GHz grade. The top-side budgets below are written
# from it (specification, section 6.1).
set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Scan shift is timed in the shift mode only, so the chains are held in
# capture here.
set_case_analysis 0 [get_ports scan_enable]

# ------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------
# Top-side budgets
# ------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The beat and settings inputs go straight into the lane's port registers,
# whose hold padding and setup share the lane's part of the window. At
# 1.0 GHz, with the lane keeping 251 ps, the top's side of the beat paths
# met by 462 ps at SS on the lane's views and the lane's side by 14 ps
# (run R024); with 40% the lane's side met by 121 ps and the top's by 0.6
# to 63 ps. They are due at 65% of the period, the handshake, reset and
# scan inputs at 60%. The scan inputs, idle in this mode, come from the
# top's chain registers beside the lane.
set beat_inputs [get_ports {beat_data* beat_node* beat_mask* cfg_leaky_slope*}]
set other_inputs [get_ports {rst_n part_ready scan_in*}]
set_input_delay {*}$outside -max [expr {0.65 * $core_period}] $beat_inputs
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs

# The router's and the settings' registers reach the beat and settings pins
# no sooner than 80 ps after the lane's mean register clock in flat timing
# at FF with the early derate, the router leaves' offset from the mean
# included (R023's layout: 80.6 ps on the beat pins, 86.6 ps on the settings
# pins). The lane counts on half of that, so that its port registers carry
# less hold padding; flat timing holds the top to it.
set beat_minimum 40
set_input_delay {*}$outside -min $beat_minimum $beat_inputs

# Partials and credits go from lane registers to top registers; the top
# keeps 63% of the period.
set lane_outputs [get_ports {part_valid part_tag* part_split part_data* credit_taken scan_out*}]
set_output_delay {*}$outside -max [expr {0.63 * $core_period}] $lane_outputs
set_output_delay {*}$outside -min 0   $lane_outputs
