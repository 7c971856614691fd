`timescale 1ps/1fs

module rxc_reset_xcheck_tb;

  localparam int LANES = 4;
  localparam realtime CORE_HALF_PS = 470.5;
  localparam realtime SCAN_HALF_PS = 5000.0;
  localparam realtime RESET_PS = 16000.0;
  localparam realtime BEFORE_RESET_PS = 20000.0;
  localparam realtime WATCH_PS = 5.0e6;


  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [63:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  wire [63:0] res_data;
  wire res_valid;
  logic res_ready = 1'b0;
  logic [LANES-1:0] lane_rclk = '0;
  logic [LANES-1:0][63:0] lane_data = '0;
  logic [LANES-1:0] lane_valid = '0;
  logic [LANES-1:0] lane_rst_n = '1;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  rxc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .lane_rclk0 (lane_rclk[0]),
    .lane_rclk1 (lane_rclk[1]),
    .lane_rclk2 (lane_rclk[2]),
    .lane_rclk3 (lane_rclk[3]),
    .lane_data0 (lane_data[0]),
    .lane_data1 (lane_data[1]),
    .lane_data2 (lane_data[2]),
    .lane_data3 (lane_data[3]),
    .lane_valid0(lane_valid[0]),
    .lane_valid1(lane_valid[1]),
    .lane_valid2(lane_valid[2]),
    .lane_valid3(lane_valid[3]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_rst_n3(lane_rst_n[3]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  always #(CORE_HALF_PS) core_clk = ~core_clk;
  always #(SCAN_HALF_PS) scan_clk = ~scan_clk;

  // lane clocks at +100, -100, +50 and -50 ppm of 8 ns, each with its own phase
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    localparam realtime HALF_PS = 4000.0 * (1.0 - 1.0e-4 * (lane % 2 ? -1.0 : 1.0) / (lane / 2 + 1));
    initial begin
      #(1300.0 * lane + 250.0);
      forever #(HALF_PS) lane_rclk[lane] = ~lane_rclk[lane];
    end
  end

  // every control output must be 0 or 1 from the reset release on
  bit watching = 1'b0;
  int unknown_count = 0;
  realtime first_unknown_ps = 0.0;
  string first_unknown;

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(cmd_ready)) names = {names, " cmd_ready"};
    if ($isunknown(res_valid)) names = {names, " res_valid"};
    for (int bit_index = 0; bit_index < 18; bit_index++)
      if ($isunknown(scan_out[bit_index])) names = {names, $sformatf(" scan_out[%0d]", bit_index)};
    return names;
  endfunction

  task automatic sample();
    if (watching && $isunknown({cmd_ready, res_valid, scan_out})) begin
      if (unknown_count == 0) begin
        first_unknown_ps = $realtime;
        first_unknown = unknown_names();
      end
      unknown_count++;
    end
  endtask

  always @(negedge core_clk) sample();
  always @(cmd_ready, res_valid, scan_out) #0 sample();

  initial begin
    #(BEFORE_RESET_PS);
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    #(RESET_PS);
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    watching = 1'b1;
    #(WATCH_PS);
    watching = 1'b0;

    $display("reset %0.1f ns, watched %0.1f us after the release",
             RESET_PS / 1000.0, WATCH_PS / 1.0e6);
    $display("at the end: cmd_ready %b res_valid %b scan_out %b", cmd_ready, res_valid, scan_out);
    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("%0d samples unknown, first at %0.3f ns after the release:%s", unknown_count,
               (first_unknown_ps - BEFORE_RESET_PS - RESET_PS) / 1000.0, first_unknown);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
