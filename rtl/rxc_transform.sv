module rxc_transform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [4:0]  sample_index,
  input  logic        block_first,
  input  logic [63:0] word,
  output logic        ct_valid,
  output logic        ct_last,
  output logic [4:0]  ct_bin,
  output logic [45:0] ct_data
);

  // sample sequence: 8 kept samples then the new ones, or 32 new ones in block 0
  logic        keep_clk;
  logic [31:0] keep [8];
  logic        from_keep;
  logic [31:0] sample;

  assign from_keep = !block_first && (sample_index < 5'd8);
  assign sample = from_keep ? keep[7] : (sample_index[0] ? word[63:32] : word[31:0]);

  rxc_clock_gate u_keep_gate (
    .clk(clk),
    .enable(sample_valid),
    .scan_en(scan_en),
    .gated_clk(keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    keep[0] <= sample;
    for (int tap = 1; tap < 8; tap++) begin
      keep[tap] <= keep[tap - 1];
    end
  end

  // window weights, w[n] = w[31-n]
  logic [4:0]  fold;
  logic [15:0] weight;

  assign fold = sample_index[4] ? ~sample_index : sample_index;

  always_comb begin
    case (fold[3:0])
      4'd0: weight = 16'd2694;
      4'd1: weight = 16'd3270;
      4'd2: weight = 16'd4401;
      4'd3: weight = 16'd6043;
      4'd4: weight = 16'd8132;
      4'd5: weight = 16'd10589;
      4'd6: weight = 16'd13319;
      4'd7: weight = 16'd16217;
      4'd8: weight = 16'd19172;
      4'd9: weight = 16'd22070;
      4'd10: weight = 16'd24799;
      4'd11: weight = 16'd27256;
      4'd12: weight = 16'd29346;
      4'd13: weight = 16'd30987;
      4'd14: weight = 16'd32118;
      default: weight = 16'd32694;
    endcase
  end

  // window operands, registered ahead of the product tree
  logic        operand_clk;
  logic        operand_valid;
  logic        operand_start;
  logic [31:0] operand_sample;
  logic [15:0] operand_weight;

  rxc_clock_gate u_operand_gate (
    .clk(clk),
    .enable(sample_valid),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_sample <= sample;
    operand_weight <= weight;
  end

  // window product, carry-save then final add
  logic [31:0] tree_i_sum;
  logic [31:0] tree_i_carry;
  logic [31:0] tree_q_sum;
  logic [31:0] tree_q_carry;
  logic        window_clk;
  logic        window_valid;
  logic        window_start;
  logic [31:0] window_i_sum;
  logic [31:0] window_i_carry;
  logic [31:0] window_q_sum;
  logic [31:0] window_q_carry;
  logic [31:0] window_i_total;
  logic [31:0] window_q_total;
  logic signed [15:0] windowed_i;
  logic signed [15:0] windowed_q;
  logic        windowed_start;

  rxc_product_tree #(
    .PRODUCTS(1),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .WIDTH(32)
  ) u_window_i (
    .a(operand_sample[15:0]),
    .b(operand_weight),
    .negate(1'b0),
    .extra('0),
    .reduced({tree_i_carry, tree_i_sum})
  );

  rxc_product_tree #(
    .PRODUCTS(1),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .WIDTH(32)
  ) u_window_q (
    .a(operand_sample[31:16]),
    .b(operand_weight),
    .negate(1'b0),
    .extra('0),
    .reduced({tree_q_carry, tree_q_sum})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_start <= 1'b0;
      window_valid <= 1'b0;
      window_start <= 1'b0;
      windowed_start <= 1'b0;
    end else begin
      operand_valid <= sample_valid;
      operand_start <= sample_valid && (sample_index == 5'd0);
      window_valid <= operand_valid;
      window_start <= operand_start;
      windowed_start <= window_start;
    end
  end

  rxc_clock_gate u_window_gate (
    .clk(clk),
    .enable(operand_valid || window_valid),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_i_sum <= tree_i_sum;
    window_i_carry <= tree_i_carry;
    window_q_sum <= tree_q_sum;
    window_q_carry <= tree_q_carry;
  end

  assign window_i_total = window_i_sum + window_i_carry;
  assign window_q_total = window_q_sum + window_q_carry;

  always_ff @(posedge window_clk) begin
    windowed_i <= window_i_total[30:15];
    windowed_q <= window_q_total[30:15];
  end

  // Five radix-2 stages, the part width grows by one bit a stage. Stage s adds
  // 16 >> s plus one cycles, so with the three window cycles and the capture
  // of rel_valid, ct_last of a block comes exactly 71 cycles after its release
  // at the partition port, against the 72 that the top allows.
  logic        start [6];
  logic        valid [6];
  logic        last [6];
  logic [4:0]  index [6];
  logic signed [22:0] part_i [6];
  logic signed [22:0] part_q [6];

  assign start[0] = windowed_start;
  assign part_i[0] = 23'(windowed_i);
  assign part_q[0] = 23'(windowed_q);

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    localparam int IN_WIDTH = (stage == 0) ? 16 : 17 + stage;
    localparam int OUT_WIDTH = 18 + stage;

    logic signed [OUT_WIDTH-1:0] stage_i;
    logic signed [OUT_WIDTH-1:0] stage_q;

    rxc_fft_stage #(
      .STAGE(stage),
      .IN_WIDTH(IN_WIDTH),
      .OUT_WIDTH(OUT_WIDTH)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_start(start[stage]),
      .in_i(part_i[stage][IN_WIDTH-1:0]),
      .in_q(part_q[stage][IN_WIDTH-1:0]),
      .out_start(start[stage + 1]),
      .out_valid(valid[stage + 1]),
      .out_last(last[stage + 1]),
      .out_index(index[stage + 1]),
      .out_i(stage_i),
      .out_q(stage_q)
    );

    assign part_i[stage + 1] = 23'(stage_i);
    assign part_q[stage + 1] = 23'(stage_q);
  end

  // stage 4 output registers drive the corner-turn port
  assign ct_valid = valid[5];
  assign ct_last = last[5];
  assign ct_bin = {index[5][0], index[5][1], index[5][2], index[5][3], index[5][4]};
  assign ct_data = {part_q[5], part_i[5]};

endmodule
