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
  logic       first;
  logic       last;

  assign position = y_bin[1:0];
  assign first = (position == 2'd0);
  assign last = (position == 2'd3);

  // term of each sample: Y, j^i Y, (-1)^i Y
  logic [2:0][WIDTH-1:0] term_i;
  logic [2:0][WIDTH-1:0] term_q;
  logic [2:0]            negate_i;
  logic [2:0]            negate_q;

  always_comb begin
    term_i[0] = WIDTH'(y_i);
    term_q[0] = WIDTH'(y_q);
    negate_i[0] = 1'b0;
    negate_q[0] = 1'b0;

    term_i[1] = position[0] ? WIDTH'(y_q) : WIDTH'(y_i);
    term_q[1] = position[0] ? WIDTH'(y_i) : WIDTH'(y_q);
    negate_i[1] = (position == 2'd1) || (position == 2'd2);
    negate_q[1] = position[1];

    term_i[2] = WIDTH'(y_i);
    term_q[2] = WIDTH'(y_q);
    negate_i[2] = position[0];
    negate_q[2] = position[0];
  end

  logic [2:0][WIDTH-1:0] total_i;
  logic [2:0][WIDTH-1:0] total_q;
  logic [2:0][WIDTH-1:0] next_i;
  logic [2:0][WIDTH-1:0] next_q;

  for (genvar m = 0; m < 3; m++) begin : g_sample
    logic [WIDTH-1:0] base_i;
    logic [WIDTH-1:0] base_q;

    assign base_i = first ? '0 : total_i[m];
    assign base_q = first ? '0 : total_q[m];
    assign next_i[m] = base_i + (term_i[m] ^ {WIDTH{negate_i[m]}}) + WIDTH'(negate_i[m]);
    assign next_q[m] = base_q + (term_q[m] ^ {WIDTH{negate_q[m]}}) + WIDTH'(negate_q[m]);
  end

  logic total_clk;
  logic sample_clk;

  rxc_clock_gate u_total_gate (
    .clk(clk),
    .enable(y_valid && !last),
    .scan_en(scan_en),
    .gated_clk(total_clk)
  );

  rxc_clock_gate u_sample_gate (
    .clk(clk),
    .enable(y_valid && last),
    .scan_en(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= next_i;
    total_q <= next_q;
  end

  always_ff @(posedge sample_clk) begin
    tone <= y_bin[4:2];
    sample_i[0] <= next_i[0][25:2];
    sample_q[0] <= next_q[0][25:2];
    sample_i[1] <= next_i[1][25:2];
    sample_q[1] <= next_q[1][25:2];
    sample_i[2] <= next_i[2][25:2];
    sample_q[2] <= next_q[2][25:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= y_valid && last;
    end
  end

endmodule
