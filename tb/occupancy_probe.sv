// Largest number of records held in a spine credit buffer (head register and stored entries)
module buffer_occupancy_probe (
  input logic       clk,
  input logic       rst,
  input logic       head_valid,
  input logic [2:0] stored
);

  int largest = 0;
  int occupancy;

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      occupancy = int'(head_valid) + int'(stored);
      if (occupancy > largest) begin
        largest = occupancy;
      end
    end
  end

  final begin
    $display("OCCUPANCY %m largest %0d of 8", largest);
  end

endmodule

// Largest number of records held in a channel's record queue, the bypass included, reads from its store,
// and the edges from a record's rec_valid to the rec_credit that returns its credit
module queue_occupancy_probe (
  input logic       clk,
  input logic       rst,
  input logic [6:0] count,
  input logic       store_read,
  input logic       rec_valid,
  input logic       rec_credit
);

  int largest = 0;
  int reads = 0;
  int edge_number = 0;
  int sent [$];
  int loop_min = 1 << 30;
  int loop_max = -1;

  always @(posedge clk) begin
    edge_number = edge_number + 1;
    if (rst === 1'b0) begin
      if (int'(count) > largest) begin
        largest = int'(count);
      end
      if (store_read === 1'b1) begin
        reads = reads + 1;
      end
      if (rec_valid === 1'b1) begin
        sent.push_back(edge_number - 1);
      end
      if (rec_credit === 1'b1 && sent.size() > 0) begin
        loop_min = (edge_number - sent[0] < loop_min) ? edge_number - sent[0] : loop_min;
        loop_max = (edge_number - sent[0] > loop_max) ? edge_number - sent[0] : loop_max;
        void'(sent.pop_front());
      end
    end else begin
      sent.delete();
    end
  end

  final begin
    $display("OCCUPANCY %m largest %0d of 64, %0d store reads, credit back %0d to %0d edges after rec_valid", largest,
             reads, loop_min, loop_max);
  end

endmodule

// Sign-off benches may not reach inside the design, so these are bound in only for the occupancy run
bind spine_input buffer_occupancy_probe u_occupancy (
  .clk        (clk),
  .rst        (rst),
  .head_valid (head_valid_q),
  .stored     (stored_q)
);

bind chan_queue queue_occupancy_probe u_occupancy (
  .clk        (clk),
  .rst        (rst),
  .count      (count_q),
  .store_read (pop),
  .rec_valid  (rec_valid),
  .rec_credit (rec_credit)
);
