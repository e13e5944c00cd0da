module ring_master (
  input  logic        ring_clk,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 16;

  int unsigned ring_cycle = 0;   // rising edges of ring_clk so far
  int unsigned received = 0;     // frames completed at ring_out
  int unsigned taken = 0;        // frames handed to a caller
  int unsigned malformed = 0;    // single-word frames seen at ring_out
  int unsigned sent_edge = 0;    // edge that sampled word 0 of the last frame sent

  logic [15:0] rx_header [DEPTH];
  logic [15:0] rx_data   [DEPTH];
  logic        holding_header = 1'b0;
  logic [15:0] held_header = '0;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
  end

  // RETURN MONITOR
  // Sampled at the falling edge, half a cycle after the node's flops changed.
  always @(negedge ring_clk) begin
    if (out_valid === 1'b1) begin
      if (holding_header) begin
        rx_header[received % DEPTH] = held_header;
        rx_data[received % DEPTH] = out_data;
        received = received + 1;
        holding_header = 1'b0;
      end else begin
        held_header = out_data;
        holding_header = 1'b1;
      end
    end else if (holding_header) begin
      malformed = malformed + 1;
      holding_header = 1'b0;
    end
  end

  // SEND
  // Counts are read at falling edges, half a cycle clear of the rising edge that changes them.
  task automatic send(input logic [15:0] header, input logic [15:0] data);
    @(negedge ring_clk);
    drive(header, data);
  endtask

  // Word 0 is sampled by the first node at rising edge number first_edge, or as soon after as can be;
  // sent_edge tells which
  task automatic send_at(input int unsigned first_edge, input logic [15:0] header, input logic [15:0] data);
    @(negedge ring_clk);
    while (ring_cycle + 1 < first_edge) begin
      @(negedge ring_clk);
    end
    drive(header, data);
  endtask

  task automatic drive(input logic [15:0] header, input logic [15:0] data);
    in_valid = 1'b1;
    in_data = header;
    sent_edge = ring_cycle + 1;
    @(negedge ring_clk);
    in_data = data;
    @(negedge ring_clk);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  // RECEIVE
  task automatic receive(input int timeout_cycles, output bit ok, output logic [15:0] header,
                         output logic [15:0] data);
    int waited;
    waited = 0;
    while (received == taken && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    ok = (received != taken);
    header = '0;
    data = '0;
    if (ok) begin
      header = rx_header[taken % DEPTH];
      data = rx_data[taken % DEPTH];
      taken = taken + 1;
    end
  endtask

  task automatic transfer(input logic [15:0] header, input logic [15:0] data, input int timeout_cycles,
                          output bit ok, output logic [15:0] return_header, output logic [15:0] return_data);
    send(header, data);
    receive(timeout_cycles, ok, return_header, return_data);
  endtask

  // Frames that came back with nobody waiting for them
  function automatic int unsigned unclaimed();
    return received - taken;
  endfunction

  // Drops returned and partial frames after a ring reset
  task automatic discard();
    taken = received;
    malformed = 0;
  endtask

endmodule
