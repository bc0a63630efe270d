// AHB-Lite register slave

module lsu_top_ahb_slave (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire        hresp,
  output wire [31:0] hrdata,
  input  wire        core_in_reset,
  input  wire        copy_busy,
  input  wire [15:0] single_copy,
  input  wire [15:0] double_copy,
  output reg  [29:0] window,
  output reg         window_en,
  output reg         count_en,
  output wire        send_request,
  output wire        clear_request
);

  localparam WINDOW_INDEX = 2'd0;
  localparam ENABLE_INDEX = 2'd1;
  localparam COUNT_INDEX = 2'd2;

  reg       data_phase;
  reg       data_write;
  reg       data_mapped;
  reg [1:0] data_index;
  reg       error_wait;
  reg       error_last;

  // Decode the address phase
  wire start = hsel & hready & htrans[1];
  wire mapped = (haddr[11:4] == 8'd0);
  wire count_access = mapped & (haddr[3:2] == COUNT_INDEX);
  wire error = (hsize != 3'b010) | (count_access & core_in_reset);

  // Data phase and the two-cycle ERROR response
  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      error_wait <= 1'b0;
      error_last <= 1'b0;
    end else begin
      data_phase <= start & ~error;
      error_wait <= start & error;
      error_last <= error_wait;
    end
  end

  always @(posedge hclk) begin
    if (start) begin
      data_write <= hwrite;
      data_mapped <= mapped;
      data_index <= haddr[3:2];
    end
  end

  // Drive the response from flops
  assign hreadyout = ~error_wait;
  assign hresp = error_wait | error_last;

  // Write at the end of the data phase
  wire write = data_phase & data_write & data_mapped;
  wire window_write = write & (data_index == WINDOW_INDEX);
  wire enable_write = write & (data_index == ENABLE_INDEX);

  always @(posedge hclk) begin
    if (!hresetn) begin
      window <= 30'd0;
      window_en <= 1'b0;
      count_en <= 1'b1;
    end else begin
      if (window_write) begin
        window <= hwdata[29:0];
      end
      if (enable_write) begin
        window_en <= hwdata[0];
        count_en <= hwdata[1];
      end
    end
  end

  assign send_request = window_write | enable_write;
  assign clear_request = write & (data_index == COUNT_INDEX);

  // Read data, zero unless a read ends
  reg [31:0] register_data;

  always @(*) begin
    case (data_index)
      WINDOW_INDEX: register_data = {2'd0, window};
      ENABLE_INDEX: register_data = {30'd0, count_en, window_en};
      COUNT_INDEX: register_data = {double_copy, single_copy};
      default: register_data = {30'd0, copy_busy, core_in_reset};
    endcase
  end

  assign hrdata = {32{data_phase & ~data_write & data_mapped}} & register_data;

endmodule
