module rxc_lane
  import rxc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   lane_rclk,
  input  logic                   scan_clk,
  input  logic                   core_rst_n,
  input  logic                   lane_rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,
  input  logic [63:0]            lane_data,
  input  logic                   lane_valid,
  input  logic                   lane_enable,
  output logic                   st_ready,
  output logic                   st_first,
  output logic                   st_exit,
  input  logic                   rel_valid,
  input  logic                   drop,
  output logic                   ct_valid,
  output logic                   ct_last,
  output logic [4:0]             ct_bin,
  output logic [45:0]            ct_data,
  input  logic                   mx_valid,
  input  logic                   mx_phase,
  input  logic [4:0]             mx_bin,
  input  logic [45:0]            mx_a,
  input  logic [45:0]            mx_b,
  input  logic [63:0]            mx_coef,
  input  logic                   mx_integrate,
  input  logic                   mx_clear,
  input  logic                   mx_emit,
  input  logic                   mx_kern_valid,
  input  logic [63:0]            mx_kern,
  output logic                   res_valid,
  output logic [2:0]             res_tone,
  output logic [63:0]            res_data
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // clocks and resets
  logic lane_clk;
  logic core_reset_n;
  logic pointer_reset_n;
  logic stream_reset_n;

  rxc_clock_mux u_lane_clock_mux (
    .clk_func(lane_rclk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(lane_clk)
  );

  rxc_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_reset_n)
  );

  rxc_reset_sync u_pointer_reset (
    .clk(lane_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(pointer_reset_n)
  );

  // The core side sees this level, so a lane side held in reset by a stopped
  // clock keeps its buffer flushed until its clock runs.
  rxc_reset_sync u_stream_reset (
    .clk(lane_clk),
    .rst_n_in(core_rst_n && lane_rst_n),
    .rst_n_out(stream_reset_n)
  );

  // lane buffer
  logic [POINTER_BITS-1:0]       write_gray;
  logic [POINTER_BITS-1:0]       read_gray;
  logic [BUFFER_DEPTH-1:0][63:0] entry_data;
  logic [BUFFER_DEPTH-1:0]       entry_flag;
  logic                          sample_valid;
  logic [4:0]                    sample_index;
  logic                          block_first;
  logic [63:0]                   word;

  rxc_lane_buffer_write u_buffer_write (
    .clk(lane_clk),
    .pointer_rst_n(pointer_reset_n),
    .stream_rst_n(stream_reset_n),
    .scan_en(scan_en),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .read_gray(read_gray),
    .write_gray(write_gray),
    .entry_data(entry_data),
    .entry_flag(entry_flag)
  );

  rxc_lane_buffer_read u_buffer_read (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .write_gray(write_gray),
    .lane_rst_n(stream_reset_n),
    .entry_data(entry_data),
    .entry_flag(entry_flag),
    .read_gray(read_gray),
    .lane_enable(lane_enable),
    .rel_valid(rel_valid),
    .drop(drop),
    .st_ready(st_ready),
    .st_first(st_first),
    .st_exit(st_exit),
    .sample_valid(sample_valid),
    .sample_index(sample_index),
    .block_first(block_first),
    .word(word)
  );

  // window and forward transform
  rxc_transform u_transform (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_index(sample_index),
    .block_first(block_first),
    .word(word),
    .ct_valid(ct_valid),
    .ct_last(ct_last),
    .ct_bin(ct_bin),
    .ct_data(ct_data)
  );

  // matrix pass port capture
  logic        pass_valid;
  logic        pass_phase;
  logic [4:0]  pass_bin;
  logic [45:0] pass_a;
  logic [45:0] pass_b;
  logic [63:0] pass_coef;
  logic        pass_integrate;
  logic        pass_clear;
  logic        pass_emit;
  logic        pass_kern_valid;
  logic [63:0] pass_kern;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pass_valid <= 1'b0;
      pass_kern_valid <= 1'b0;
    end else begin
      pass_valid <= mx_valid;
      pass_kern_valid <= mx_kern_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pass_phase <= mx_phase;
    pass_bin <= mx_bin;
    pass_a <= mx_a;
    pass_b <= mx_b;
    pass_coef <= mx_coef;
    pass_integrate <= mx_integrate;
    pass_clear <= mx_clear;
    pass_emit <= mx_emit;
    pass_kern <= mx_kern;
  end

  // matrix, inverse transforms, integration
  logic               y_valid;
  logic [4:0]         y_bin;
  logic signed [23:0] y_i;
  logic signed [23:0] y_q;
  logic               tone_valid;
  logic [2:0]         tone;
  logic [2:0][23:0]   sample_i;
  logic [2:0][23:0]   sample_q;

  rxc_matrix u_matrix (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .valid(pass_valid),
    .phase(pass_phase),
    .bin(pass_bin),
    .a(pass_a),
    .b(pass_b),
    .coef(pass_coef),
    .y_valid(y_valid),
    .y_bin(y_bin),
    .y_i(y_i),
    .y_q(y_q)
  );

  rxc_inverse u_inverse (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .y_valid(y_valid),
    .y_bin(y_bin),
    .y_i(y_i),
    .y_q(y_q),
    .tone_valid(tone_valid),
    .tone(tone),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  rxc_integrator u_integrator (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .pass_start(pass_valid && !pass_phase && (pass_bin == 5'd0)),
    .integrate(pass_integrate),
    .clear(pass_clear),
    .emit(pass_emit),
    .kern_valid(pass_kern_valid),
    .kern_bin(pass_bin),
    .kern(pass_kern),
    .tone_valid(tone_valid),
    .tone(tone),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .res_valid(res_valid),
    .res_tone(res_tone),
    .res_data(res_data)
  );

endmodule
