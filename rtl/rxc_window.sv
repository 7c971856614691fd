module rxc_window
  import rxc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        window_push,
  input  logic [15:0] window_first,
  input  logic [5:0]  window_length,
  input  logic        released,
  input  logic        released_first,
  input  logic [15:0] block,
  input  logic        went_idle,
  output logic        block_integrate,
  output logic        block_clear,
  output logic        block_emit,
  output logic [7:0]  kernel_base,
  output logic        window_held,
  output logic [15:0] info_number,
  output logic [15:0] info_first,
  output logic [5:0]  info_length,
  output logic [2:0]  windows_dropped
);

  localparam int KERNEL_WORDS_A_BLOCK = 6;
  localparam int DEPTH = WINDOW_QUEUE_DEPTH;

  typedef struct packed {
    logic [15:0] number;
    logic [15:0] first;
    logic [5:0]  length;
  } entry_t;

  entry_t [DEPTH-1:0] entry_q;
  logic [1:0]  head_q;
  logic [2:0]  count_q;
  logic [15:0] number_q;
  logic        open_q;
  logic [5:0]  left_q;
  logic [15:0] last_q;
  logic [7:0]  base_q;

  logic [DEPTH-1:0] behind;
  logic [DEPTH-1:0] starts;
  logic [DEPTH-1:0] chosen;
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] stale;
  logic [DEPTH-1:0] front_stale;
  logic [DEPTH-1:0] at_front;
  logic [DEPTH-1:0] starts_here;
  entry_t      candidate;
  entry_t      incoming;
  logic        length_ok;
  logic        push;
  logic        abort;
  logic        continuing;
  logic        opening;
  logic [2:0]  late_count;
  logic [2:0]  pop;
  logic [1:0]  tail;

  // a window command that is too long or short, or that finds four windows
  // queued, is dropped at once; every one is numbered
  assign length_ok = window_length != '0 && window_length <= 6'(MAX_WINDOW_BLOCKS);
  assign push = window_push && length_ok && count_q != 3'(DEPTH);
  assign tail = head_q + count_q[1:0];
  assign incoming.number = number_q;
  assign incoming.first = window_first;
  assign incoming.length = window_length;

  // release rules: the open window ends or continues, every window at the
  // front of the queue that starts before the released block or overlaps
  // the continuing window is dropped, and the first one left opens when it
  // starts at the released block and no window continues
  assign abort = open_q && ((released && released_first) || went_idle);
  assign continuing = released && open_q && !released_first;

  // The comparisons run on the stored entries, and only their one-bit
  // results are put in queue order, to keep the head pointer off the wide
  // compare inputs.
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    assign behind[j] = entry_q[j].first < block
                       || (continuing && entry_q[j].first <= last_q);
    assign starts[j] = entry_q[j].first == block;
    assign chosen[j] = at_front[2'(j) - head_q];
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_rule
    logic [1:0] index;

    assign index = head_q + 2'(i);
    assign slot_valid[i] = count_q > 3'(i);
    assign stale[i] = slot_valid[i] && behind[index];
    assign starts_here[i] = starts[index];
    if (i == 0) begin : g_first
      assign front_stale[i] = stale[i];
      assign at_front[i] = slot_valid[i] && !stale[i];
    end else begin : g_later
      assign front_stale[i] = front_stale[i-1] && stale[i];
      assign at_front[i] = front_stale[i-1] && slot_valid[i] && !stale[i];
    end
  end

  always_comb begin
    candidate = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (chosen[j]) begin
        candidate = entry_q[j];
      end
    end
  end

  assign late_count = released ? 3'(front_stale[0]) + 3'(front_stale[1])
                                 + 3'(front_stale[2]) + 3'(front_stale[3]) : '0;
  assign opening = released && !continuing && |(at_front & starts_here);
  assign pop = late_count + 3'(opening);

  assign block_integrate = continuing || opening;
  assign block_clear = opening;
  assign block_emit = continuing ? left_q == 6'd1 : opening && candidate.length == 6'd1;
  assign kernel_base = opening ? 8'd0 : base_q + 8'(KERNEL_WORDS_A_BLOCK);

  assign windows_dropped = 3'(abort) + late_count + 3'(window_push && !push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      count_q <= '0;
      number_q <= '0;
      open_q <= 1'b0;
      window_held <= 1'b0;
    end else begin
      if (window_push) begin
        number_q <= number_q + 16'd1;
      end
      head_q <= head_q + pop[1:0];
      count_q <= count_q + 3'(push) - pop;
      if (abort) begin
        open_q <= 1'b0;
      end
      if (continuing && left_q == 6'd1) begin
        open_q <= 1'b0;
      end
      if (opening) begin
        open_q <= candidate.length != 6'd1;
      end
      // a window holds kernel writes from its opening until the release
      // that closes it (rule 1) or until the group goes idle
      if (released) begin
        window_held <= opening || continuing;
      end else if (went_idle) begin
        window_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[tail] <= incoming;
    end
    if (continuing) begin
      left_q <= left_q - 6'd1;
      base_q <= kernel_base;
    end
    if (opening) begin
      left_q <= candidate.length - 6'd1;
      last_q <= candidate.first + 16'(candidate.length) - 16'd1;
      base_q <= 8'd0;
      info_number <= candidate.number;
      info_first <= candidate.first;
      info_length <= candidate.length;
    end
  end

  queue_bounds: assert property (@(posedge clk) disable iff (!rst_n)
    count_q <= 3'(DEPTH) && pop <= count_q);

  release_not_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(released && went_idle));

endmodule
