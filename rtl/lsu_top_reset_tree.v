// Core reset distribution

module lsu_top_reset_tree (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire core_rst_n
);

  wire sync_rst_n;
  reg  stage_first;
  reg  stage_second;

  // Synchronize the port reset
  lsu_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(sync_rst_n)
  );

  // Two stages of equal depth to every partition and to the top
  always @(posedge clk) begin
    stage_first <= sync_rst_n;
    stage_second <= stage_first;
  end

  assign core_rst_n = stage_second;

endmodule
