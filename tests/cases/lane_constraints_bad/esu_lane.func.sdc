# ==========================================================================
# esu_lane.func.sdc  lane constraints with a wrong name and no outputs
# ==========================================================================

create_clock -name clk -period 1111 [get_ports clk]

# beat_valid is no port of the lane, and the outputs get no delay at all.
set_input_delay -clock clk -max 667 [get_ports {rst_n beat_valid beat_data* beat_node* beat_mask* cfg_leaky_slope* part_ready scan_in*}]
set_input_delay -clock clk -min 0 [get_ports {rst_n beat_data* beat_node* beat_mask* cfg_leaky_slope* part_ready scan_in*}]
