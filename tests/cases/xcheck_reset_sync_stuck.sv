// Reset synchronizer stuck released

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // Never assert, so that every register of the domain keeps its unknown start
  assign rst_n_out = 1'b1;

endmodule
