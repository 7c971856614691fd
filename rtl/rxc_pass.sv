module rxc_pass
  import rxc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  released,
  input  logic                  released_first,
  input  logic                  block_set,
  input  logic                  block_integrate,
  input  logic                  block_clear,
  input  logic                  block_emit,
  input  logic [7:0]            kernel_base,
  input  logic [1:0]            write_slot,
  input  logic [LANES-1:0][2:0] slot_valid,
  input  logic                  active_set,
  input  logic                  window_held,
  output logic                  kernel_busy,
  output logic                  shadow_busy,
  output logic                  ct_read,
  output logic [4:0]            read_bin,
  output logic [LANES-1:0][2:0] current_pick,
  output logic [LANES-1:0][2:0] previous_pick,
  output logic [LANES-1:0]      current_valid,
  output logic                  coef_read,
  output logic                  coef_set,
  output logic [5:0]            coef_address,
  output logic                  kernel_read,
  output logic [7:0]            kernel_address,
  output logic                  mx_valid,
  output logic                  mx_phase,
  output logic [4:0]            mx_bin,
  output logic                  mx_integrate,
  output logic                  mx_clear,
  output logic                  mx_emit,
  output logic                  mx_kern_valid,
  output logic                  header_load,
  output logic [LANES-1:0]      header_lanes,
  output logic                  header_set,
  output logic                  header_mixed
);

  // memory read and read bank
  localparam int READ_CYCLES = 2;
  // the record loads the cycle after rel_valid leaves the top, and the pass
  // starts the cycle after the count runs out
  localparam int WAIT_CYCLES = PASS_START_CYCLES - READ_CYCLES - 2;
  localparam int KERNEL_WORDS_A_BLOCK = 6;

  typedef struct packed {
    logic       set;
    logic       integrate;
    logic       clear;
    logic       emit;
    logic [7:0] base;
  } record_t;

  record_t          pending_q;
  logic [1:0]       pending_slot_q;
  logic             pending_first_q;
  logic             pending_valid_q;
  logic [6:0]       wait_q;
  record_t          record_q;
  logic             active_q;
  logic [5:0]       step_q;
  logic             stage_valid_q;
  logic             stage_phase_q;
  logic [4:0]       stage_bin_q;
  logic             stage_kern_q;
  logic [LANES-1:0] lanes_q;
  logic             first_set_q;
  logic             mixed_q;

  logic             start;
  logic [1:0]       pending_previous;
  logic [LANES-1:0] taking_part;
  logic [LANES-1:0] took_part_before;

  // records
  assign start = pending_valid_q && wait_q == '0;
  assign pending_previous = pending_slot_q == 2'd0 ? 2'd2 : pending_slot_q - 2'd1;

  for (genvar n = 0; n < LANES; n++) begin : g_part
    assign taking_part[n] = slot_valid[n][pending_slot_q];
    assign took_part_before[n] = slot_valid[n][pending_previous] && !pending_first_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      active_q <= 1'b0;
      record_q <= '0;
    end else begin
      if (released) begin
        pending_valid_q <= 1'b1;
      end else if (start) begin
        pending_valid_q <= 1'b0;
      end
      if (start) begin
        active_q <= 1'b1;
        record_q <= pending_q;
      end else if (step_q == 6'(2 * BINS - 1)) begin
        active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (released) begin
      pending_first_q <= released_first;
      pending_q.set <= block_set;
      pending_q.integrate <= block_integrate;
      pending_q.clear <= block_clear;
      pending_q.emit <= block_emit;
      pending_q.base <= kernel_base;
      pending_slot_q <= write_slot;
      wait_q <= 7'(WAIT_CYCLES);
    end else if (wait_q != '0) begin
      wait_q <= wait_q - 7'd1;
    end
    if (start) begin
      current_valid <= taking_part;
      step_q <= '0;
    end else if (active_q) begin
      step_q <= step_q + 6'd1;
    end
  end

  // slot picks, a register of each lane's own for each slot
  for (genvar n = 0; n < LANES; n++) begin : g_pick
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (start) begin
          current_pick[n][slot] <= taking_part[n] && pending_slot_q == 2'(slot);
          previous_pick[n][slot] <= took_part_before[n] && pending_previous == 2'(slot);
        end
      end
    end
  end

  // window accumulation for the header
  assign header_load = start && pending_q.emit;
  assign header_lanes = (pending_q.clear ? '0 : lanes_q) | ~taking_part;
  assign header_set = pending_q.set;
  assign header_mixed = !pending_q.clear && (mixed_q || pending_q.set != first_set_q);

  always_ff @(posedge clk) begin
    if (start && pending_q.integrate) begin
      lanes_q <= header_lanes;
      mixed_q <= header_mixed;
      if (pending_q.clear) begin
        first_set_q <= pending_q.set;
      end
    end
  end

  // memory reads
  assign ct_read = active_q && !step_q[0];
  assign read_bin = step_q[5:1];
  assign coef_read = active_q;
  assign coef_set = record_q.set;
  assign coef_address = step_q;
  assign kernel_read = active_q && record_q.integrate && step_q[2:0] == '0
                       && step_q < 6'(8 * KERNEL_WORDS_A_BLOCK);
  assign kernel_address = record_q.base + 8'(step_q[5:3]);

  // partition controls, aligned with the read banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_kern_q <= 1'b0;
      mx_valid <= 1'b0;
      mx_kern_valid <= 1'b0;
    end else begin
      stage_valid_q <= active_q;
      stage_kern_q <= kernel_read;
      mx_valid <= stage_valid_q;
      mx_kern_valid <= stage_kern_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_phase_q <= step_q[0];
    stage_bin_q <= step_q[5:1];
    mx_phase <= stage_phase_q;
    mx_bin <= stage_bin_q;
  end

  assign mx_integrate = record_q.integrate;
  assign mx_clear = record_q.clear;
  assign mx_emit = record_q.emit;

  // busy for the command decoder
  assign kernel_busy = window_held || (pending_valid_q && pending_q.integrate)
                       || (active_q && record_q.integrate);
  assign shadow_busy = (pending_valid_q && pending_q.set != active_set)
                       || (active_q && record_q.set != active_set);

  one_pending: assert property (@(posedge clk) disable iff (!rst_n)
    !(released && pending_valid_q));

  passes_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(start && active_q));

endmodule
