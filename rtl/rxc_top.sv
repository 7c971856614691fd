module rxc_top
  import rxc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [63:0]           cmd_data,
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  output logic [63:0]           res_data,
  output logic                  res_valid,
  input  logic                  res_ready,
  input  logic                  lane_rclk0,
  input  logic                  lane_rclk1,
  input  logic                  lane_rclk2,
  input  logic                  lane_rclk3,
  input  logic [63:0]           lane_data0,
  input  logic [63:0]           lane_data1,
  input  logic [63:0]           lane_data2,
  input  logic [63:0]           lane_data3,
  input  logic                  lane_valid0,
  input  logic                  lane_valid1,
  input  logic                  lane_valid2,
  input  logic                  lane_valid3,
  input  logic                  lane_rst_n0,
  input  logic                  lane_rst_n1,
  input  logic                  lane_rst_n2,
  input  logic                  lane_rst_n3,
  input  logic                  scan_clk,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [SCAN_WIDTH-1:0] scan_in,
  output logic [SCAN_WIDTH-1:0] scan_out
);

  logic                   core_clock;
  logic                   rst_n;

  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       st_ready;
  logic [LANES-1:0]       st_first;
  logic [LANES-1:0]       st_exit;
  logic [LANES-1:0]       rel_valid;
  logic [LANES-1:0]       drop;
  logic [LANES-1:0]       ct_valid;
  logic [LANES-1:0]       ct_last;
  logic [LANES-1:0][4:0]  ct_bin;
  logic [LANES-1:0][45:0] ct_data;
  logic                   mx_valid;
  logic                   mx_phase;
  logic [4:0]             mx_bin;
  logic [LANES-1:0][45:0] mx_a;
  logic [LANES-1:0][45:0] mx_b;
  logic [LANES-1:0][63:0] mx_coef;
  logic                   mx_integrate;
  logic                   mx_clear;
  logic                   mx_emit;
  logic                   mx_kern_valid;
  logic [63:0]            mx_kern;
  logic [LANES-1:0]       tone_valid;
  logic [LANES-1:0][2:0]  tone;
  logic [LANES-1:0][63:0] tone_data;

  logic                   release_now;
  logic                   released;
  logic                   released_first;
  logic [15:0]            block;
  logic                   went_idle;

  logic                   kernel_busy;
  logic                   shadow_busy;
  logic                   window_push;
  logic [15:0]            window_first;
  logic [5:0]             window_length;
  logic                   swap_apply;
  logic                   coef_write;
  logic [5:0]             coef_write_address;
  logic [255:0]           coef_write_data;
  logic                   kernel_write;
  logic [7:0]             kernel_write_address;
  logic [63:0]            kernel_write_data;
  logic                   write_discarded;

  logic                   block_integrate;
  logic                   block_clear;
  logic                   block_emit;
  logic [7:0]             kernel_base;
  logic                   window_held;
  logic [15:0]            info_number;
  logic [15:0]            info_first;
  logic [5:0]             info_length;
  logic [2:0]             windows_dropped;

  logic                   block_set;
  logic                   active_set;
  logic [1:0]             write_slot;
  logic [LANES-1:0][2:0]  slot_valid;

  logic                   ct_read;
  logic [4:0]             read_bin;
  logic [LANES-1:0][2:0]  current_pick;
  logic [LANES-1:0][2:0]  previous_pick;
  logic [LANES-1:0]       current_valid;
  logic                   coef_read;
  logic                   coef_set;
  logic [5:0]             coef_address;
  logic                   kernel_read;
  logic [7:0]             kernel_address;
  logic                   header_load;
  logic [LANES-1:0]       header_lanes;
  logic                   header_set;
  logic                   header_mixed;

  // clock root and core reset
  rxc_clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(core_clock)
  );

  rxc_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n_in(core_rst_n),
    .rst_n_out(rst_n)
  );

  // the flow stitches the top's own chains
  assign scan_out[SCAN_WIDTH-1:LANES*LANE_CHAINS] = '0;

  // lane partitions
  rxc_lane u_lane0 (
    .core_clk(core_clock),
    .lane_rclk(lane_rclk0),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .lane_data(lane_data0),
    .lane_valid(lane_valid0),
    .lane_enable(lane_enable[0]),
    .st_ready(st_ready[0]),
    .st_first(st_first[0]),
    .st_exit(st_exit[0]),
    .rel_valid(rel_valid[0]),
    .drop(drop[0]),
    .ct_valid(ct_valid[0]),
    .ct_last(ct_last[0]),
    .ct_bin(ct_bin[0]),
    .ct_data(ct_data[0]),
    .mx_valid(mx_valid),
    .mx_phase(mx_phase),
    .mx_bin(mx_bin),
    .mx_a(mx_a[0]),
    .mx_b(mx_b[0]),
    .mx_coef(mx_coef[0]),
    .mx_integrate(mx_integrate),
    .mx_clear(mx_clear),
    .mx_emit(mx_emit),
    .mx_kern_valid(mx_kern_valid),
    .mx_kern(mx_kern),
    .res_valid(tone_valid[0]),
    .res_tone(tone[0]),
    .res_data(tone_data[0])
  );

  rxc_lane u_lane1 (
    .core_clk(core_clock),
    .lane_rclk(lane_rclk1),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n1),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .lane_data(lane_data1),
    .lane_valid(lane_valid1),
    .lane_enable(lane_enable[1]),
    .st_ready(st_ready[1]),
    .st_first(st_first[1]),
    .st_exit(st_exit[1]),
    .rel_valid(rel_valid[1]),
    .drop(drop[1]),
    .ct_valid(ct_valid[1]),
    .ct_last(ct_last[1]),
    .ct_bin(ct_bin[1]),
    .ct_data(ct_data[1]),
    .mx_valid(mx_valid),
    .mx_phase(mx_phase),
    .mx_bin(mx_bin),
    .mx_a(mx_a[1]),
    .mx_b(mx_b[1]),
    .mx_coef(mx_coef[1]),
    .mx_integrate(mx_integrate),
    .mx_clear(mx_clear),
    .mx_emit(mx_emit),
    .mx_kern_valid(mx_kern_valid),
    .mx_kern(mx_kern),
    .res_valid(tone_valid[1]),
    .res_tone(tone[1]),
    .res_data(tone_data[1])
  );

  rxc_lane u_lane2 (
    .core_clk(core_clock),
    .lane_rclk(lane_rclk2),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n2),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .lane_data(lane_data2),
    .lane_valid(lane_valid2),
    .lane_enable(lane_enable[2]),
    .st_ready(st_ready[2]),
    .st_first(st_first[2]),
    .st_exit(st_exit[2]),
    .rel_valid(rel_valid[2]),
    .drop(drop[2]),
    .ct_valid(ct_valid[2]),
    .ct_last(ct_last[2]),
    .ct_bin(ct_bin[2]),
    .ct_data(ct_data[2]),
    .mx_valid(mx_valid),
    .mx_phase(mx_phase),
    .mx_bin(mx_bin),
    .mx_a(mx_a[2]),
    .mx_b(mx_b[2]),
    .mx_coef(mx_coef[2]),
    .mx_integrate(mx_integrate),
    .mx_clear(mx_clear),
    .mx_emit(mx_emit),
    .mx_kern_valid(mx_kern_valid),
    .mx_kern(mx_kern),
    .res_valid(tone_valid[2]),
    .res_tone(tone[2]),
    .res_data(tone_data[2])
  );

  rxc_lane u_lane3 (
    .core_clk(core_clock),
    .lane_rclk(lane_rclk3),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n3),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .lane_data(lane_data3),
    .lane_valid(lane_valid3),
    .lane_enable(lane_enable[3]),
    .st_ready(st_ready[3]),
    .st_first(st_first[3]),
    .st_exit(st_exit[3]),
    .rel_valid(rel_valid[3]),
    .drop(drop[3]),
    .ct_valid(ct_valid[3]),
    .ct_last(ct_last[3]),
    .ct_bin(ct_bin[3]),
    .ct_data(ct_data[3]),
    .mx_valid(mx_valid),
    .mx_phase(mx_phase),
    .mx_bin(mx_bin),
    .mx_a(mx_a[3]),
    .mx_b(mx_b[3]),
    .mx_coef(mx_coef[3]),
    .mx_integrate(mx_integrate),
    .mx_clear(mx_clear),
    .mx_emit(mx_emit),
    .mx_kern_valid(mx_kern_valid),
    .mx_kern(mx_kern),
    .res_valid(tone_valid[3]),
    .res_tone(tone[3]),
    .res_data(tone_data[3])
  );

  // control
  rxc_deskew u_deskew (
    .clk(core_clock),
    .rst_n(rst_n),
    .lane_enable(lane_enable),
    .st_ready(st_ready),
    .st_first(st_first),
    .st_exit(st_exit),
    .rel_valid(rel_valid),
    .drop(drop),
    .release_now(release_now),
    .released(released),
    .released_first(released_first),
    .block(block),
    .went_idle(went_idle)
  );

  rxc_command u_command (
    .clk(core_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .kernel_busy(kernel_busy),
    .shadow_busy(shadow_busy),
    .released(released),
    .block(block),
    .window_push(window_push),
    .window_first(window_first),
    .window_length(window_length),
    .swap_apply(swap_apply),
    .lane_enable(lane_enable),
    .coef_write(coef_write),
    .coef_address(coef_write_address),
    .coef_data(coef_write_data),
    .kernel_write(kernel_write),
    .kernel_address(kernel_write_address),
    .kernel_data(kernel_write_data),
    .write_discarded(write_discarded)
  );

  rxc_window u_window (
    .clk(core_clock),
    .rst_n(rst_n),
    .window_push(window_push),
    .window_first(window_first),
    .window_length(window_length),
    .released(released),
    .released_first(released_first),
    .block(block),
    .went_idle(went_idle),
    .block_integrate(block_integrate),
    .block_clear(block_clear),
    .block_emit(block_emit),
    .kernel_base(kernel_base),
    .window_held(window_held),
    .info_number(info_number),
    .info_first(info_first),
    .info_length(info_length),
    .windows_dropped(windows_dropped)
  );

  rxc_pass u_pass (
    .clk(core_clock),
    .rst_n(rst_n),
    .released(released),
    .released_first(released_first),
    .block_set(block_set),
    .block_integrate(block_integrate),
    .block_clear(block_clear),
    .block_emit(block_emit),
    .kernel_base(kernel_base),
    .write_slot(write_slot),
    .slot_valid(slot_valid),
    .active_set(active_set),
    .window_held(window_held),
    .kernel_busy(kernel_busy),
    .shadow_busy(shadow_busy),
    .ct_read(ct_read),
    .read_bin(read_bin),
    .current_pick(current_pick),
    .previous_pick(previous_pick),
    .current_valid(current_valid),
    .coef_read(coef_read),
    .coef_set(coef_set),
    .coef_address(coef_address),
    .kernel_read(kernel_read),
    .kernel_address(kernel_address),
    .mx_valid(mx_valid),
    .mx_phase(mx_phase),
    .mx_bin(mx_bin),
    .mx_integrate(mx_integrate),
    .mx_clear(mx_clear),
    .mx_emit(mx_emit),
    .mx_kern_valid(mx_kern_valid),
    .header_load(header_load),
    .header_lanes(header_lanes),
    .header_set(header_set),
    .header_mixed(header_mixed)
  );

  // memories
  rxc_corner_turn u_corner_turn (
    .clk(core_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .release_now(release_now),
    .write_slot(write_slot),
    .slot_valid(slot_valid),
    .ct_valid(ct_valid),
    .ct_last(ct_last),
    .ct_bin(ct_bin),
    .ct_data(ct_data),
    .read(ct_read),
    .read_bin(read_bin),
    .current_pick(current_pick),
    .previous_pick(previous_pick),
    .current_valid(current_valid),
    .phase(mx_phase),
    .mx_a(mx_a),
    .mx_b(mx_b)
  );

  rxc_coef_store u_coef_store (
    .clk(core_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .released(released),
    .swap_apply(swap_apply),
    .block_set(block_set),
    .active_set(active_set),
    .write(coef_write),
    .write_address(coef_write_address),
    .write_data(coef_write_data),
    .read(coef_read),
    .read_set(coef_set),
    .read_address(coef_address),
    .coef(mx_coef)
  );

  rxc_kernel_store u_kernel_store (
    .clk(core_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(kernel_write),
    .write_address(kernel_write_address),
    .write_data(kernel_write_data),
    .read(kernel_read),
    .read_address(kernel_address),
    .kernel(mx_kern)
  );

  // results
  rxc_result u_result (
    .clk(core_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tone_valid(tone_valid),
    .tone(tone),
    .tone_data(tone_data),
    .header_load(header_load),
    .header_number(info_number),
    .header_first(info_first),
    .header_length(info_length),
    .header_lanes(header_lanes),
    .header_set(header_set),
    .header_mixed(header_mixed),
    .windows_dropped(windows_dropped),
    .write_discarded(write_discarded),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready)
  );

endmodule
