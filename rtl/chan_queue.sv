// Record queue with a register bypass, credit counter and record port.
module chan_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  input  logic        rec_credit,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        queue_overflow_pulse
);

  localparam logic [6:0] DEPTH = 7'd64;
  localparam logic [3:0] CREDITS_RESET = 4'd8;

  logic        credit_q;
  logic [3:0]  credits_q;
  logic [6:0]  count_q;                     // records not yet sent
  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;              // oldest record not yet sent
  logic        read_pending_q;              // store read issued at the last edge
  logic [63:0] read_data;
  logic        queue_full;
  logic        push;
  logic        drop;
  logic        credit_held;
  logic        head_early;
  logic        head_late;
  logic        late_ready;
  logic        send_late;
  logic        pop;
  logic        spend;
  logic        send;
  logic        early_valid;
  logic [5:0]  early_address;
  logic [63:0] early_data;
  logic        late_valid;
  logic [5:0]  late_address;
  logic [63:0] late_data;
  logic        early_clk;
  logic        late_clk;
  logic        port_clk;

  // SCHEDULE
  // Every record is written to the store and also enters the two bypass
  // registers. The oldest record leaves from the late register when it gets
  // there with a credit held and the port free. Otherwise it is read from the
  // store one edge before the port, and its credit is taken at the read.
  // A record that meets a full queue is dropped even when one leaves in the
  // same cycle, so a write never lands on the address being read.
  assign queue_full = count_q == DEPTH;
  assign push = record_valid & ~queue_full;
  assign drop = record_valid & queue_full;
  assign credit_held = (credits_q != 4'd0) | credit_q;
  assign head_early = early_valid & (early_address == read_pointer_q);
  assign head_late = late_valid & (late_address == read_pointer_q);
  assign late_ready = head_late & ~read_pending_q;
  assign send_late = late_ready & credit_held;
  assign pop = (count_q != 7'd0) & ~head_early & ~late_ready & credit_held;
  assign spend = send_late | pop;
  assign send = send_late | read_pending_q;

  // CREDITS AND POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
      credits_q <= CREDITS_RESET;
      count_q <= 7'd0;
      write_pointer_q <= 6'd0;
      read_pointer_q <= 6'd0;
      read_pending_q <= 1'b0;
      queue_overflow_pulse <= 1'b0;
    end else begin
      credit_q <= rec_credit;
      credits_q <= credits_q + {3'd0, credit_q} - {3'd0, spend};
      count_q <= count_q + {6'd0, push} - {6'd0, spend};
      write_pointer_q <= write_pointer_q + {5'd0, push};
      read_pointer_q <= read_pointer_q + {5'd0, spend};
      read_pending_q <= pop;
      queue_overflow_pulse <= drop;
    end
  end

  // STORE
  ram_queue u_store (
    .clk     (clk),
    .rd_en   (pop),
    .rd_addr (read_pointer_q),
    .rd_data (read_data),
    .wr_en   (push),
    .wr_addr (write_pointer_q),
    .wr_data (record_data),
    .wr_mask ({64{1'b1}})
  );

  // BYPASS
  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      early_valid <= push;
      late_valid <= early_valid;
    end
  end

  clock_gate u_early_gate (
    .clk       (clk),
    .enable    (push),
    .test_en   (scan_en),
    .gated_clk (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_address <= write_pointer_q;
    early_data <= record_data;
  end

  clock_gate u_late_gate (
    .clk       (clk),
    .enable    (early_valid),
    .test_en   (scan_en),
    .gated_clk (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_address <= early_address;
    late_data <= early_data;
  end

  // Gate simulation starts from random state, so the checks wait for the first reset
  logic [15:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed_q <= 16'hA5C3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed_q == 16'hA5C3) begin
      assert (count_q <= DEPTH);
      assert (!(send_late && read_pending_q));
    end
  end

  // RECORD PORT
  // The registered read flag steers the data mux, since send_late, the
  // other source, carries the credit check.
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= send;
    end
  end

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (send),
    .test_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    rec_data <= read_pending_q ? read_data : late_data;
  end

endmodule
