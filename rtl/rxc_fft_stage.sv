module rxc_fft_stage #(
  parameter int STAGE = 0,
  parameter int IN_WIDTH = 16,
  parameter int OUT_WIDTH = 18
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_start,
  input  logic signed [IN_WIDTH-1:0]  in_i,
  input  logic signed [IN_WIDTH-1:0]  in_q,
  output logic                        out_start,
  output logic                        out_valid,
  output logic                        out_last,
  output logic [4:0]                  out_index,
  output logic signed [OUT_WIDTH-1:0] out_i,
  output logic signed [OUT_WIDTH-1:0] out_q
);

  localparam int HALF = 16 >> STAGE;
  localparam int LAST_CYCLE = HALF + 31;

  // single-path delay feedback: output k leaves HALF + 1 cycles after input k
  logic       active;
  logic [5:0] count;
  logic [5:0] cycle;
  logic       running;
  logic       butterfly;
  logic       data_clk;

  assign cycle = in_start ? 6'd0 : count;
  assign running = in_start || active;
  assign butterfly = cycle[4 - STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (in_start) begin
      active <= 1'b1;
      count <= 6'd1;
    end else if (active) begin
      active <= (count != 6'(LAST_CYCLE));
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_start <= running && (cycle == 6'(HALF));
      out_valid <= running && (cycle >= 6'(HALF));
      out_last <= running && (cycle == 6'(LAST_CYCLE));
    end
  end

  always_ff @(posedge clk) begin
    out_index <= 5'(cycle - 6'(HALF));
  end

  // blocks are at least 80 cycles apart, so a stage has drained before the next one
  always_ff @(posedge clk) begin
    if (rst_n && in_start) begin
      assert (!active);
    end
    if (rst_n && out_start) begin
      assert (active && (count == 6'(HALF + 1)));
    end
  end

  rxc_clock_gate u_data_gate (
    .clk(clk),
    .enable(running),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // butterfly
  logic signed [OUT_WIDTH-1:0] v_i;
  logic signed [OUT_WIDTH-1:0] v_q;
  logic signed [OUT_WIDTH-1:0] u_i;
  logic signed [OUT_WIDTH-1:0] u_q;
  logic signed [OUT_WIDTH-1:0] feed_i;
  logic signed [OUT_WIDTH-1:0] feed_q;

  assign v_i = OUT_WIDTH'(in_i);
  assign v_q = OUT_WIDTH'(in_q);
  assign feed_i = butterfly ? u_i - v_i : v_i;
  assign feed_q = butterfly ? u_q - v_q : v_q;

  always_ff @(posedge data_clk) begin
    out_i <= butterfly ? u_i + v_i : u_i;
    out_q <= butterfly ? u_q + v_q : u_q;
  end

  // delay line, the twiddle product is formed inside it
  logic signed [OUT_WIDTH-1:0] first_i;
  logic signed [OUT_WIDTH-1:0] first_q;

  always_ff @(posedge data_clk) begin
    first_i <= feed_i;
    first_q <= feed_q;
  end

  if (STAGE <= 1) begin : g_rotate
    logic [3:0] twiddle_index;
    logic signed [15:0] twiddle_i;
    logic signed [15:0] twiddle_q;
    logic signed [OUT_WIDTH-1:0] product_i;
    logic signed [OUT_WIDTH-1:0] product_q;
    logic signed [OUT_WIDTH-1:0] line_i [HALF-3];
    logic signed [OUT_WIDTH-1:0] line_q [HALF-3];

    // the feed half passes through with twiddle 0, which is exactly one
    assign twiddle_index = butterfly ? 4'(cycle[3 - STAGE:0] << STAGE) : 4'd0;

    // twiddle table, registered ahead of the product tree
    always_ff @(posedge data_clk) begin
      case (twiddle_index)
        4'd0: {twiddle_i, twiddle_q} <= {16'sd16384, 16'sd0};
        4'd1: {twiddle_i, twiddle_q} <= {16'sd16069, -16'sd3196};
        4'd2: {twiddle_i, twiddle_q} <= {16'sd15137, -16'sd6270};
        4'd3: {twiddle_i, twiddle_q} <= {16'sd13623, -16'sd9102};
        4'd4: {twiddle_i, twiddle_q} <= {16'sd11585, -16'sd11585};
        4'd5: {twiddle_i, twiddle_q} <= {16'sd9102, -16'sd13623};
        4'd6: {twiddle_i, twiddle_q} <= {16'sd6270, -16'sd15137};
        4'd7: {twiddle_i, twiddle_q} <= {16'sd3196, -16'sd16069};
        4'd8: {twiddle_i, twiddle_q} <= {16'sd0, -16'sd16384};
        4'd9: {twiddle_i, twiddle_q} <= {-16'sd3196, -16'sd16069};
        4'd10: {twiddle_i, twiddle_q} <= {-16'sd6270, -16'sd15137};
        4'd11: {twiddle_i, twiddle_q} <= {-16'sd9102, -16'sd13623};
        4'd12: {twiddle_i, twiddle_q} <= {-16'sd11585, -16'sd11585};
        4'd13: {twiddle_i, twiddle_q} <= {-16'sd13623, -16'sd9102};
        4'd14: {twiddle_i, twiddle_q} <= {-16'sd15137, -16'sd6270};
        default: {twiddle_i, twiddle_q} <= {-16'sd16069, -16'sd3196};
      endcase
    end

    rxc_complex_multiplier #(
      .D_WIDTH(OUT_WIDTH),
      .T_WIDTH(16),
      .SHIFT(14),
      .OUT_WIDTH(OUT_WIDTH)
    ) u_multiplier (
      .clk(data_clk),
      .d_i(first_i),
      .d_q(first_q),
      .t_i(twiddle_i),
      .t_q(twiddle_q),
      .p_i(product_i),
      .p_q(product_q)
    );

    always_ff @(posedge data_clk) begin
      line_i[0] <= product_i;
      line_q[0] <= product_q;
      for (int tap = 1; tap < HALF - 3; tap++) begin
        line_i[tap] <= line_i[tap - 1];
        line_q[tap] <= line_q[tap - 1];
      end
    end

    assign u_i = line_i[HALF - 4];
    assign u_q = line_q[HALF - 4];

  end else if (STAGE == 2) begin : g_eighth
    // twiddles 0, 4, 8, 12: (1, 0), 11585 (1, -1), (0, -1), 11585 (-1, -1)
    localparam int PRE_WIDTH = OUT_WIDTH + 1;
    localparam int WIDTH = PRE_WIDTH + 16;

    logic [1:0] twiddle_select;
    logic signed [PRE_WIDTH-1:0] total;
    logic signed [PRE_WIDTH-1:0] difference;
    logic signed [PRE_WIDTH-1:0] pre_i;
    logic signed [PRE_WIDTH-1:0] pre_q;
    logic scaled;
    logic negate_q;
    logic [15:0] factor;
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

    always_ff @(posedge data_clk) begin
      twiddle_select <= butterfly ? cycle[1:0] : 2'd0;
    end

    assign total = PRE_WIDTH'(first_i) + PRE_WIDTH'(first_q);
    assign difference = PRE_WIDTH'(first_q) - PRE_WIDTH'(first_i);

    always_ff @(posedge data_clk) begin
      case (twiddle_select)
        2'd0: begin
          pre_i <= PRE_WIDTH'(first_i);
          pre_q <= PRE_WIDTH'(first_q);
        end
        2'd1: begin
          pre_i <= total;
          pre_q <= difference;
        end
        2'd2: begin
          pre_i <= PRE_WIDTH'(first_q);
          pre_q <= PRE_WIDTH'(first_i);
        end
        default: begin
          pre_i <= difference;
          pre_q <= total;
        end
      endcase
      scaled <= twiddle_select[0];
      negate_q <= twiddle_select[1];
    end

    assign factor = scaled ? 16'd11585 : 16'd16384;

    rxc_product_tree #(
      .PRODUCTS(1),
      .A_WIDTH(PRE_WIDTH),
      .B_WIDTH(16),
      .WIDTH(WIDTH)
    ) u_tree_i (
      .a(pre_i),
      .b(factor),
      .negate(1'b0),
      .extra('0),
      .reduced({tree_i_carry, tree_i_sum})
    );

    rxc_product_tree #(
      .PRODUCTS(1),
      .A_WIDTH(PRE_WIDTH),
      .B_WIDTH(16),
      .WIDTH(WIDTH)
    ) u_tree_q (
      .a(pre_q),
      .b(factor),
      .negate(negate_q),
      .extra('0),
      .reduced({tree_q_carry, tree_q_sum})
    );

    always_ff @(posedge data_clk) begin
      i_sum <= tree_i_sum;
      i_carry <= tree_i_carry;
      q_sum <= tree_q_sum;
      q_carry <= tree_q_carry;
    end

    assign i_total = i_sum + i_carry;
    assign q_total = q_sum + q_carry;

    always_ff @(posedge data_clk) begin
      u_i <= i_total[14 +: OUT_WIDTH];
      u_q <= q_total[14 +: OUT_WIDTH];
    end

  end else if (STAGE == 3) begin : g_quarter
    // twiddle 8 is (0, -1): swap the parts and negate
    logic quarter;

    always_ff @(posedge data_clk) begin
      quarter <= butterfly && cycle[0];
    end

    always_ff @(posedge data_clk) begin
      u_i <= quarter ? first_q : first_i;
      u_q <= quarter ? -first_i : first_q;
    end

  end else begin : g_last
    assign u_i = first_i;
    assign u_q = first_q;
  end

endmodule
