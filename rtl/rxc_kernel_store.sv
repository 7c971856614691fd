module rxc_kernel_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [63:0] kernel
);

  logic [63:0] read_data;
  logic        read_q;
  logic        bank_clk;

  rxc_sram_256x64 u_ram (
    .clk(clk),
    .chip_enable(write || read),
    .write_enable(write),
    .address(write ? write_address : read_address),
    .write_data(write_data),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  // read bank
  rxc_clock_gate u_bank_gate (
    .clk(clk),
    .enable(read_q),
    .scan_en(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    kernel <= read_data;
  end

  // writes wait for the windows, so a read never meets one
  single_port: assert property (@(posedge clk) disable iff (!rst_n)
    !(write && read));

endmodule
