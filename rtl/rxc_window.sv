module rxc_window
  import rxc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        window_push,
  input  logic [15:0] window_first,
  input  logic [5:0]  window_length,
  output logic        queue_full,
  input  logic        released,
  input  logic        released_first,
  input  logic [15:0] block,
  input  logic        went_idle,
  output logic        block_integrate,
  output logic        block_clear,
  output logic        block_emit,
  output logic [7:0]  kernel_base,
  output logic        window_open,
  output logic [15:0] info_number,
  output logic [15:0] info_first,
  output logic [5:0]  info_length,
  output logic [1:0]  windows_dropped
);

  localparam int KERNEL_WORDS_A_BLOCK = 6;

  typedef struct packed {
    logic [15:0] number;
    logic [15:0] first;
    logic [5:0]  length;
  } entry_t;

  entry_t      entry_q [WINDOW_QUEUE_DEPTH];
  logic [1:0]  head_q;
  logic [2:0]  count_q;
  logic [15:0] number_q;
  logic [5:0]  left_q;
  logic [15:0] last_q;
  logic [7:0]  base_q;

  entry_t      head;
  entry_t      incoming;
  logic        head_valid;
  logic        length_ok;
  logic        push;
  logic        abort;
  logic        continuing;
  logic        opening;
  logic        late;
  logic        pop;
  logic [1:0]  tail;

  // queue
  assign head = entry_q[head_q];
  assign head_valid = count_q != '0;
  assign length_ok = window_length != '0 && window_length <= 6'(MAX_WINDOW_BLOCKS);
  assign push = window_push && length_ok;
  assign tail = head_q + count_q[1:0];
  assign incoming.number = number_q;
  assign incoming.first = window_first;
  assign incoming.length = window_length;

  // the command taken last cycle is already counted
  assign queue_full = count_q == 3'(WINDOW_QUEUE_DEPTH)
                      || (count_q == 3'(WINDOW_QUEUE_DEPTH - 1) && push);

  // release rules
  assign abort = window_open && ((released && released_first) || went_idle);
  assign continuing = released && window_open && !released_first;
  assign opening = released && !continuing && head_valid && head.first == block;
  assign late = released && head_valid && !opening
                && (head.first < block || (continuing && head.first <= last_q));
  assign pop = opening || late;

  assign block_integrate = continuing || opening;
  assign block_clear = opening;
  assign block_emit = continuing ? left_q == 6'd1 : opening && head.length == 6'd1;
  assign kernel_base = opening ? 8'd0 : base_q + 8'(KERNEL_WORDS_A_BLOCK);

  assign windows_dropped = 2'(abort) + 2'(late) + 2'(window_push && !length_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      count_q <= '0;
      number_q <= '0;
      window_open <= 1'b0;
    end else begin
      if (window_push) begin
        number_q <= number_q + 16'd1;
      end
      head_q <= head_q + 2'(pop);
      count_q <= count_q + 3'(push) - 3'(pop);
      if (abort) begin
        window_open <= 1'b0;
      end
      if (continuing && left_q == 6'd1) begin
        window_open <= 1'b0;
      end
      if (opening) begin
        window_open <= head.length != 6'd1;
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
      left_q <= head.length - 6'd1;
      last_q <= head.first + 16'(head.length) - 16'd1;
      base_q <= 8'd0;
      info_number <= head.number;
      info_first <= head.first;
      info_length <= head.length;
    end
  end

  queue_bounds: assert property (@(posedge clk) disable iff (!rst_n)
    !push || count_q < 3'(WINDOW_QUEUE_DEPTH) || pop);

endmodule
