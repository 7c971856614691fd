`timescale 1ns/1ps

module rxc_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 4;
`endif
  parameter int CYCLES = 1;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];

  // shift mode: functional clocks stopped, resets released
`ifdef SCAN_TOP
  rxc_top dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .cmd_data   (64'd0),
    .cmd_valid  (1'b0),
    .cmd_ready  (),
    .res_data   (),
    .res_valid  (),
    .res_ready  (1'b0),
    .lane_rclk0 (1'b0),
    .lane_rclk1 (1'b0),
    .lane_rclk2 (1'b0),
    .lane_rclk3 (1'b0),
    .lane_data0 (64'd0),
    .lane_data1 (64'd0),
    .lane_data2 (64'd0),
    .lane_data3 (64'd0),
    .lane_valid0(1'b0),
    .lane_valid1(1'b0),
    .lane_valid2(1'b0),
    .lane_valid3(1'b0),
    .lane_rst_n0(1'b1),
    .lane_rst_n1(1'b1),
    .lane_rst_n2(1'b1),
    .lane_rst_n3(1'b1),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // The top's clock mux drives the partition's core_clk pin from scan_clk
  // in shift, so the bench does the same.
  rxc_lane dut (
    .core_clk     (scan_clk),
    .core_rst_n   (1'b1),
    .lane_rclk    (1'b0),
    .lane_rst_n   (1'b1),
    .lane_data    (64'd0),
    .lane_valid   (1'b0),
    .lane_enable  (1'b0),
    .drop         (1'b0),
    .rel_valid    (1'b0),
    .mx_a         (46'd0),
    .mx_b         (46'd0),
    .mx_bin       (5'd0),
    .mx_clear     (1'b0),
    .mx_coef      (64'd0),
    .mx_emit      (1'b0),
    .mx_integrate (1'b0),
    .mx_kern      (64'd0),
    .mx_kern_valid(1'b0),
    .mx_phase     (1'b0),
    .mx_valid     (1'b0),
    .ct_bin       (),
    .ct_data      (),
    .ct_last      (),
    .ct_valid     (),
    .res_data     (),
    .res_tone     (),
    .res_valid    (),
    .st_exit      (),
    .st_first     (),
    .st_ready     (),
    .scan_clk     (scan_clk),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // One line a cycle, sampled just before the rising edge, so a chain of
  // n flops shows scan_in on scan_out n lines later.
  initial begin
    string stimulus_file;
    string sample_file;
    int samples;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("samples=%s", sample_file)) begin
      $display("SCAN BENCH ERROR: +stimulus= and +samples= are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    samples = $fopen(sample_file, "w");
    if (samples == 0) begin
      $display("SCAN BENCH ERROR: cannot write %s", sample_file);
      $finish;
    end

    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(samples, "%b\n", scan_out);
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
      #1;
    end
    $fclose(samples);
    $display("SCAN BENCH DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
