// ==========================================================================
// esu_ring_node.sv  register ring stop and settings registers
// ==========================================================================

module esu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n_sync,
  input  logic [4:0]  ring_node_id,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_flit,
  output logic        ring_out_valid_q,
  output logic [47:0] ring_out_flit,

  output logic        settings_req,
  output logic [19:0] settings_word,
  input  logic        settings_ack,

  input  logic        status_req,
  input  logic [22:0] status_word,
  output logic        status_ack
);

  localparam logic [8:0]  ADDRESS_SETTINGS  = 9'h000;
  localparam logic [8:0]  ADDRESS_STATUS    = 9'h001;
  localparam logic [8:0]  ADDRESS_APPLIED   = 9'h002;
  localparam logic [3:0]  DEFAULT_THRESHOLD = 4'd8;
  localparam logic [15:0] DEFAULT_SLOPE     = 16'h3333;

  logic [31:0] in_data;
  logic [8:0]  in_address;
  logic [4:0]  in_node;
  logic        in_response;
  logic        in_write;
  logic        request_here;
  logic        settings_write;
  logic [3:0]  written_threshold;
  logic [31:0] read_data;
  logic [31:0] response_data;

  logic [3:0]  threshold;
  logic [15:0] slope;
  logic [22:0] status_copy;

  logic        settings_ack_sync;
  logic        settings_start;
  logic        status_req_sync;

  // Flit fields
  assign in_data     = ring_in_flit[31:0];
  assign in_address  = ring_in_flit[40:32];
  assign in_node     = ring_in_flit[45:41];
  assign in_response = ring_in_flit[46];
  assign in_write    = ring_in_flit[47];

  assign request_here   = ring_in_valid & ~in_response & (in_node == ring_node_id);
  assign settings_write = request_here & in_write & (in_address == ADDRESS_SETTINGS);

  // Threshold clamp
  always_comb begin
    if (in_data[3:0] < 4'd4) begin
      written_threshold = 4'd4;
    end else if (in_data[3:0] > 4'd8) begin
      written_threshold = 4'd8;
    end else begin
      written_threshold = in_data[3:0];
    end
  end

  // Register read
  always_comb begin
    case (in_address)
      ADDRESS_SETTINGS : read_data = {slope, 12'd0, threshold};
      ADDRESS_STATUS   : read_data = {29'd0, status_copy[22:20]};
      ADDRESS_APPLIED  : read_data = {status_copy[19:4], 12'd0, status_copy[3:0]};
      default          : read_data = 32'd0;
    endcase
  end

  assign response_data = in_write ? in_data : read_data;

  // Ring stage
  // The outgoing flit is the only register between the pins, which keeps
  // the stop at exactly one ring_clk cycle.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_here) begin
      ring_out_flit <= {in_write, 1'b1, in_node, in_address, response_data};
    end else begin
      ring_out_flit <= ring_in_flit;
    end
  end

  // SETTINGS register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      threshold <= DEFAULT_THRESHOLD;
      slope     <= DEFAULT_SLOPE;
    end else if (settings_write) begin
      threshold <= written_threshold;
      slope     <= in_data[31:16];
    end
  end

  // Settings exchange
  esu_sync #(.WIDTH(1)) u_settings_ack_sync (
    .clk      (ring_clk),
    .data_in  (settings_ack),
    .data_out (settings_ack_sync)
  );

  assign settings_start = ring_rst_n_sync & ~settings_req & ~settings_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      settings_req <= 1'b0;
    end else if (settings_start) begin
      settings_req <= 1'b1;
    end else if (settings_ack_sync) begin
      settings_req <= 1'b0;
    end
  end

  // The held word needs no reset, as the core reads it only while the
  // request is high.
  always_ff @(posedge ring_clk) begin
    if (settings_start) begin
      settings_word <= {slope, threshold};
    end
  end

  // Status exchange
  esu_sync #(.WIDTH(1)) u_status_req_sync (
    .clk      (ring_clk),
    .data_in  (status_req),
    .data_out (status_req_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      status_ack  <= 1'b0;
      status_copy <= 23'd0;
    end else if (status_req_sync & ~status_ack) begin
      status_ack  <= 1'b1;
      status_copy <= status_word;
    end else if (~status_req_sync) begin
      status_ack  <= 1'b0;
    end
  end

endmodule
