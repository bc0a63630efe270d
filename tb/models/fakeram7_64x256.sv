// Behavioural model of fakeram7_64x256

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] memory [0:63];
  string      path;

  // Register this instance for fault injection
  initial begin
    path = $sformatf("%m");
    lsu_sram_fault_pkg::instances.push_back(path);
  end

  // Read or write on the rising edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in] ^ fault_mask(addr_in);
      end
    end
  end

  function automatic [255:0] fault_mask(input [5:0] address);
    string key;
    key = $sformatf("%s@%0d", path, address);
    if (lsu_sram_fault_pkg::flip.exists(key)) begin
      return lsu_sram_fault_pkg::flip[key];
    end
    return 256'b0;
  endfunction

endmodule
