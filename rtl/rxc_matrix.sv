module rxc_matrix (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid,
  input  logic               phase,
  input  logic [4:0]         bin,
  input  logic [45:0]        a,
  input  logic [45:0]        b,
  input  logic [63:0]        coef,
  output logic               y_valid,
  output logic [4:0]         y_bin,
  output logic signed [23:0] y_i,
  output logic signed [23:0] y_q
);

  // P = c0 z0 + c1 z1 + c2 z2 + c3 z3, two terms a cycle, summed in carry-save form
  localparam int WIDTH = 42;

  logic [15:0] low_i;
  logic [15:0] low_q;
  logic [15:0] high_i;
  logic [15:0] high_q;
  logic [22:0] a_i;
  logic [22:0] a_q;
  logic [22:0] b_i;
  logic [22:0] b_q;

  assign {low_q, low_i} = coef[31:0];
  assign {high_q, high_i} = coef[63:32];
  assign {a_q, a_i} = a;
  assign {b_q, b_i} = b;

  // Booth rows and the first three 3:2 levels, eleven rows left
  logic [10:0][WIDTH-1:0] rows_i;
  logic [10:0][WIDTH-1:0] rows_q;

  rxc_product_tree #(
    .PRODUCTS(4),
    .A_WIDTH(23),
    .B_WIDTH(16),
    .WIDTH(WIDTH),
    .OUT_ROWS(11)
  ) u_rows_i (
    .a({b_q, b_i, a_q, a_i}),
    .b({high_q, high_i, low_q, low_i}),
    .negate(4'b1010),
    .extra('0),
    .reduced(rows_i)
  );

  rxc_product_tree #(
    .PRODUCTS(4),
    .A_WIDTH(23),
    .B_WIDTH(16),
    .WIDTH(WIDTH),
    .OUT_ROWS(11)
  ) u_rows_q (
    .a({b_q, b_i, a_q, a_i}),
    .b({high_i, high_q, low_i, low_q}),
    .negate(4'b0000),
    .extra('0),
    .reduced(rows_q)
  );

  logic                  compressed_clk;
  logic                  compressed_valid;
  logic                  compressed_phase;
  logic [4:0]            compressed_bin;
  logic [10:0][WIDTH-1:0] compressed_i;
  logic [10:0][WIDTH-1:0] compressed_q;

  rxc_clock_gate u_compressed_gate (
    .clk(clk),
    .enable(valid),
    .scan_en(scan_en),
    .gated_clk(compressed_clk)
  );

  always_ff @(posedge compressed_clk) begin
    compressed_phase <= phase;
    compressed_bin <= bin;
    compressed_i <= rows_i;
    compressed_q <= rows_q;
  end

  // rest of the tree, phase 1 adds the phase 0 pair of the same bin
  logic [WIDTH-1:0]      partial_i_sum;
  logic [WIDTH-1:0]      partial_i_carry;
  logic [WIDTH-1:0]      partial_q_sum;
  logic [WIDTH-1:0]      partial_q_carry;
  logic [1:0][WIDTH-1:0] carried_i;
  logic [1:0][WIDTH-1:0] carried_q;
  logic [1:0][WIDTH-1:0] tree_i;
  logic [1:0][WIDTH-1:0] tree_q;

  assign carried_i = compressed_phase ? {partial_i_carry, partial_i_sum} : '0;
  assign carried_q = compressed_phase ? {partial_q_carry, partial_q_sum} : '0;

  rxc_product_tree #(
    .PRODUCTS(0),
    .WIDTH(WIDTH),
    .EXTRA_ROWS(13)
  ) u_tree_i (
    .a('0),
    .b('0),
    .negate('0),
    .extra({carried_i, compressed_i}),
    .reduced(tree_i)
  );

  rxc_product_tree #(
    .PRODUCTS(0),
    .WIDTH(WIDTH),
    .EXTRA_ROWS(13)
  ) u_tree_q (
    .a('0),
    .b('0),
    .negate('0),
    .extra({carried_q, compressed_q}),
    .reduced(tree_q)
  );

  logic partial_clk;

  rxc_clock_gate u_partial_gate (
    .clk(clk),
    .enable(compressed_valid),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    {partial_i_carry, partial_i_sum} <= tree_i;
    {partial_q_carry, partial_q_sum} <= tree_q;
  end

  // final add split at bit 21: the low half and its carry first, then the
  // high half, the shift and the saturation
  localparam int SPLIT = 21;

  logic                   done;
  logic                   shifted_valid;
  logic [4:0]             done_bin;
  logic [SPLIT:0]         lower_i;
  logic [SPLIT:0]         lower_q;
  logic                   shifted_clk;
  logic [4:0]             shifted_bin;
  logic [SPLIT:14]        shifted_lower_i;
  logic [SPLIT:14]        shifted_lower_q;
  logic [WIDTH-1:SPLIT]   upper_i_sum;
  logic [WIDTH-1:SPLIT]   upper_i_carry;
  logic [WIDTH-1:SPLIT]   upper_q_sum;
  logic [WIDTH-1:SPLIT]   upper_q_carry;
  logic [WIDTH-SPLIT:0]   upper_i;
  logic [WIDTH-SPLIT:0]   upper_q;
  logic [27:0]            shifted_i;
  logic [27:0]            shifted_q;
  logic [23:0]            clamped_i;
  logic [23:0]            clamped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compressed_valid <= 1'b0;
      done <= 1'b0;
      shifted_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      compressed_valid <= valid;
      done <= compressed_valid && compressed_phase;
      shifted_valid <= done;
      y_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_bin <= compressed_bin;
  end

  assign lower_i = (SPLIT + 1)'(partial_i_sum[SPLIT-1:0]) + (SPLIT + 1)'(partial_i_carry[SPLIT-1:0]);
  assign lower_q = (SPLIT + 1)'(partial_q_sum[SPLIT-1:0]) + (SPLIT + 1)'(partial_q_carry[SPLIT-1:0]);

  rxc_clock_gate u_shifted_gate (
    .clk(clk),
    .enable(done),
    .scan_en(scan_en),
    .gated_clk(shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    shifted_bin <= done_bin;
    shifted_lower_i <= lower_i[SPLIT:14];
    shifted_lower_q <= lower_q[SPLIT:14];
    upper_i_sum <= partial_i_sum[WIDTH-1:SPLIT];
    upper_i_carry <= partial_i_carry[WIDTH-1:SPLIT];
    upper_q_sum <= partial_q_sum[WIDTH-1:SPLIT];
    upper_q_carry <= partial_q_carry[WIDTH-1:SPLIT];
  end

  // the low half's carry enters as the carry-in of a set low bit
  assign upper_i = {upper_i_sum, 1'b1} + {upper_i_carry, shifted_lower_i[SPLIT]};
  assign upper_q = {upper_q_sum, 1'b1} + {upper_q_carry, shifted_lower_q[SPLIT]};
  assign shifted_i = {upper_i[WIDTH-SPLIT:1], shifted_lower_i[SPLIT-1:14]};
  assign shifted_q = {upper_q[WIDTH-SPLIT:1], shifted_lower_q[SPLIT-1:14]};

  always_comb begin
    clamped_i = shifted_i[23:0];
    if (shifted_i[27:23] != {5{shifted_i[27]}}) begin
      clamped_i = {shifted_i[27], {23{!shifted_i[27]}}};
    end
    clamped_q = shifted_q[23:0];
    if (shifted_q[27:23] != {5{shifted_q[27]}}) begin
      clamped_q = {shifted_q[27], {23{!shifted_q[27]}}};
    end
  end

  logic result_clk;

  rxc_clock_gate u_result_gate (
    .clk(clk),
    .enable(shifted_valid),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    y_bin <= shifted_bin;
    y_i <= clamped_i;
    y_q <= clamped_q;
  end

endmodule
