module rxc_inverse (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    y_valid,
  input  logic [4:0]              y_bin,
  input  logic signed [23:0]      y_i,
  input  logic signed [23:0]      y_q,
  output logic                    tone_valid,
  output logic [2:0]              tone,
  output logic [2:0][23:0]        sample_i,
  output logic [2:0][23:0]        sample_q
);

  // s[m] = (sum over i of Y[4t+i] j^(i m)) >>> 2 for m = 0, 1, 2, built bin by bin
  localparam int WIDTH = 26;

  logic [1:0] position;

  assign position = y_bin[1:0];

  // term of each sample: Y, j^i Y, (-1)^i Y
  logic [2:0][23:0] term_i;
  logic [2:0][23:0] term_q;
  logic [2:0]       negate_i;
  logic [2:0]       negate_q;

  always_comb begin
    term_i[0] = y_i;
    term_q[0] = y_q;
    negate_i[0] = 1'b0;
    negate_q[0] = 1'b0;

    term_i[1] = position[0] ? y_q : y_i;
    term_q[1] = position[0] ? y_i : y_q;
    negate_i[1] = (position == 2'd1) || (position == 2'd2);
    negate_q[1] = position[1];

    term_i[2] = y_i;
    term_q[2] = y_q;
    negate_i[2] = position[0];
    negate_q[2] = position[0];
  end

  // terms registered in ones' complement, the sign's +1 enters the adder as carry
  logic             term_clk;
  logic             term_valid;
  logic             term_first;
  logic             term_last;
  logic [2:0]       term_tone;
  logic [2:0][23:0] addend_i;
  logic [2:0][23:0] addend_q;
  logic [2:0]       carry_i;
  logic [2:0]       carry_q;

  rxc_clock_gate u_term_gate (
    .clk(clk),
    .enable(y_valid),
    .scan_en(scan_en),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_first <= (position == 2'd0);
    term_last <= (position == 2'd3);
    term_tone <= y_bin[4:2];
    for (int m = 0; m < 3; m++) begin
      addend_i[m] <= term_i[m] ^ {24{negate_i[m]}};
      addend_q[m] <= term_q[m] ^ {24{negate_q[m]}};
    end
    carry_i <= negate_i;
    carry_q <= negate_q;
  end

  // running sums
  logic [2:0][WIDTH-1:0] total_i;
  logic [2:0][WIDTH-1:0] total_q;
  logic [2:0][WIDTH-1:0] next_i;
  logic [2:0][WIDTH-1:0] next_q;

  for (genvar m = 0; m < 3; m++) begin : g_sample
    logic [WIDTH-1:0] base_i;
    logic [WIDTH-1:0] base_q;
    logic [WIDTH:0]   sum_i;
    logic [WIDTH:0]   sum_q;

    assign base_i = term_first ? '0 : total_i[m];
    assign base_q = term_first ? '0 : total_q[m];

    // a set low bit on one side turns the carry bit into the adder's carry-in
    assign sum_i = {base_i, 1'b1} + {WIDTH'(signed'(addend_i[m])), carry_i[m]};
    assign sum_q = {base_q, 1'b1} + {WIDTH'(signed'(addend_q[m])), carry_q[m]};
    assign next_i[m] = sum_i[WIDTH:1];
    assign next_q[m] = sum_q[WIDTH:1];
  end

  logic total_clk;
  logic sample_clk;

  rxc_clock_gate u_total_gate (
    .clk(clk),
    .enable(term_valid && !term_last),
    .scan_en(scan_en),
    .gated_clk(total_clk)
  );

  rxc_clock_gate u_sample_gate (
    .clk(clk),
    .enable(term_valid && term_last),
    .scan_en(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= next_i;
    total_q <= next_q;
  end

  always_ff @(posedge sample_clk) begin
    tone <= term_tone;
    sample_i[0] <= next_i[0][25:2];
    sample_q[0] <= next_q[0][25:2];
    sample_i[1] <= next_i[1][25:2];
    sample_q[1] <= next_q[1][25:2];
    sample_i[2] <= next_i[2][25:2];
    sample_q[2] <= next_q[2][25:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      tone_valid <= 1'b0;
    end else begin
      term_valid <= y_valid;
      tone_valid <= term_valid && term_last;
    end
  end

endmodule
