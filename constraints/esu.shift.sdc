# ==========================================================================
# esu.shift.sdc  scan shift constraints of the top level
# ==========================================================================
# Times in ps, loads in fF.

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift
# Both clock muxes pass scan_clk, so clk and ring_clk reach no register.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes SI and the clock gates are held open.
set_case_analysis 1 [get_ports scan_enable]
# The functional clocks are stopped while the chains shift. Their mux inputs
# would otherwise be timed as gates on scan_clk.
set_case_analysis 0 [get_ports {clk ring_clk}]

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
# Ports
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
  esu      scan_clk {u_balancer.u_desc_queue.write_index[5]$_DFF_P_/CLK}
  esu_late scan_clk {u_balancer.u_desc_queue.write_index[5]$_DFF_P_/CLK}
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
set scan_clock [reference_of $reference_registers scan_clk]

set data_inputs [get_ports {edge_valid edge_data[*] node_valid node_desc[*] result_ready
                            ring_node_id[*] ring_in_valid ring_in_flit[*] scan_in[*]}]
set_input_delay  {*}$scan_clock -max 5000 $data_inputs
set_input_delay  {*}$scan_clock -min 0    $data_inputs
set_output_delay {*}$scan_clock -max 5000 [all_outputs]
set_output_delay {*}$scan_clock -min 0    [all_outputs]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# The delays of 0 only give the reset pins a start point. Their bounds are
# the maximum delays below, which count from the clock edge at the pins.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_input_delay -clock scan_clk -max 0 $reset_inputs
set_input_delay -clock scan_clk -min 0 $reset_inputs

# Both resets are asynchronous to scan_clk. One shift period covers the
# synchronizers' first stages and, after the 5 ns output delay, the gates
# to the ready and valid outputs.
set_max_delay 10000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# --------------------------------------------------------------------------
# Settings capture
# --------------------------------------------------------------------------

# While the chains shift, both trees carry scan_clk and every scan flop
# takes SI, so the core's settings capture registers load nothing on D.
# Their D pins still get a hold check from the ring node's word across the
# two trees, which lie over 200 ps apart at the slow corner. That check is
# cut, and the chain links between the trees keep theirs. The top's scan
# shift check (scripts/scan_shift_check.sh, tests/scan/esu_scan_capture_check.sv)
# asserts at every shift edge that each of these flops loads its SI source.
set_false_path -hold -to [get_pins {u_settings.captured_word*/D}]
