module rxc_integrator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic               integrate,
  input  logic               clear,
  input  logic               emit,
  input  logic               kern_valid,
  input  logic [4:0]         kern_bin,
  input  logic [63:0]        kern,
  input  logic               tone_valid,
  input  logic [2:0]         tone,
  input  logic [2:0][23:0]   sample_i,
  input  logic [2:0][23:0]   sample_q,
  output logic               res_valid,
  output logic [2:0]         res_tone,
  output logic [63:0]        res_data
);

  localparam int ACC_WIDTH = 46;

  // pass flags, held from bin 0 until the last tone is integrated
  logic pass_integrate;
  logic pass_clear;
  logic pass_emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_integrate <= 1'b0;
      pass_clear <= 1'b0;
      pass_emit <= 1'b0;
    end else if (pass_start) begin
      pass_integrate <= integrate;
      pass_clear <= clear;
      pass_emit <= emit;
    end
  end

  // kernel words 6j to 6j+5 of the block, word u arrives with bin 4u
  logic [5:0][63:0] slot;
  logic [383:0]     weights;

  for (genvar u = 0; u < 6; u++) begin : g_slot
    logic        slot_clk;
    logic [63:0] stored;

    rxc_clock_gate u_gate (
      .clk(clk),
      .enable(kern_valid && (kern_bin[4:2] == 3'(u))),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= kern;
    end

    assign slot[u] = stored;
  end

  // six products a tone: I and Q of samples 0, 1, 2
  logic       active;
  logic [2:0] count;
  logic [2:0] step;
  logic       running;
  logic [1:0] m;
  logic       part;
  logic [4:0] position;
  logic [15:0] weight;
  logic [23:0] operand;

  assign step = tone_valid ? 3'd0 : count;
  assign running = (tone_valid && pass_integrate) || active;
  assign m = step[2:1];
  assign part = step[0];
  assign position = 5'(tone) * 5'd3 + 5'(m);
  assign weights = slot;
  assign weight = weights[16 * position +: 16];
  assign operand = part ? sample_q[m] : sample_i[m];

  always_ff @(posedge clk) begin
    if (rst_n && tone_valid) begin
      assert (!active);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (tone_valid && pass_integrate) begin
      active <= 1'b1;
      count <= 3'd1;
    end else if (active) begin
      active <= (count != 3'd5);
      count <= count + 3'd1;
    end
  end

  // operand and weight registered ahead of the product tree
  logic        select_clk;
  logic        multiply_valid;
  logic [23:0] multiply_operand;
  logic [15:0] multiply_weight;
  logic        multiply_part;
  logic        multiply_first;
  logic        multiply_last;
  logic [2:0]  multiply_tone;

  rxc_clock_gate u_select_gate (
    .clk(clk),
    .enable(running),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    multiply_operand <= operand;
    multiply_weight <= weight;
    multiply_part <= part;
    multiply_first <= (m == 2'd0);
    multiply_last <= (step == 3'd5);
    multiply_tone <= tone;
  end

  logic [ACC_WIDTH-1:0] tree_sum;
  logic [ACC_WIDTH-1:0] tree_carry;

  rxc_product_tree #(
    .PRODUCTS(1),
    .A_WIDTH(24),
    .B_WIDTH(16),
    .WIDTH(ACC_WIDTH)
  ) u_tree (
    .a(multiply_operand),
    .b(multiply_weight),
    .negate(1'b0),
    .extra('0),
    .reduced({tree_carry, tree_sum})
  );

  logic                 product_clk;
  logic [ACC_WIDTH-1:0] product_sum;
  logic [ACC_WIDTH-1:0] product_carry;
  logic                 product_valid;
  logic                 product_part;
  logic                 product_first;
  logic                 product_last;
  logic [2:0]           product_tone;

  rxc_clock_gate u_product_gate (
    .clk(clk),
    .enable(multiply_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
    product_part <= multiply_part;
    product_first <= multiply_first;
    product_last <= multiply_last;
    product_tone <= multiply_tone;
  end

  // final add of the product, accumulator select
  logic                 add_clk;
  logic [ACC_WIDTH-1:0] add_product;
  logic                 add_valid;
  logic                 add_part;
  logic                 add_take_i;
  logic                 add_take_q;
  logic                 add_last;
  logic [2:0]           add_tone;

  rxc_clock_gate u_add_gate (
    .clk(clk),
    .enable(product_valid),
    .scan_en(scan_en),
    .gated_clk(add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_product <= product_sum + product_carry;
    add_part <= product_part;
    add_take_i <= !product_part && !(product_first && pass_clear);
    add_take_q <= product_part && !(product_first && pass_clear);
    add_last <= product_last;
    add_tone <= product_tone;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      multiply_valid <= running;
      product_valid <= multiply_valid;
      add_valid <= product_valid;
    end
  end

  // accumulators in a ring, the current tone at the head, rotated after each tone
  logic [ACC_WIDTH-1:0]      head_i;
  logic [ACC_WIDTH-1:0]      head_q;
  logic [7:1][ACC_WIDTH-1:0] ring_i;
  logic [7:1][ACC_WIDTH-1:0] ring_q;
  logic [ACC_WIDTH-1:0]      base;
  logic [ACC_WIDTH-1:0]      updated;

  assign base = ({ACC_WIDTH{add_take_i}} & head_i) | ({ACC_WIDTH{add_take_q}} & head_q);
  assign updated = base + add_product;

  logic head_clk;
  logic ring_clk;

  rxc_clock_gate u_head_gate (
    .clk(clk),
    .enable(add_valid),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  rxc_clock_gate u_ring_gate (
    .clk(clk),
    .enable(add_valid && add_last),
    .scan_en(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge head_clk) begin
    if (add_last) begin
      head_i <= ring_i[1];
      head_q <= ring_q[1];
    end else if (add_part) begin
      head_q <= updated;
    end else begin
      head_i <= updated;
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int slot_index = 1; slot_index < 7; slot_index++) begin
      ring_i[slot_index] <= ring_i[slot_index + 1];
      ring_q[slot_index] <= ring_q[slot_index + 1];
    end
    ring_i[7] <= head_i;
    ring_q[7] <= updated;
  end

  // r = acc >>> 15
  logic result_load;
  logic result_clk;

  assign result_load = add_valid && add_last && pass_emit;

  rxc_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_tone <= add_tone;
    res_data <= {updated[ACC_WIDTH-1], updated[ACC_WIDTH-1:15], head_i[ACC_WIDTH-1], head_i[ACC_WIDTH-1:15]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_load;
    end
  end

endmodule
