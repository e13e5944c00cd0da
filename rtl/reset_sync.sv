// Reset synchronizer giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic released;

  sync_bit u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (released)
  );

  // Test mode takes the reset straight from the pin
  assign rst = test_mode ? ~rst_n_in : ~released;

endmodule
