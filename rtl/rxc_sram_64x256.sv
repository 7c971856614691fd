module rxc_sram_64x256 (
  input  logic           clk,
  input  logic           chip_enable,
  input  logic           write_enable,
  input  logic [5:0]     address,
  input  logic [255:0]   write_data,
  output logic [255:0]   read_data
);

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
