module rxc_top (
  input core_clk,
  input core_rst_n,
  input scan_clk,
  input scan_en,
  input scan_mode,
  input [17:0] scan_in,
  output [17:0] scan_out,
  input cmd_valid,
  output cmd_ready,
  input lane_rclk0,
  input [3:0] lane_data0,
  input lane_valid0,
  input lane_rst_n0,
  input lane_rclk1,
  input [3:0] lane_data1,
  input lane_valid1,
  input lane_rst_n1,
  input lane_rclk2,
  input [3:0] lane_data2,
  input lane_valid2,
  input lane_rst_n2,
  input lane_rclk3,
  input [3:0] lane_data3,
  input lane_valid3,
  input lane_rst_n3
);

  wire core_select, core_gclk;
  wire [15:0] top_q;
  wire [45:0] ct0_0_read;
  wire [45:0] ct0_1_read;
  wire [45:0] ct0_2_read;
  wire [45:0] ct1_0_read;
  wire [45:0] ct1_1_read;
  wire [45:0] ct1_2_read;
  wire [45:0] ct2_0_read;
  wire [45:0] ct2_1_read;
  wire [45:0] ct2_2_read;
  wire [45:0] ct3_0_read;
  wire [45:0] ct3_1_read;
  wire [45:0] ct3_2_read;
  wire [255:0] coef0_read;
  wire [255:0] coef1_read;
  wire [63:0] kernel_read;

  INVx1_ASAP7_75t_R u_core_inv (.A(scan_mode), .Y(core_select));
  AO22x2_ASAP7_75t_R u_core_mux (.A1(core_clk), .A2(core_select), .B1(scan_clk), .B2(scan_mode), .Y(core_gclk));

  rxc_lane u_lane0 (
    .core_clk(core_gclk), .lane_rclk(lane_rclk0), .scan_clk(scan_clk), .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n0), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]),
    .lane_data(lane_data0), .lane_valid(lane_valid0), .lane_enable(1'b1), .rel_valid(top_q[0]),
    .st_ready(), .ct_data()
  );
  rxc_lane u_lane1 (
    .core_clk(core_gclk), .lane_rclk(lane_rclk1), .scan_clk(scan_clk), .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n1), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]),
    .lane_data(lane_data1), .lane_valid(lane_valid1), .lane_enable(1'b1), .rel_valid(top_q[1]),
    .st_ready(), .ct_data()
  );
  rxc_lane u_lane2 (
    .core_clk(core_gclk), .lane_rclk(lane_rclk2), .scan_clk(scan_clk), .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n2), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]),
    .lane_data(lane_data2), .lane_valid(lane_valid2), .lane_enable(1'b1), .rel_valid(top_q[2]),
    .st_ready(), .ct_data()
  );
  rxc_lane u_lane3 (
    .core_clk(core_gclk), .lane_rclk(lane_rclk3), .scan_clk(scan_clk), .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n3), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]),
    .lane_data(lane_data3), .lane_valid(lane_valid3), .lane_enable(1'b1), .rel_valid(top_q[3]),
    .st_ready(), .ct_data()
  );

  fakeram_32x46 u_ct0_0 (.clk(core_gclk), .ce_in(top_q[0]), .we_in(top_q[0]), .rd_out(ct0_0_read));
  fakeram_32x46 u_ct0_1 (.clk(core_gclk), .ce_in(top_q[1]), .we_in(top_q[1]), .rd_out(ct0_1_read));
  fakeram_32x46 u_ct0_2 (.clk(core_gclk), .ce_in(top_q[2]), .we_in(top_q[2]), .rd_out(ct0_2_read));
  fakeram_32x46 u_ct1_0 (.clk(core_gclk), .ce_in(top_q[3]), .we_in(top_q[3]), .rd_out(ct1_0_read));
  fakeram_32x46 u_ct1_1 (.clk(core_gclk), .ce_in(top_q[4]), .we_in(top_q[4]), .rd_out(ct1_1_read));
  fakeram_32x46 u_ct1_2 (.clk(core_gclk), .ce_in(top_q[5]), .we_in(top_q[5]), .rd_out(ct1_2_read));
  fakeram_32x46 u_ct2_0 (.clk(core_gclk), .ce_in(top_q[6]), .we_in(top_q[6]), .rd_out(ct2_0_read));
  fakeram_32x46 u_ct2_1 (.clk(core_gclk), .ce_in(top_q[7]), .we_in(top_q[7]), .rd_out(ct2_1_read));
  fakeram_32x46 u_ct2_2 (.clk(core_gclk), .ce_in(top_q[8]), .we_in(top_q[8]), .rd_out(ct2_2_read));
  fakeram_32x46 u_ct3_0 (.clk(core_gclk), .ce_in(top_q[9]), .we_in(top_q[9]), .rd_out(ct3_0_read));
  fakeram_32x46 u_ct3_1 (.clk(core_gclk), .ce_in(top_q[10]), .we_in(top_q[10]), .rd_out(ct3_1_read));
  fakeram_32x46 u_ct3_2 (.clk(core_gclk), .ce_in(top_q[11]), .we_in(top_q[11]), .rd_out(ct3_2_read));
  fakeram7_64x256 u_coef0 (.clk(core_gclk), .ce_in(top_q[12]), .we_in(top_q[12]), .rd_out(coef0_read));
  fakeram7_64x256 u_coef1 (.clk(core_gclk), .ce_in(top_q[13]), .we_in(top_q[13]), .rd_out(coef1_read));
  fakeram_256x64 u_kernel (.clk(core_gclk), .ce_in(top_q[14]), .we_in(top_q[14]), .rd_out(kernel_read));

  SDFHx1_ASAP7_75t_R u_top_0 (.CLK(core_gclk), .D(ct0_0_read[0]), .SE(scan_en), .SI(scan_in[16]), .QN(top_q[0]));
  SDFHx1_ASAP7_75t_R u_top_1 (.CLK(core_gclk), .D(ct0_1_read[0]), .SE(scan_en), .SI(top_q[0]), .QN(top_q[1]));
  SDFHx1_ASAP7_75t_R u_top_2 (.CLK(core_gclk), .D(ct0_2_read[0]), .SE(scan_en), .SI(top_q[1]), .QN(top_q[2]));
  SDFHx1_ASAP7_75t_R u_top_3 (.CLK(core_gclk), .D(ct1_0_read[0]), .SE(scan_en), .SI(top_q[2]), .QN(top_q[3]));
  SDFHx1_ASAP7_75t_R u_top_4 (.CLK(core_gclk), .D(ct1_1_read[0]), .SE(scan_en), .SI(top_q[3]), .QN(top_q[4]));
  SDFHx1_ASAP7_75t_R u_top_5 (.CLK(core_gclk), .D(ct1_2_read[0]), .SE(scan_en), .SI(top_q[4]), .QN(top_q[5]));
  SDFHx1_ASAP7_75t_R u_top_6 (.CLK(core_gclk), .D(ct2_0_read[0]), .SE(scan_en), .SI(top_q[5]), .QN(top_q[6]));
  SDFHx1_ASAP7_75t_R u_top_7 (.CLK(core_gclk), .D(ct2_1_read[0]), .SE(scan_en), .SI(top_q[6]), .QN(top_q[7]));
  SDFHx1_ASAP7_75t_R u_top_8 (.CLK(core_gclk), .D(ct2_2_read[0]), .SE(scan_en), .SI(scan_in[17]), .QN(top_q[8]));
  SDFHx1_ASAP7_75t_R u_top_9 (.CLK(core_gclk), .D(ct3_0_read[0]), .SE(scan_en), .SI(top_q[8]), .QN(top_q[9]));
  SDFHx1_ASAP7_75t_R u_top_10 (.CLK(core_gclk), .D(ct3_1_read[0]), .SE(scan_en), .SI(top_q[9]), .QN(top_q[10]));
  SDFHx1_ASAP7_75t_R u_top_11 (.CLK(core_gclk), .D(ct3_2_read[0]), .SE(scan_en), .SI(top_q[10]), .QN(top_q[11]));
  SDFHx1_ASAP7_75t_R u_top_12 (.CLK(core_gclk), .D(coef0_read[0]), .SE(scan_en), .SI(top_q[11]), .QN(top_q[12]));
  SDFHx1_ASAP7_75t_R u_top_13 (.CLK(core_gclk), .D(coef1_read[0]), .SE(scan_en), .SI(top_q[12]), .QN(top_q[13]));
  SDFHx1_ASAP7_75t_R u_top_14 (.CLK(core_gclk), .D(kernel_read[0]), .SE(scan_en), .SI(top_q[13]), .QN(top_q[14]));
  SDFHx1_ASAP7_75t_R u_top_15 (.CLK(core_gclk), .D(cmd_valid), .SE(scan_en), .SI(top_q[14]), .QN(top_q[15]));
  BUFx2_ASAP7_75t_R u_scan_out16 (.A(top_q[7]), .Y(scan_out[16]));
  BUFx2_ASAP7_75t_R u_scan_out17 (.A(top_q[15]), .Y(scan_out[17]));
  BUFx2_ASAP7_75t_R u_ready (.A(top_q[15]), .Y(cmd_ready));

endmodule
