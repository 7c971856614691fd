module rxc_product_tree #(
  parameter int PRODUCTS = 1,
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 32,
  parameter int EXTRA_ROWS = 0,
  parameter int OUT_ROWS = 2
) (
  input  logic [(PRODUCTS > 0 ? PRODUCTS : 1)-1:0][A_WIDTH-1:0]   a,
  input  logic [(PRODUCTS > 0 ? PRODUCTS : 1)-1:0][B_WIDTH-1:0]   b,
  input  logic [(PRODUCTS > 0 ? PRODUCTS : 1)-1:0]                negate,
  input  logic [(EXTRA_ROWS > 0 ? EXTRA_ROWS : 1)-1:0][WIDTH-1:0] extra,
  output logic [OUT_ROWS-1:0][WIDTH-1:0]                          reduced
);

  // radix-4 booth digits of b, rows of a, wallace reduction to OUT_ROWS rows
  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS = PRODUCTS * DIGITS + PRODUCTS + EXTRA_ROWS;

  function automatic int rows_after(int rows, int levels);
    int left;
    left = rows;
    for (int level = 0; level < levels; level++) begin
      left = left - left / 3;
    end
    return left;
  endfunction

  function automatic int level_count(int rows);
    int left;
    int levels;
    left = rows;
    levels = 0;
    while (left > OUT_ROWS) begin
      left = left - left / 3;
      levels++;
    end
    return levels;
  endfunction

  // sign-extension constant: every row's inverted sign bit stands for -2^(A_WIDTH + 2r)
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int product = 0; product < PRODUCTS; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (WIDTH'(1) << (A_WIDTH + 2 * digit));
      end
    end
    return total;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // partial products
  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    logic [B_WIDTH:0] b_low;
    logic [DIGITS-1:0] neg;

    assign b_low = {b[product], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0] bits;
      logic one;
      logic two;
      logic [A_WIDTH:0] magnitude;
      logic [A_WIDTH:0] flipped;
      logic [WIDTH-1:0] row;

      assign bits = b_low[2 * digit +: 3];
      assign one = bits[1] ^ bits[0];
      assign two = (bits == 3'b100) || (bits == 3'b011);
      assign neg[digit] = bits[2] ^ negate[product];
      assign magnitude = one ? {a[product][A_WIDTH-1], a[product]} : (two ? {a[product], 1'b0} : '0);
      assign flipped = magnitude ^ {(A_WIDTH + 1){neg[digit]}};

      // the previous digit's +1 sits in the two free bits below this row
      if (digit == 0) begin : g_first
        assign row = WIDTH'({~flipped[A_WIDTH], flipped[A_WIDTH-1:0]});
      end else begin : g_later
        assign row = WIDTH'({~flipped[A_WIDTH], flipped[A_WIDTH-1:0], 1'b0, neg[digit-1]}) << (2 * digit - 2);
      end

      assign rows[product * DIGITS + digit] = row;
    end

    // last digit's +1, product 0 shares its row with the constant
    if (product == 0) begin : g_constant
      assign rows[PRODUCTS * DIGITS] = sign_constant() | (WIDTH'(neg[DIGITS-1]) << (2 * DIGITS - 2));
    end else begin : g_last_neg
      assign rows[PRODUCTS * DIGITS + product] = WIDTH'(neg[DIGITS-1]) << (2 * DIGITS - 2);
    end
  end

  for (genvar row = 0; row < EXTRA_ROWS; row++) begin : g_extra
    assign rows[PRODUCTS * DIGITS + PRODUCTS + row] = extra[row];
  end

  // 3:2 reduction levels
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(ROWS, level);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int LEVEL_ROWS = IN_ROWS - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = stage[level][3 * group];
      assign y = stage[level][3 * group + 1];
      assign z = stage[level][3 * group + 2];
      assign stage[level + 1][2 * group] = x ^ y ^ z;
      assign stage[level + 1][2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign stage[level + 1][row - GROUPS] = stage[level][row];
    end

    for (genvar row = LEVEL_ROWS; row < ROWS; row++) begin : g_unused
      assign stage[level + 1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    if (row < rows_after(ROWS, LEVELS)) begin : g_row
      assign reduced[row] = stage[LEVELS][row];
    end else begin : g_empty
      assign reduced[row] = '0;
    end
  end

endmodule
