// Reset synchronizer, asynchronous assertion and synchronous release

module ophelia_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  ophelia_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan drives the reset pin straight through
  assign rst_n_out = test_mode ? rst_n : released;

endmodule
