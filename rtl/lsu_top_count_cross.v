// Error count copy to the fabric

module lsu_top_count_cross (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire [15:0] single_count,
  input  wire [15:0] double_count,
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        core_in_reset,
  output reg  [15:0] single_copy,
  output reg  [15:0] double_copy
);

  reg        request;
  reg [31:0] hold;
  reg        acknowledge;
  wire       acknowledge_seen;
  wire       request_seen;

  // Core side
  lsu_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Send again as soon as the previous handshake has finished. Never in a
  // core reset, because the fabric may still be capturing the last copy.
  wire start = core_rst_n & ~request & ~acknowledge_seen;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // The holding register has no reset, so a reset on either side never
  // changes it under a capture that is still in progress.
  always @(posedge clk) begin
    if (start) begin
      hold <= {double_count, single_count};
    end
  end

  // Fabric side
  lsu_sync u_request_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(request),
    .q(request_seen)
  );

  wire capture = request_seen & ~acknowledge;

  always @(posedge hclk) begin
    if (!hresetn) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // Hold the copy at zero while the core is in reset, since its counts are
  // zero then and the next copy follows only after the reset.
  always @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      single_copy <= 16'd0;
      double_copy <= 16'd0;
    end else if (capture) begin
      single_copy <= hold[15:0];
      double_copy <= hold[31:16];
    end
  end

endmodule
