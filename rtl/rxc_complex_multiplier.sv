module rxc_complex_multiplier #(
  parameter int D_WIDTH = 18,
  parameter int T_WIDTH = 16,
  parameter int SHIFT = 14,
  parameter int OUT_WIDTH = 18
) (
  input  logic                        clk,
  input  logic signed [D_WIDTH-1:0]   d_i,
  input  logic signed [D_WIDTH-1:0]   d_q,
  input  logic signed [T_WIDTH-1:0]   t_i,
  input  logic signed [T_WIDTH-1:0]   t_q,
  output logic signed [OUT_WIDTH-1:0] p_i,
  output logic signed [OUT_WIDTH-1:0] p_q
);

  localparam int WIDTH = D_WIDTH + T_WIDTH + 1;

  logic [WIDTH-1:0] tree_i_sum;
  logic [WIDTH-1:0] tree_i_carry;
  logic [WIDTH-1:0] tree_q_sum;
  logic [WIDTH-1:0] tree_q_carry;
  logic [WIDTH-1:0] i_sum;
  logic [WIDTH-1:0] i_carry;
  logic [WIDTH-1:0] q_sum;
  logic [WIDTH-1:0] q_carry;
  logic [WIDTH-1:0] i_total;
  logic [WIDTH-1:0] q_total;

  // real part d.I t.I - d.Q t.Q
  rxc_product_tree #(
    .PRODUCTS(2),
    .A_WIDTH(D_WIDTH),
    .B_WIDTH(T_WIDTH),
    .WIDTH(WIDTH)
  ) u_tree_i (
    .a({d_q, d_i}),
    .b({t_q, t_i}),
    .negate(2'b10),
    .extra('0),
    .reduced({tree_i_carry, tree_i_sum})
  );

  // imaginary part d.I t.Q + d.Q t.I
  rxc_product_tree #(
    .PRODUCTS(2),
    .A_WIDTH(D_WIDTH),
    .B_WIDTH(T_WIDTH),
    .WIDTH(WIDTH)
  ) u_tree_q (
    .a({d_q, d_i}),
    .b({t_i, t_q}),
    .negate(2'b00),
    .extra('0),
    .reduced({tree_q_carry, tree_q_sum})
  );

  always_ff @(posedge clk) begin
    i_sum <= tree_i_sum;
    i_carry <= tree_i_carry;
    q_sum <= tree_q_sum;
    q_carry <= tree_q_carry;
  end

  assign i_total = i_sum + i_carry;
  assign q_total = q_sum + q_carry;

  always_ff @(posedge clk) begin
    p_i <= i_total[SHIFT +: OUT_WIDTH];
    p_q <= q_total[SHIFT +: OUT_WIDTH];
  end

endmodule
