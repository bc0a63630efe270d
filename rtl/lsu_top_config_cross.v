// Register copy to the core

module lsu_top_config_cross (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire [29:0] window,
  input  wire        window_en,
  input  wire        count_en,
  input  wire        send_request,
  input  wire        clear_request,
  output wire        copy_busy,
  output wire        core_in_reset,
  input  wire        clk,
  input  wire        core_rst_n,
  output reg  [29:0] cfg_window,
  output reg         cfg_window_en,
  output reg         cfg_count_en,
  output reg         cfg_valid,
  output wire        cfg_clear
);

  reg        send_pending;
  reg        clear_pending;
  reg        request;
  reg [32:0] hold;
  reg        acknowledge;
  reg        core_reset_flag;
  reg        captured;
  reg        cfg_clear_bit;
  wire       acknowledge_seen;
  wire       request_seen;

  // Core-reset flag for the fabric side
  always @(posedge clk) begin
    core_reset_flag <= ~core_rst_n;
  end

  // This synchronizer has no reset, so that STATUS.CORE_RESET is right from
  // the first cycle after hresetn ends.
  lsu_sync u_reset_flag_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(core_reset_flag),
    .q(core_in_reset)
  );

  lsu_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Start a handshake once the previous one has finished. Never in hresetn,
  // because the core may still be capturing the copy that the reset cut short,
  // and never while the core is in reset, so that the core takes only a copy
  // loaded after the fabric saw its reset.
  wire start = hresetn & send_pending & ~request & ~acknowledge_seen & ~core_in_reset;

  // Track what the core still lacks
  always @(posedge hclk) begin
    if (!hresetn) begin
      send_pending <= 1'b1;
      clear_pending <= 1'b0;
      request <= 1'b0;
    end else begin
      send_pending <= send_request | clear_request | core_in_reset | (send_pending & ~start);
      clear_pending <= clear_request | (clear_pending & ~start);
      // A core reset withdraws an open request, whose copy the core may have
      // captured and then lost, or may not have captured at all.
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_seen | core_in_reset) begin
        request <= 1'b0;
      end
    end
  end

  // The holding register has no reset, so a reset on either side never
  // changes it under a capture that is still in progress.
  always @(posedge hclk) begin
    if (start) begin
      hold <= {clear_pending, count_en, window_en, window};
    end
  end

  assign copy_busy = send_pending | (request & ~acknowledge_seen);

  // Core side
  lsu_sync u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  wire capture = request_seen & ~acknowledge;

  // Acknowledge and detect a new request
  always @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      captured <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      captured <= capture;
    end
  end

  // Capture the copy, reset values after a core reset
  always @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_window <= 30'd0;
      cfg_window_en <= 1'b0;
      cfg_count_en <= 1'b1;
      cfg_clear_bit <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (capture) begin
      cfg_window <= hold[29:0];
      cfg_window_en <= hold[30];
      cfg_count_en <= hold[31];
      cfg_clear_bit <= hold[32];
      cfg_valid <= 1'b1;
    end
  end

  assign cfg_clear = captured & cfg_clear_bit;

endmodule
