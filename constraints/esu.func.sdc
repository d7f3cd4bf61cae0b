# ==========================================================================
# esu.func.sdc  functional mode constraints of the top level
# ==========================================================================
# Times in ps, loads in fF.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# Core period of the 1.0 GHz grade. Every budget below that follows the core
# clock is a share of it (specification, section 6.1): south 65%, north 45%
# in and 40% out, and one period for the reset pin and the crossings.
set core_period 1000
set south_budget [expr {0.65 * $core_period}]
set north_in_budget [expr {0.45 * $core_period}]
set north_out_budget [expr {0.40 * $core_period}]

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan off
# Both clock muxes pass the functional clocks and every scan flop takes D.
set_case_analysis 0 [get_ports scan_mode]
# The scan clock is held low outside test. Its mux input is otherwise timed
# as a gate on clk.
set_case_analysis 0 [get_ports scan_clk]
# The clock gates' test override is open and the chains hold.
set_case_analysis 0 [get_ports scan_enable]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram views are characterized at the typical corner only.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# --------------------------------------------------------------------------
# Port environment
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Reference registers
# Each clock's port budgets count from one register of the top: the one
# whose clock arrival, midway between early and late, lies nearest the mean
# over the top's own registers at every sign-off corner together
# (integration notes, section 3). Each revision of the top has its own,
# which scripts/reference_registers.tcl picks on the routed layout with
# sign-off's extracted parasitics and writes below; ESU_REVISION names the
# revision (esu when unset). Before the tree the budgets count from the
# clock's edge at its port. The layout stages ahead of the routed repair set
# reference_estimate, since the routed layout does not exist yet, and count
# from the register nearest the mean in their own session.
# reference registers begin (written by scripts/reference_registers.tcl)
set reference_registers {
  esu      clk      {u_balancer.u_desc_queue.write_index[6]$_DFF_P_/CLK}
  esu      ring_clk {u_ring_node.ring_out_flit[4]$_DFF_P_/CLK}
  esu_late clk      {u_balancer.u_desc_queue.write_index[6]$_DFF_P_/CLK}
  esu_late ring_clk {u_ring_node.settings_word[4]$_DFFE_PP_/CLK}
}
# reference registers end

proc reference_of {registers clock} {
  if {[info exists ::reference_estimate] && $::reference_estimate} { return [at_mean_arrival $clock] }
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return [list -clock $clock] }
  set revision [expr {[info exists ::env(ESU_REVISION)] ? $::env(ESU_REVISION) : "esu"}]
  foreach {name named register} $registers {
    if {$name eq $revision && $named eq $clock} {
      set ::reference_register($clock) $register
      return [list -clock $clock -reference_pin [get_pins $register]]
    }
  }
  error "no reference register of $clock for the revision $revision"
}
set core_clock [reference_of $reference_registers clk]
set ring_clock [reference_of $reference_registers ring_clk]

# South edge
set edge_inputs [get_ports {edge_valid edge_data[*]}]
set_input_delay  {*}$core_clock -max $south_budget $edge_inputs
set_input_delay  {*}$core_clock -min 0   $edge_inputs
set_output_delay {*}$core_clock -max $south_budget [get_ports edge_ready]
set_output_delay {*}$core_clock -min 0   [get_ports edge_ready]

# North edge
set node_inputs  [get_ports {node_valid node_desc[*] result_ready}]
set node_outputs [get_ports {node_ready result_valid result_data[*]}]
set_input_delay  {*}$core_clock -max $north_in_budget $node_inputs
set_input_delay  {*}$core_clock -min 0   $node_inputs
set_output_delay {*}$core_clock -max $north_out_budget $node_outputs
set_output_delay {*}$core_clock -min 0   $node_outputs

# West edge
set ring_inputs  [get_ports {ring_node_id[*] ring_in_valid ring_in_flit[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_flit[*]}]
set_input_delay  {*}$ring_clock -max 2500 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 2500 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# Scan ports, idle in this mode
set_input_delay  {*}$core_clock -max $north_in_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $north_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# The delays of 0 only give the reset pins a start point. Their real bounds
# are the maximum delays below. They count from the clock edge at the pin,
# not from the mean register arrival, because the gates from the pins to
# the ready and valid outputs see no clock latency at either end.
set_input_delay -clock clk      -max 0 [get_ports rst_n]
set_input_delay -clock clk      -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max 0 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]

# rst_n is asynchronous to clk. It reaches the first synchronizer stage
# within one core period, and the output delay leaves the gates to the
# ready and valid outputs the rest of that period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous to ring_clk and is bounded the same way by one
# ring period, gate to ring_out_valid included.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# --------------------------------------------------------------------------
# Crossings between clk and ring_clk
# --------------------------------------------------------------------------

# The settings and status words cross under a four-phase handshake and are
# held while the request passes a two-stage synchronizer. One core period,
# without clock latency, keeps every word bit and request within that
# window. A clock group would drop the bound, so only hold is cut. Scan
# links between the domains, idle in this mode, fall under the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Status word, status request and settings acknowledge, bounded likewise
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
