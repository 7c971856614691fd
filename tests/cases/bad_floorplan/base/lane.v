module rxc_lane (
  input core_clk,
  input lane_rclk,
  input scan_clk,
  input core_rst_n,
  input lane_rst_n,
  input scan_en,
  input scan_mode,
  input [3:0] scan_in,
  output [3:0] scan_out,
  input [3:0] lane_data,
  input lane_valid,
  input lane_enable,
  input rel_valid,
  output st_ready,
  output [11:0] ct_data
);

  wire core_select, lane_select, core_gclk, lane_gclk;
  wire [3:0] lane_q;
  wire [11:0] core_q;
  wire sync_first, sync_second;

  INVx1_ASAP7_75t_R u_core_inv (.A(scan_mode), .Y(core_select));
  AO22x2_ASAP7_75t_R u_core_mux (.A1(core_clk), .A2(core_select), .B1(scan_clk), .B2(scan_mode), .Y(core_gclk));
  INVx1_ASAP7_75t_R u_lane_inv (.A(scan_mode), .Y(lane_select));
  AO22x2_ASAP7_75t_R u_lane_mux (.A1(lane_rclk), .A2(lane_select), .B1(scan_clk), .B2(scan_mode), .Y(lane_gclk));

  SDFHx1_ASAP7_75t_R u_lane_0 (.CLK(lane_gclk), .D(lane_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(lane_q[0]));
  SDFHx1_ASAP7_75t_R u_lane_1 (.CLK(lane_gclk), .D(lane_data[1]), .SE(scan_en), .SI(lane_q[0]), .QN(lane_q[1]));
  SDFHx1_ASAP7_75t_R u_lane_2 (.CLK(lane_gclk), .D(lane_data[2]), .SE(scan_en), .SI(lane_q[1]), .QN(lane_q[2]));
  SDFHx1_ASAP7_75t_R u_lane_3 (.CLK(lane_gclk), .D(lane_data[3]), .SE(scan_en), .SI(lane_q[2]), .QN(lane_q[3]));
  BUFx2_ASAP7_75t_R u_scan_out0 (.A(lane_q[3]), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R u_core_0 (.CLK(core_gclk), .D(rel_valid), .SE(scan_en), .SI(scan_in[1]), .QN(core_q[0]));
  SDFHx1_ASAP7_75t_R u_core_1 (.CLK(core_gclk), .D(lane_enable), .SE(scan_en), .SI(core_q[0]), .QN(core_q[1]));
  SDFHx1_ASAP7_75t_R u_core_2 (.CLK(core_gclk), .D(core_q[7]), .SE(scan_en), .SI(core_q[1]), .QN(core_q[2]));
  SDFHx1_ASAP7_75t_R u_core_3 (.CLK(core_gclk), .D(core_q[8]), .SE(scan_en), .SI(core_q[2]), .QN(core_q[3]));
  BUFx2_ASAP7_75t_R u_scan_out1 (.A(core_q[3]), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R u_core_4 (.CLK(core_gclk), .D(rel_valid), .SE(scan_en), .SI(scan_in[2]), .QN(core_q[4]));
  SDFHx1_ASAP7_75t_R u_core_5 (.CLK(core_gclk), .D(lane_enable), .SE(scan_en), .SI(core_q[4]), .QN(core_q[5]));
  SDFHx1_ASAP7_75t_R u_core_6 (.CLK(core_gclk), .D(core_q[11]), .SE(scan_en), .SI(core_q[5]), .QN(core_q[6]));
  SDFHx1_ASAP7_75t_R u_core_7 (.CLK(core_gclk), .D(core_q[0]), .SE(scan_en), .SI(core_q[6]), .QN(core_q[7]));
  BUFx2_ASAP7_75t_R u_scan_out2 (.A(core_q[7]), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_R u_core_8 (.CLK(core_gclk), .D(rel_valid), .SE(scan_en), .SI(scan_in[3]), .QN(core_q[8]));
  SDFHx1_ASAP7_75t_R u_core_9 (.CLK(core_gclk), .D(lane_enable), .SE(scan_en), .SI(core_q[8]), .QN(core_q[9]));
  SDFHx1_ASAP7_75t_R u_core_10 (.CLK(core_gclk), .D(core_q[3]), .SE(scan_en), .SI(core_q[9]), .QN(core_q[10]));
  SDFHx1_ASAP7_75t_R u_core_11 (.CLK(core_gclk), .D(core_q[4]), .SE(scan_en), .SI(core_q[10]), .QN(core_q[11]));
  BUFx2_ASAP7_75t_R u_scan_out3 (.A(core_q[11]), .Y(scan_out[3]));

  DFFHQNx1_ASAP7_75t_R u_sync_first (.CLK(core_gclk), .D(lane_q[2]), .QN(sync_first));
  DFFHQNx1_ASAP7_75t_R u_sync_second (.CLK(core_gclk), .D(sync_first), .QN(sync_second));
  BUFx2_ASAP7_75t_R u_ready (.A(sync_second), .Y(st_ready));
  BUFx2_ASAP7_75t_R u_ct_0 (.A(core_q[0]), .Y(ct_data[0]));
  BUFx2_ASAP7_75t_R u_ct_1 (.A(core_q[1]), .Y(ct_data[1]));
  BUFx2_ASAP7_75t_R u_ct_2 (.A(core_q[2]), .Y(ct_data[2]));
  BUFx2_ASAP7_75t_R u_ct_3 (.A(core_q[3]), .Y(ct_data[3]));
  BUFx2_ASAP7_75t_R u_ct_4 (.A(core_q[4]), .Y(ct_data[4]));
  BUFx2_ASAP7_75t_R u_ct_5 (.A(core_q[5]), .Y(ct_data[5]));
  BUFx2_ASAP7_75t_R u_ct_6 (.A(core_q[6]), .Y(ct_data[6]));
  BUFx2_ASAP7_75t_R u_ct_7 (.A(core_q[7]), .Y(ct_data[7]));
  BUFx2_ASAP7_75t_R u_ct_8 (.A(core_q[8]), .Y(ct_data[8]));
  BUFx2_ASAP7_75t_R u_ct_9 (.A(core_q[9]), .Y(ct_data[9]));
  BUFx2_ASAP7_75t_R u_ct_10 (.A(core_q[10]), .Y(ct_data[10]));
  BUFx2_ASAP7_75t_R u_ct_11 (.A(core_q[11]), .Y(ct_data[11]));

endmodule
