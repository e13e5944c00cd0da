// Register ring node with a four-phase handshake into the core clock.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst_ring,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        clk,
  input  logic        rst,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic [15:0] acc_rdata,
  input  logic        acc_error
);

  localparam logic [1:0] STATUS_REQUEST = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_RESET = 2'b10;
  localparam logic [1:0] STATUS_ERROR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    REQUEST,
    RELEASE,
    SEND_HEADER,
    SEND_DATA
  } node_state_t;

  node_state_t state_q;
  logic        data_expected_q;  // next valid word is a data word
  logic        data_pass_q;      // data word follows a passed header
  logic        out_valid_q;
  logic [15:0] out_data_q;
  logic        held_write_q;
  logic [9:0]  held_field_q;     // header bits [9:0]
  logic [15:0] held_data_q;
  logic [1:0]  answer_status_q;
  logic        request_q;
  logic        ack_ring;

  logic        request_core;
  logic        request_seen_q;
  logic        acc_valid_q;
  logic        capture_q;
  logic        ack_q;
  logic [15:0] response_data_q;
  logic        response_error_q;

  // HEADER DECODE
  logic        header_in;
  logic        data_in;
  logic [2:0]  in_hop;
  logic [1:0]  in_status;
  logic        frame_request;
  logic        frame_here;
  logic        frame_take;
  logic        frame_pass;
  logic [15:0] passed_header;

  assign header_in = in_valid & ~data_expected_q;
  assign data_in = in_valid & data_expected_q;
  assign in_hop = in_data[14:12];
  assign in_status = in_data[11:10];
  assign frame_request = in_status == STATUS_REQUEST;
  assign frame_here = frame_request & (in_hop == 3'd0);

  // A frame reaching a busy node is discarded, both words
  assign frame_take = header_in & (state_q == IDLE) & frame_here & ~core_rst_ring;
  assign frame_pass = header_in & (state_q == IDLE) & ~frame_take;

  // Only a frame for this node during core reset reaches the first branch
  always_comb begin
    passed_header = in_data;
    if (frame_here) begin
      passed_header[11:10] = STATUS_RESET;
    end else if (frame_request) begin
      passed_header[14:12] = in_hop - 3'd1;
    end
  end

  // FRAMING
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_expected_q <= 1'b0;
      data_pass_q <= 1'b0;
    end else begin
      data_expected_q <= header_in;
      data_pass_q <= frame_pass;
    end
  end

  // NODE STATE
  logic response_take;
  logic response_read;

  assign response_take = (state_q == REQUEST) & request_q & ack_ring & ~core_rst_ring;
  assign response_read = ~held_write_q & ~response_error_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (frame_take) begin
            state_q <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (data_in) begin
            state_q <= REQUEST;
          end else begin
            state_q <= IDLE;
          end
        end
        REQUEST: begin
          if (core_rst_ring) begin
            state_q <= SEND_HEADER;
          end else if (response_take) begin
            state_q <= RELEASE;
          end
        end
        RELEASE: begin
          if (core_rst_ring | ~ack_ring) begin
            state_q <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          state_q <= SEND_DATA;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // The request is raised only with the acknowledge low, so a late acknowledge
  // of an access cut off by a ring reset is never taken for a new one
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_q <= 1'b0;
    end else begin
      request_q <= (state_q == REQUEST) & ~core_rst_ring & ~ack_ring;
    end
  end

  // HELD FRAME
  always_ff @(posedge ring_clk) begin
    if (frame_take) begin
      held_write_q <= in_data[15];
      held_field_q <= in_data[9:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((state_q == CAPTURE) & data_in) begin
      held_data_q <= in_data;
    end else if (response_take & response_read) begin
      held_data_q <= response_data_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (((state_q == REQUEST) | (state_q == RELEASE)) & core_rst_ring) begin
      answer_status_q <= STATUS_RESET;
    end else if (response_take) begin
      answer_status_q <= response_error_q ? STATUS_ERROR : STATUS_DONE;
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= frame_pass | (data_in & data_pass_q) | (state_q == SEND_HEADER) | (state_q == SEND_DATA);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state_q == SEND_HEADER) begin
      out_data_q <= {held_write_q, 3'd0, answer_status_q, held_field_q};
    end else if (state_q == SEND_DATA) begin
      out_data_q <= held_data_q;
    end else if (data_expected_q) begin
      out_data_q <= in_data;
    end else begin
      out_data_q <= passed_header;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

  // HANDSHAKE SYNCHRONIZERS
  sync_bit u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_core)
  );

  sync_bit u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_ring)
  );

  // CORE SIDE
  // The edge detector starts at 1, so a request still high when the core
  // reset ends is not taken
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen_q <= 1'b1;
      acc_valid_q <= 1'b0;
      capture_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      request_seen_q <= request_core;
      acc_valid_q <= request_core & ~request_seen_q;
      capture_q <= acc_valid_q;
      ack_q <= request_core & (ack_q | capture_q);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_q) begin
      response_data_q <= acc_rdata;
      response_error_q <= acc_error;
    end
  end

  // Address and data are the ring side's held frame, stable from before the
  // request rises until the acknowledge has been seen
  assign acc_valid = acc_valid_q;
  assign acc_write = held_write_q;
  assign acc_addr = held_field_q[7:0];
  assign acc_wdata = held_data_q;

endmodule
