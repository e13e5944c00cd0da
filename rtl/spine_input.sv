// Record input register and eight-entry record buffer of one channel.
module spine_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic [11:0] next_slot_stamp,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_match,       // the head is stamped with the slot
  output logic        head_stale,       // the head is stamped behind the slot
  output logic [51:0] head_crossings
);

  // The buffer is a head register in front of seven stored entries, so the
  // slot compare starts from a flop.
  localparam int STORED = 7;
  localparam logic [2:0] LAST = 3'(STORED - 1);
  localparam logic [2:0] FULL = 3'(STORED);

  logic        input_valid_q;
  logic [63:0] input_data_q;
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [2:0]  stored_q;
  logic        head_valid_q;
  logic [63:0] head_q;
  logic [64*STORED-1:0] entry_data;

  // INPUT REGISTER
  // Loaded every cycle so that the port sees a plain flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= rec_data;
  end

  // STORED ENTRIES
  // Every input record is written at the write pointer. It counts as stored
  // only when it does not go straight to the head, so the entry clock enables
  // do not wait for the slot compare.
  logic stored_empty;
  logic stored_full;
  logic refill;
  logic store;
  logic unload;

  assign stored_empty = stored_q == 3'd0;
  assign stored_full = stored_q == FULL;
  assign refill = ~head_valid_q | pop;
  assign unload = refill & ~stored_empty;
  assign store = input_valid_q & ~stored_full & ~(refill & stored_empty);

  for (genvar k = 0; k < STORED; k++) begin : g_entry
    logic        write_here;
    logic        entry_clk;
    logic [63:0] data_q;

    assign write_here = input_valid_q & ~stored_full & (write_pointer_q == k);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_here),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= input_data_q;
    end

    assign entry_data[64*k+63:64*k] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
      stored_q <= 3'd0;
    end else begin
      if (store) begin
        write_pointer_q <= (write_pointer_q == LAST) ? 3'd0 : write_pointer_q + 3'd1;
      end
      if (unload) begin
        read_pointer_q <= (read_pointer_q == LAST) ? 3'd0 : read_pointer_q + 3'd1;
      end
      if (store & ~unload) begin
        stored_q <= stored_q + 3'd1;
      end else if (unload & ~store) begin
        stored_q <= stored_q - 3'd1;
      end
    end
  end

  // HEAD REGISTER
  logic        head_clk;
  logic [63:0] head_next;

  assign head_next = stored_empty ? input_data_q : entry_data[64*read_pointer_q+:64];

  clock_gate u_gate_head (
    .clk       (clk),
    .enable    (refill),
    .test_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else if (refill) begin
      head_valid_q <= ~stored_empty | input_valid_q;
    end
  end

  // SLOT COMPARE FOR THE NEXT CYCLE
  // The head of the next cycle is compared with the next slot here, so the
  // take decision starts from flops.
  logic        match_q;
  logic        stale_q;
  logic [1:0]  match_next;
  logic [1:0]  stale_next;

  for (genvar c = 0; c < 2; c++) begin : g_compare
    logic [11:0] stamp;
    logic [11:0] distance;

    assign stamp = (c == 0) ? head_q[63:52] : head_next[63:52];
    assign distance = stamp - next_slot_stamp;
    assign match_next[c] = stamp == next_slot_stamp;
    assign stale_next[c] = distance[11];
  end

  always_ff @(posedge clk) begin
    match_q <= refill ? match_next[1] : match_next[0];
    stale_q <= refill ? stale_next[1] : stale_next[0];
  end

  assign head_valid = head_valid_q;
  assign head_match = match_q;
  assign head_stale = stale_q;
  assign head_crossings = head_q[51:0];

  // CHECKS
  // Gate simulation starts from random state, so the checks wait for the first reset
  logic [15:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed_q <= 16'hA5C3;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_armed_q == 16'hA5C3) begin
      assert (!(input_valid_q && stored_full))
        else $error("spine_input: record buffer overflow");
      assert (!(pop && !head_valid_q))
        else $error("spine_input: pop without a head record");
    end
  end

endmodule
