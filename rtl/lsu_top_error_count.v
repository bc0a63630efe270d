// ECC error counts

module lsu_top_error_count (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [23:0] single_errors,
  input  wire [23:0] double_errors,
  input  wire        count_en,
  input  wire        clear,
  output reg  [15:0] single_count,
  output reg  [15:0] double_count
);

  reg [7:0] single_sum;
  reg [7:0] double_sum;

  // Add the four slices
  always @(posedge clk) begin
    if (!rst_n) begin
      single_sum <= 8'd0;
      double_sum <= 8'd0;
    end else begin
      single_sum <= {2'b00, single_errors[5:0]} + {2'b00, single_errors[11:6]} + {2'b00, single_errors[17:12]} + {2'b00, single_errors[23:18]};
      double_sum <= {2'b00, double_errors[5:0]} + {2'b00, double_errors[11:6]} + {2'b00, double_errors[17:12]} + {2'b00, double_errors[23:18]};
    end
  end

  // Saturate at 0xFFFF
  wire [16:0] single_total = {1'b0, single_count} + {9'd0, single_sum};
  wire [16:0] double_total = {1'b0, double_count} + {9'd0, double_sum};

  // Accumulate while enabled
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      single_count <= 16'd0;
      double_count <= 16'd0;
    end else if (count_en) begin
      single_count <= single_total[16] ? 16'hFFFF : single_total[15:0];
      double_count <= double_total[16] ? 16'hFFFF : double_total[15:0];
    end
  end

endmodule
