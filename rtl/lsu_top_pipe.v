// Long-wire register stages

module lsu_top_pipe #(
  parameter DEPTH = 1,
  parameter CONTROL_WIDTH = 1,
  parameter DATA_WIDTH = 1
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire [CONTROL_WIDTH-1:0] control_in,
  input  wire [DATA_WIDTH-1:0]    data_in,
  output wire [CONTROL_WIDTH-1:0] control_out,
  output wire [DATA_WIDTH-1:0]    data_out
);

  wire [CONTROL_WIDTH-1:0] control_chain [0:DEPTH];
  wire [DATA_WIDTH-1:0]    data_chain [0:DEPTH];

  assign control_chain[0] = control_in;
  assign data_chain[0] = data_in;

  genvar index;

  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : stage
      reg [CONTROL_WIDTH-1:0] control_q;
      reg [DATA_WIDTH-1:0]    data_q;

      // Clear the control bits in reset
      always @(posedge clk) begin
        if (!rst_n) begin
          control_q <= {CONTROL_WIDTH{1'b0}};
        end else begin
          control_q <= control_chain[index];
        end
      end

      // Pass the data unreset
      always @(posedge clk) begin
        data_q <= data_chain[index];
      end

      assign control_chain[index + 1] = control_q;
      assign data_chain[index + 1] = data_q;
    end
  endgenerate

  assign control_out = control_chain[DEPTH];
  assign data_out = data_chain[DEPTH];

endmodule
