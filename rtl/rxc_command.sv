module rxc_command
  import rxc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [63:0]      cmd_data,
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic             queue_full,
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

  logic        ready_q;
  logic [2:0]  payload_left_q;
  logic        payload_coef_q;
  logic        discarding_q;
  logic        taken_q;
  logic [2:0]  taken_left_q;
  logic [63:0] word_q;
  logic [63:0] slice [COEF_WORDS-1];
  logic        swap_pending_q;
  logic [15:0] swap_block_q;

  logic [7:0]  op;
  logic        expect_command;
  logic        stall_window;
  logic        stall_kernel;
  logic        stall_coef;
  logic        take;
  logic [7:0]  taken_op;
  logic        taken_command;
  logic        taken_coef;
  logic        taken_kernel;
  logic        word_clk;

  // ready
  assign op = cmd_data[63:56];
  assign expect_command = payload_left_q == '0;
  assign stall_window = expect_command && cmd_valid && op == OP_WINDOW && queue_full;
  assign stall_kernel = kernel_busy && (expect_command ? cmd_valid && op == OP_KERNEL
                                                      : payload_left_q == 3'd1 && !payload_coef_q);
  assign stall_coef = shadow_busy && payload_left_q == 3'd1 && payload_coef_q && !discarding_q;
  assign cmd_ready = ready_q && !stall_window && !stall_kernel && !stall_coef;
  assign take = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      payload_left_q <= '0;
      payload_coef_q <= 1'b0;
      taken_q <= 1'b0;
      taken_left_q <= '0;
    end else begin
      ready_q <= 1'b1;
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

  // taken word
  rxc_clock_gate u_word_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= cmd_data;
  end

  // decode one cycle after the transfer
  assign taken_op = word_q[63:56];
  assign taken_command = taken_q && taken_left_q == '0;
  assign taken_coef = taken_q && taken_left_q != '0 && payload_coef_q;
  assign taken_kernel = taken_q && taken_left_q != '0 && !payload_coef_q;

  assign window_push = taken_command && taken_op == OP_WINDOW;
  assign window_first = word_q[15:0];
  assign window_length = word_q[21:16];

  assign coef_write = taken_coef && taken_left_q == 3'd1 && !discarding_q;
  assign coef_data = {word_q, slice[2], slice[1], slice[0]};
  assign kernel_write = taken_kernel;
  assign kernel_data = word_q;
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
        lane_enable <= word_q[LANES-1:0];
      end
      if (taken_command && taken_op == OP_COEF) begin
        discarding_q <= swap_pending_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken_command && taken_op == OP_SWAP) begin
      swap_block_q <= word_q[15:0];
    end
    if (taken_command && taken_op == OP_COEF) begin
      coef_address <= word_q[5:0];
    end
    if (taken_command && taken_op == OP_KERNEL) begin
      kernel_address <= word_q[7:0];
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
      slice_q <= word_q;
    end

    assign slice[i] = slice_q;
  end

endmodule
