// Reset synchronizer, asynchronous assertion and two-flop release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n_in),
    .d    (1'b1),
    .q    (released)
  );

  // Scan controls the flops through the pin reset directly
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
