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

  logic [WIDTH-1:0] partial_i_sum;
  logic [WIDTH-1:0] partial_i_carry;
  logic [WIDTH-1:0] partial_q_sum;
  logic [WIDTH-1:0] partial_q_carry;
  logic [WIDTH-1:0] tree_i_sum;
  logic [WIDTH-1:0] tree_i_carry;
  logic [WIDTH-1:0] tree_q_sum;
  logic [WIDTH-1:0] tree_q_carry;
  logic [1:0][WIDTH-1:0] carried_i;
  logic [1:0][WIDTH-1:0] carried_q;

  // phase 1 adds the phase 0 sum of the same bin
  assign carried_i = phase ? {partial_i_carry, partial_i_sum} : '0;
  assign carried_q = phase ? {partial_q_carry, partial_q_sum} : '0;

  rxc_product_tree #(
    .PRODUCTS(4),
    .A_WIDTH(23),
    .B_WIDTH(16),
    .WIDTH(WIDTH),
    .EXTRA_ROWS(2)
  ) u_tree_i (
    .a({b_q, b_i, a_q, a_i}),
    .b({high_q, high_i, low_q, low_i}),
    .negate(4'b1010),
    .extra(carried_i),
    .sum(tree_i_sum),
    .carry(tree_i_carry)
  );

  rxc_product_tree #(
    .PRODUCTS(4),
    .A_WIDTH(23),
    .B_WIDTH(16),
    .WIDTH(WIDTH),
    .EXTRA_ROWS(2)
  ) u_tree_q (
    .a({b_q, b_i, a_q, a_i}),
    .b({high_i, high_q, low_i, low_q}),
    .negate(4'b0000),
    .extra(carried_q),
    .sum(tree_q_sum),
    .carry(tree_q_carry)
  );

  logic partial_clk;

  rxc_clock_gate u_partial_gate (
    .clk(clk),
    .enable(valid),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_i_sum <= tree_i_sum;
    partial_i_carry <= tree_i_carry;
    partial_q_sum <= tree_q_sum;
    partial_q_carry <= tree_q_carry;
  end

  // final add and shift, then saturate in the next cycle
  logic             done;
  logic             shifted_valid;
  logic [4:0]       done_bin;
  logic [WIDTH-1:0] total_i;
  logic [WIDTH-1:0] total_q;
  logic             shifted_clk;
  logic [4:0]       shifted_bin;
  logic [27:0]      shifted_i;
  logic [27:0]      shifted_q;
  logic [23:0]      clamped_i;
  logic [23:0]      clamped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      shifted_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      done <= valid && phase;
      shifted_valid <= done;
      y_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_bin <= bin;
  end

  assign total_i = partial_i_sum + partial_i_carry;
  assign total_q = partial_q_sum + partial_q_carry;

  rxc_clock_gate u_shifted_gate (
    .clk(clk),
    .enable(done),
    .scan_en(scan_en),
    .gated_clk(shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    shifted_bin <= done_bin;
    shifted_i <= total_i[WIDTH-1:14];
    shifted_q <= total_q[WIDTH-1:14];
  end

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
