// Core reset synchronizer

module lsu_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire sync_rst_n
);

  wire released;

  // Release on clk after two stages
  lsu_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // Gate with the raw reset so that assertion does not wait for a clock edge
  assign sync_rst_n = rst_n & (released | test_mode);

endmodule
