// ==========================================================================
// esu_lane_trace.sv  port trace of every lane instance
// ==========================================================================

`timescale 1ps / 1ps

module esu_lane_trace #(
  parameter int TRACE_START = 8
) (
  input logic         clk,
  input logic         rst_n,
  input logic [607:0] beat_data,
  input logic [95:0]  beat_node,
  input logic [3:0]   beat_mask,
  input logic [15:0]  cfg_leaky_slope,
  input logic         part_valid,
  input logic         part_ready,
  input logic [5:0]   part_tag,
  input logic         part_split,
  input logic [295:0] part_data,
  input logic         credit_taken,
  input logic         scan_enable,
  input logic [3:0]   scan_in,
  input logic [3:0]   scan_out
);

  // ------------------------------------------------------------------------
  // Trace file
  // ------------------------------------------------------------------------

  // Each lane writes a file of its own, named after its instance, so that
  // the order in which the four lanes are evaluated never reaches a trace.
  int    trace;
  string lane;
  string prefix;

  function automatic string parent_name(string path);
    int last_dot;
    int previous_dot;
    last_dot = -1;
    previous_dot = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        previous_dot = last_dot;
        last_dot = i;
      end
    end
    return path.substr(previous_dot + 1, last_dot - 1);
  endfunction

  initial begin
    lane = parent_name($sformatf("%m"));
    if (!$value$plusargs("lane_trace=%s", prefix)) begin
      $display("LANE TRACE ERROR: no +lane_trace=PREFIX given");
      $fatal(1);
    end
    trace = $fopen({prefix, ".", lane}, "w");
    if (trace == 0) begin
      $display("LANE TRACE ERROR: cannot open %s.%s", prefix, lane);
      $fatal(1);
    end
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

  // ------------------------------------------------------------------------
  // Port samples
  // ------------------------------------------------------------------------

  // The lane clock is the bench clock through the core clock mux, so cycle
  // numbers here are those of the top trace. Lines start at the same cycle,
  // once the bench's reset has been low for its minimum length.
  longint cycle;

  always @(posedge clk) begin
    cycle++;
    if (cycle > TRACE_START) begin
      $fdisplay(trace, "%s %0d rst_n=%b beat_data=%h beat_node=%h beat_mask=%b cfg_leaky_slope=%h part_valid=%b part_ready=%b part_tag=%h part_split=%b part_data=%h credit_taken=%b scan_enable=%b scan_in=%h scan_out=%h",
                lane, cycle, rst_n, beat_data, beat_node, beat_mask, cfg_leaky_slope,
                part_valid, part_ready, part_tag, part_split, part_data, credit_taken,
                scan_enable, scan_in, scan_out);
    end
  end

endmodule

bind esu_lane esu_lane_trace u_port_trace (.*);
