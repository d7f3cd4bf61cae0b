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

# Beat and settings inputs go straight into the lane's port registers, so
# the top keeps most of the cycle for its router logic. The lane keeps
# 251 ps, because a port register on a long wire needs its hold padding at
# FF and its setup at SS inside the same window, and 5% derates on both
# clock paths take 30 ps of it at SS. At 231 ps, 14 such registers missed
# setup by up to 4.5 ps while the top met its side with the lane's views.
set lane_beat_window 251
set beat_inputs [get_ports {beat_data* beat_node* beat_mask* cfg_leaky_slope* scan_in*}]
set_input_delay {*}$outside -max [expr {$core_period - $lane_beat_window}] $beat_inputs
set_input_delay {*}$outside -min 0   $beat_inputs

# The handshake and the reset also pass gates inside the lane.
set control_inputs [get_ports {rst_n part_ready}]
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] $control_inputs
set_input_delay {*}$outside -min 0   $control_inputs

# Partials and credits go from lane registers to top registers; the top
# keeps 63% of the period.
set lane_outputs [get_ports {part_valid part_tag* part_split part_data* credit_taken scan_out*}]
set_output_delay {*}$outside -max [expr {0.63 * $core_period}] $lane_outputs
set_output_delay {*}$outside -min 0   $lane_outputs
