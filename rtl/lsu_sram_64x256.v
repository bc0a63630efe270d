// Pending-store SRAM wrapper

module lsu_sram_64x256 (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         chip_enable,
  input  wire         write_enable,
  input  wire [5:0]   address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  // Hold the macro off while shifting, so scan patterns never touch its contents
  wire macro_enable = chip_enable & ~scan_en;

  fakeram7_64x256 u_ram (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
