module rxc_coef_store
  import rxc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  released,
  input  logic                  swap_apply,
  output logic                  block_set,
  output logic                  active_set,
  input  logic                  write,
  input  logic [5:0]            write_address,
  input  logic [255:0]          write_data,
  input  logic                  read,
  input  logic                  read_set,
  input  logic [5:0]            read_address,
  output logic [LANES-1:0][63:0] coef
);

  logic [255:0] read_data [2];
  logic         read_q;
  logic         read_set_q;

  // active set, chosen at each release
  assign block_set = active_set ^ swap_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      read_q <= 1'b0;
    end else begin
      if (released) begin
        active_set <= block_set;
      end
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_set_q <= read_set;
  end

  // shadow writes go to the set that is not active
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic write_here;
    logic read_here;

    assign write_here = write && active_set != 1'(s);
    assign read_here = read && read_set == 1'(s);

    rxc_sram_64x256 u_ram (
      .clk(clk),
      .chip_enable(write_here || read_here),
      .write_enable(write_here),
      .address(write_here ? write_address : read_address),
      .write_data(write_data),
      .read_data(read_data[s])
    );
  end

  // read bank, one gate a lane's slice
  for (genvar n = 0; n < LANES; n++) begin : g_bank
    logic        bank_clk;
    logic [63:0] bank_q;

    rxc_clock_gate u_bank_gate (
      .clk(clk),
      .enable(read_q),
      .scan_en(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= read_data[read_set_q][64*n +: 64];
    end

    assign coef[n] = bank_q;
  end

  shadow_only: assert property (@(posedge clk) disable iff (!rst_n)
    !(write && read && read_set != active_set));

endmodule
