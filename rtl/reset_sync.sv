module reset_sync #(
  parameter bit CLOCKED_ASSERTION = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  // with CLOCKED_ASSERTION the reset is sampled as data, so its assertion also comes at a clock
  // edge and registers that survive it can still read the ones it clears
  sync_cell u_sync (
    .clk   (clk),
    .rst_n (CLOCKED_ASSERTION ? 1'b1 : rst_in_n),
    .d     (CLOCKED_ASSERTION ? rst_in_n : 1'b1),
    .q     (synced_n)
  );

  // scan needs the reset straight from its pin
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
