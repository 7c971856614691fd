module rxc_command
  import rxc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [63:0]      cmd_data,
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic             kernel_busy,
  input  logic             shadow_busy,
  input  logic             released,
  input  logic [15:0]      block,
  output logic             window_push,
  output logic [15:0]      window_first,
  output logic [5:0]       window_length,
  output logic             swap_apply,
  output logic [LANES-1:0] lane_enable,
  output logic             coef_write,
  output logic [5:0]       coef_address,
  output logic [255:0]     coef_data,
  output logic             kernel_write,
  output logic [7:0]       kernel_address,
  output logic [63:0]      kernel_data,
  output logic             write_discarded
);

  localparam int COEF_WORDS = 4;
  localparam int ENTRIES = 2;

  logic        ready_q;
  logic [1:0]  held_q;
  logic        write_index_q;
  logic        read_index_q;
  logic [63:0] entry [ENTRIES];
  logic [2:0]  payload_left_q;
  logic        payload_coef_q;
  logic        discarding_q;
  logic        taken_q;
  logic [2:0]  taken_left_q;
  logic [63:0] slice [COEF_WORDS-1];
  logic        swap_pending_q;
  logic [15:0] swap_block_q;

  logic        transfer;
  logic [1:0]  held_next;
  logic        head_valid;
  logic [7:0]  op;
  logic        expect_command;
  logic        stall_kernel;
  logic        stall_coef;
  logic        take;
  logic [63:0] word;
  logic [7:0]  taken_op;
  logic        taken_command;
  logic        taken_coef;
  logic        taken_kernel;

  // input buffer
  assign cmd_ready = ready_q;
  assign transfer = cmd_valid && ready_q;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_q;

    rxc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(transfer && write_index_q == 1'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= cmd_data;
    end

    assign entry[i] = entry_q;
  end

  // oldest word held
  assign head_valid = held_q != '0;
  assign op = entry[read_index_q][63:56];
  assign expect_command = payload_left_q == '0;
  assign stall_kernel = kernel_busy && (expect_command ? op == OP_KERNEL
                                                      : payload_left_q == 3'd1 && !payload_coef_q);
  assign stall_coef = shadow_busy && payload_left_q == 3'd1 && payload_coef_q && !discarding_q;
  assign take = head_valid && !stall_kernel && !stall_coef;
  assign held_next = held_q + 2'(transfer) - 2'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      held_q <= '0;
      write_index_q <= 1'b0;
      read_index_q <= 1'b0;
      payload_left_q <= '0;
      payload_coef_q <= 1'b0;
      taken_q <= 1'b0;
      taken_left_q <= '0;
    end else begin
      ready_q <= held_next != 2'(ENTRIES);
      held_q <= held_next;
      write_index_q <= write_index_q ^ transfer;
      read_index_q <= read_index_q ^ take;
      taken_q <= take;
      if (take) begin
        taken_left_q <= payload_left_q;
        if (!expect_command) begin
          payload_left_q <= payload_left_q - 3'd1;
        end else if (op == OP_COEF) begin
          payload_left_q <= 3'(COEF_WORDS);
          payload_coef_q <= 1'b1;
        end else if (op == OP_KERNEL) begin
          payload_left_q <= 3'd1;
          payload_coef_q <= 1'b0;
        end
      end
    end
  end

  // The entry taken last cycle is read in place. A transfer can refill it
  // only at the end of this cycle, because both indices point at the same
  // entry only when the buffer is empty or full.
  assign word = entry[!read_index_q];

  // decode one cycle after the take
  assign taken_op = word[63:56];
  assign taken_command = taken_q && taken_left_q == '0;
  assign taken_coef = taken_q && taken_left_q != '0 && payload_coef_q;
  assign taken_kernel = taken_q && taken_left_q != '0 && !payload_coef_q;

  assign window_push = taken_command && taken_op == OP_WINDOW;
  assign window_first = word[15:0];
  assign window_length = word[21:16];

  assign coef_write = taken_coef && taken_left_q == 3'd1 && !discarding_q;
  assign coef_data = {word, slice[2], slice[1], slice[0]};
  assign kernel_write = taken_kernel;
  assign kernel_data = word;
  assign write_discarded = taken_command && taken_op == OP_COEF && swap_pending_q;

  // swap and lane enable
  assign swap_apply = released && swap_pending_q && swap_block_q == block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending_q <= 1'b0;
      lane_enable <= '1;
      discarding_q <= 1'b0;
    end else begin
      if (taken_command && taken_op == OP_SWAP) begin
        swap_pending_q <= 1'b1;
      end else if (swap_apply) begin
        swap_pending_q <= 1'b0;
      end
      if (taken_command && taken_op == OP_ENABLE) begin
        lane_enable <= word[LANES-1:0];
      end
      if (taken_command && taken_op == OP_COEF) begin
        discarding_q <= swap_pending_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken_command && taken_op == OP_SWAP) begin
      swap_block_q <= word[15:0];
    end
    if (taken_command && taken_op == OP_COEF) begin
      coef_address <= word[5:0];
    end
    if (taken_command && taken_op == OP_KERNEL) begin
      kernel_address <= word[7:0];
    end
  end

  // first three payload words of a coefficient write
  for (genvar i = 0; i < COEF_WORDS - 1; i++) begin : g_slice
    logic        slice_clk;
    logic [63:0] slice_q;

    rxc_clock_gate u_slice_gate (
      .clk(clk),
      .enable(taken_coef && taken_left_q == 3'(COEF_WORDS - i) && !discarding_q),
      .scan_en(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_q <= word;
    end

    assign slice[i] = slice_q;
  end

  buffer_bounds: assert property (@(posedge clk) disable iff (!rst_n)
    !(transfer && held_q == 2'(ENTRIES)));

endmodule
