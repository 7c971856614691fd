module rxc_corner_turn
  import rxc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   release_now,
  output logic [1:0]             write_slot,
  output logic [LANES-1:0][2:0]  slot_valid,
  input  logic [LANES-1:0]       ct_valid,
  input  logic [LANES-1:0]       ct_last,
  input  logic [LANES-1:0][4:0]  ct_bin,
  input  logic [LANES-1:0][45:0] ct_data,
  input  logic                   read,
  input  logic [4:0]             read_bin,
  input  logic [LANES-1:0][2:0]  current_pick,
  input  logic [LANES-1:0][2:0]  previous_pick,
  input  logic [LANES-1:0]       current_valid,
  input  logic                   phase,
  output logic [LANES-1:0][45:0] mx_a,
  output logic [LANES-1:0][45:0] mx_b
);

  localparam int SLOTS = 3;

  logic [1:0]             next_slot;
  logic [LANES-1:0][45:0] current;
  logic [LANES-1:0][45:0] previous;
  logic [45:0]            bank [LANES][SLOTS];

  assign next_slot = write_slot == 2'(SLOTS - 1) ? 2'd0 : write_slot + 2'd1;

  // slots rotate at each release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (release_now) begin
      write_slot <= next_slot;
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_valid
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_valid[n][s] <= 1'b0;
        end else if (release_now && next_slot == 2'(s)) begin
          slot_valid[n][s] <= 1'b0;
        end else if (ct_valid[n] && ct_last[n] && write_slot == 2'(s)) begin
          slot_valid[n][s] <= 1'b1;
        end
      end
    end
  end

  // memories with their read banks
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic        write_here;
      logic        read_here;
      logic        read_q;
      logic [45:0] read_data;
      logic        bank_clk;
      logic [45:0] bank_q;

      assign write_here = ct_valid[n] && write_slot == 2'(s);
      assign read_here = read && (current_pick[n][s] || previous_pick[n][s]);

      rxc_sram_32x46 u_ram (
        .clk(clk),
        .chip_enable(write_here || read_here),
        .write_enable(write_here),
        .address(write_here ? ct_bin[n] : read_bin),
        .write_data(ct_data[n]),
        .read_data(read_data)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_q <= 1'b0;
        end else begin
          read_q <= read_here;
        end
      end

      rxc_clock_gate u_bank_gate (
        .clk(clk),
        .enable(read_q),
        .scan_en(scan_en),
        .gated_clk(bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        bank_q <= read_data;
      end

      assign bank[n][s] = bank_q;

      write_or_read: assert property (@(posedge clk) disable iff (!rst_n)
        !(write_here && read_here));
    end
  end

  // each lane's slot picks are registers of their own, so that no single
  // slot register steers the reads of every lane across the die
  for (genvar n = 0; n < LANES; n++) begin : g_select
    always_comb begin
      current[n] = '0;
      previous[n] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        current[n] = current[n] | (current_pick[n][s] ? bank[n][s] : '0);
        previous[n] = previous[n] | (previous_pick[n][s] ? bank[n][s] : '0);
      end
    end
  end

  // gather, with no register before the partition inputs
  // a lane that takes no part in the block gets zero operands, even where its
  // neighbours have bins
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      mx_a[n] = '0;
      mx_b[n] = '0;
      if (current_valid[n] && !phase) begin
        mx_a[n] = current[n];
        mx_b[n] = n > 0 ? current[(n + LANES - 1) % LANES] : '0;
      end
      if (current_valid[n] && phase) begin
        mx_a[n] = n < LANES - 1 ? current[(n + 1) % LANES] : '0;
        mx_b[n] = previous[n];
      end
    end
  end

  rotation_between_blocks: assert property (@(posedge clk) disable iff (!rst_n)
    !release_now || ct_valid == '0);

endmodule
