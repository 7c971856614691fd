`timescale 1ns/1ps

// delays come from the case at run time and the first ones can be zero,
// scan_out and the upper bits of some indices are left unused
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */

// read a case file, and fail when it is missing or short: the last entry is
// preset twice with different values because both tools only warn
`define RXC_TB_LOAD(FILE, MEM, COUNT) \
  if ((COUNT) > 0) begin \
    MEM[(COUNT) - 1] = '0; \
    $readmemh(FILE, MEM, 0, (COUNT) - 1); \
    if (MEM[(COUNT) - 1] === '0) begin \
      MEM[(COUNT) - 1] = '1; \
      $readmemh(FILE, MEM, 0, (COUNT) - 1); \
      if (MEM[(COUNT) - 1] === '1) fail($sformatf("cannot read %0d lines of %s", COUNT, FILE)); \
    end \
  end

module rxc_tb;

  localparam int LANES = 4;
  localparam int LANE_LINES = 65536;
  localparam int COMMANDS = 16384;
  localparam int WINDOWS = 1024;
  localparam int WINDOW_WORDS = 33;
  localparam int EVENTS = 8;
  localparam longint INITIAL_RESET_PS = 20000;

  // dut ports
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

  // case
  string test_name;
  string case_dir;
  logic [31:0] cfg [64];
  logic [95:0] cmd_mem [COMMANDS];
  logic [159:0] win_mem [WINDOWS];
  logic [127:0] exp_mem [WINDOWS * WINDOW_WORDS];

  longint core_period_fs;
  longint lane_period_fs [LANES];
  longint lane_first_ps [LANES];
  int lane_lines;
  int commands;
  int windows;
  bit backpressure;
  longint bp_low;
  longint bp_period;
  longint bp_start;
  bit waiting_host;
  int events;
  int event_kind [EVENTS];
  longint event_start [EVENTS];
  longint event_end [EVENTS];
  longint end_ps;
  longint stop_ps;
  longint data_delay_ps;
  bit figures;
  bit latency_figure;
  bit keep_going;

  bit loaded = 1'b0;
  logic [LANES-1:0] lane_loaded = '0;
  bit started = 1'b0;
  bit ended = 1'b0;

  // figure bookkeeping
  int counted = 0;
  int counted_window [WINDOWS];
  int counted_received = 0;
  longint pin_ps [WINDOWS];
  int pin_lanes [WINDOWS];
  longint latency_worst = 0;
  int figure_first_line [LANES];
  int figure_last_line [LANES];
  longint figure_first_ps [LANES];
  longint figure_last_ps [LANES];

  // core side state
  longint core_fall_ps = 0;
  bit core_fell = 1'b0;
  bit edge_in_reset = 1'b0;
  bit reset_applied = 1'b0;
  bit hold_pending = 1'b0;
  logic [63:0] held_data = '0;
  bit cmd_taken = 1'b0;
  bit valid_seen = 1'b0;
  int cmd_index = 0;

  // result checking state
  int next_window = 0;
  int current_window = 0;
  int word_index = 0;
  int skipped_count = 0;
  int bad_words = 0;
  int bad_index = 0;
  logic [63:0] bad_got = '0;
  logic [63:0] bad_expected = '0;
  logic [63:0] bad_mask = '0;
  logic [32:0] bad_set = '0;
  logic [63:0] header_got = '0;
  int windows_failed = 0;
  logic [15:0] header_number = '0;

  task automatic fail(input string reason);
    if (!ended) begin
      ended = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  function automatic longint ns(input longint ps);
    return ps / 1000;
  endfunction

  function automatic int window_line(input int window, input int lane);
    return int'(win_mem[window][32 * (lane + 1) +: 32]);
  endfunction

  function automatic logic lane_stopped(input int lane, input longint t_ps);
    for (int e = 0; e < events; e++)
      if (event_kind[e] == 6 + lane && t_ps >= event_start[e] && t_ps < event_end[e])
        return 1'b1;
    return 1'b0;
  endfunction

  // case loading
  initial begin : load
    int previous [LANES];
    real period_ns;

    // flops with an asynchronous reset see it only on an edge in simulation,
    // and an edge at time 0 can be lost to the order of initialisation, so the
    // resets fall 1 ps in, before any clock edge
    #1ps;
    core_rst_n = 1'b0;
    lane_rst_n = '0;

    for (int i = 0; i < 64; i++) cfg[i] = '1;
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    case_dir = {"tests/cases/", test_name, "/"};
    `RXC_TB_LOAD({case_dir, "cfg.hex"}, cfg, 64)

    lane_lines = int'(cfg[9]);
    commands = int'(cfg[10]);
    windows = int'(cfg[11]);
    backpressure = cfg[12] != 0;
    bp_low = longint'(cfg[13]);
    bp_period = longint'(cfg[14]);
    bp_start = longint'(cfg[15]);
    events = int'(cfg[16]);
    end_ps = longint'(cfg[41]) * 1000;
    figures = cfg[42][0];
    waiting_host = cfg[42][2];
    latency_figure = cfg[42][0] && !cfg[42][1] && !backpressure && !waiting_host;
    data_delay_ps = longint'(cfg[43]);
    for (int n = 0; n < LANES; n++) begin
      lane_period_fs[n] = longint'(cfg[1 + n]);
      lane_first_ps[n] = longint'(cfg[5 + n]);
    end

    // format checks
    for (int n = 0; n < LANES; n++)
      if (lane_period_fs[n] < 1000) fail($sformatf("lane %0d period %0d fs", n, lane_period_fs[n]));
    if (cfg[0] == 0) fail("core period 0 in cfg word 0");
    if (lane_lines > LANE_LINES) fail($sformatf("%0d lane lines, the bench holds %0d", lane_lines, LANE_LINES));
    if (commands > COMMANDS) fail($sformatf("%0d commands, the bench holds %0d", commands, COMMANDS));
    if (windows > WINDOWS) fail($sformatf("%0d windows, the bench holds %0d", windows, WINDOWS));
    if (events > EVENTS) fail($sformatf("%0d events, at most %0d", events, EVENTS));
    if (backpressure && (bp_period == 0 || bp_low > bp_period)) fail("bad backpressure pattern");
    if (figures && backpressure) fail("figures requested in a run with backpressure");
    if (waiting_host && backpressure) fail("backpressure pattern given for a host that waits for res_valid");
    if (data_delay_ps < 400 || data_delay_ps > 4000) fail($sformatf("lane data delay %0d ps", data_delay_ps));
    if (end_ps == 0) fail("end time 0");
    for (int i = 17 + 3 * events; i < 64; i++)
      if (i != 41 && i != 42 && i != 43 && cfg[i] != 0) fail($sformatf("cfg word %0d is %h, not 0", i, cfg[i]));
    for (int e = 0; e < events; e++) begin
      event_kind[e] = int'(cfg[17 + 3 * e]);
      event_start[e] = longint'(cfg[18 + 3 * e]);
      event_end[e] = event_start[e] + longint'(cfg[19 + 3 * e]);
      if (event_kind[e] < 1 || event_kind[e] > 9) fail($sformatf("event %0d of kind %0d", e, event_kind[e]));
    end

    // core period from the sign-off plusarg, the case's own as a check
    core_period_fs = longint'(cfg[0]) * 1000;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_fs = longint'(period_ns * 1.0e6);
      if (core_period_fs != longint'(cfg[0]) * 1000)
        $display("note: core period %0d fs, the case was made for %0d ps", core_period_fs, cfg[0]);
    end else begin
      $display("note: no +period_ns, core period %0d ps from the case", cfg[0]);
    end
    if (core_period_fs < 2000) fail("core period below 2 ps");

    if (!$value$plusargs("stop_ns=%d", stop_ps)) stop_ps = 0;
    stop_ps = stop_ps * 1000;
    keep_going = $test$plusargs("keep_going");

    `RXC_TB_LOAD({case_dir, "cmd.hex"}, cmd_mem, commands)
    `RXC_TB_LOAD({case_dir, "win.hex"}, win_mem, windows)
    `RXC_TB_LOAD({case_dir, "exp.hex"}, exp_mem, windows * WINDOW_WORDS)

    // windows that count for the figures, their lines in lane order
    counted = 0;
    for (int n = 0; n < LANES; n++) previous[n] = -1;
    for (int w = 0; w < windows; w++) begin
      pin_ps[w] = 0;
      pin_lanes[w] = 0;
      if (win_mem[w][1]) begin
        for (int n = 0; n < LANES; n++) begin
          if (window_line(w, n) <= previous[n] || window_line(w, n) >= lane_lines)
            fail($sformatf("window %0d lane %0d line %0d out of order", w, n, window_line(w, n)));
          previous[n] = window_line(w, n);
        end
        counted_window[counted] = w;
        counted = counted + 1;
      end
    end

    loaded = 1'b1;
    wait (&lane_loaded);
    started = 1'b1;
  end

  // lanes
  for (genvar n = 0; n < LANES; n++) begin : lane
    logic [67:0] words [LANE_LINES];
    longint rise_ps;

    initial begin : load_lane
      int gap;
      wait (loaded);
      `RXC_TB_LOAD($sformatf("%slane%0d.hex", case_dir, n), words, lane_lines)

      // stream start of the first counted window, for the rate figure
      figure_first_line[n] = -1;
      figure_last_line[n] = -1;
      figure_first_ps[n] = 0;
      figure_last_ps[n] = 0;
      if (counted > 0) begin
        figure_last_line[n] = window_line(counted_window[counted - 1], n);
        figure_first_line[n] = window_line(counted_window[0], n);
        gap = 0;
        for (int i = figure_first_line[n]; i >= 0; i--) begin
          if (words[i][64]) begin
            if (gap >= 16) break;
            figure_first_line[n] = i;
            gap = 0;
          end else begin
            gap = gap + 1;
          end
        end
      end
      lane_loaded[n] = 1'b1;
    end

    initial begin : clock
      longint edge_fs;
      longint up_ps;
      longint down_ps;
      longint now_ps;
      wait (started);
      now_ps = 0;
      edge_fs = lane_first_ps[n] * 1000;
      forever begin
        up_ps = (edge_fs + 500) / 1000;
        down_ps = (edge_fs + lane_period_fs[n] / 2 + 500) / 1000;
        #((up_ps - now_ps) * 1ps);
        now_ps = up_ps;
        if (!lane_stopped(n, up_ps)) begin
          rise_ps = up_ps;
          lane_rclk[n] = 1'b1;
        end
        #((down_ps - now_ps) * 1ps);
        now_ps = down_ps;
        lane_rclk[n] = 1'b0;
        edge_fs = edge_fs + lane_period_fs[n];
      end
    end

    initial begin : stimulus
      int line;
      int pin_next;
      int window;
      longint drive_ps;
      wait (started);
      pin_next = 0;
      for (line = 0; line < lane_lines; line++) begin
        @(posedge lane_rclk[n]);
        drive_ps = rise_ps + data_delay_ps;
        #(data_delay_ps * 1ps);
        lane_valid[n] = words[line][64];
        lane_data[n] = words[line][63:0];
        if (line == figure_first_line[n]) figure_first_ps[n] = drive_ps;
        if (line == figure_last_line[n]) figure_last_ps[n] = drive_ps;
        while (pin_next < counted && window_line(counted_window[pin_next], n) == line) begin
          window = counted_window[pin_next];
          if (drive_ps > pin_ps[window]) pin_ps[window] = drive_ps;
          pin_lanes[window] = pin_lanes[window] + 1;
          pin_next = pin_next + 1;
        end
      end
      @(posedge lane_rclk[n]);
      #(data_delay_ps * 1ps);
      lane_valid[n] = 1'b0;
    end
  end

  // resets, the initial one included, as counts of overlapping requests
  initial begin : resets
    longint when [2 * EVENTS + 10];
    int target [2 * EVENTS + 10];
    int step [2 * EVENTS + 10];
    int active [1:5];
    int count;
    longint now_ps;
    longint swap_when;
    int swap_target;
    int swap_step;

    wait (started);
    count = 0;
    for (int k = 1; k <= 5; k++) begin
      active[k] = 0;
      when[count] = 0;
      target[count] = k;
      step[count] = 1;
      when[count + 1] = INITIAL_RESET_PS;
      target[count + 1] = k;
      step[count + 1] = -1;
      count = count + 2;
    end
    for (int e = 0; e < events; e++) begin
      if (event_kind[e] <= 5) begin
        when[count] = event_start[e];
        target[count] = event_kind[e];
        step[count] = 1;
        when[count + 1] = event_end[e];
        target[count + 1] = event_kind[e];
        step[count + 1] = -1;
        count = count + 2;
      end
    end

    // sort by time, an assertion ahead of a release at the same time
    for (int i = 1; i < count; i++) begin
      for (int j = i; j > 0; j--) begin
        if (when[j] < when[j - 1] || (when[j] == when[j - 1] && step[j] > step[j - 1])) begin
          swap_when = when[j];
          swap_target = target[j];
          swap_step = step[j];
          when[j] = when[j - 1];
          target[j] = target[j - 1];
          step[j] = step[j - 1];
          when[j - 1] = swap_when;
          target[j - 1] = swap_target;
          step[j - 1] = swap_step;
        end
      end
    end

    now_ps = 0;
    for (int i = 0; i < count; i++) begin
      #((when[i] - now_ps) * 1ps);
      now_ps = when[i];
      active[target[i]] = active[target[i]] + step[i];
      if (target[i] == 1) begin
        if (active[1] > 0 && core_rst_n !== 1'b0) begin
          core_fall_ps = now_ps;
          core_fell = 1'b1;
        end
        core_rst_n = active[1] == 0;
      end else begin
        lane_rst_n[target[i] - 2] = active[target[i]] == 0;
      end
    end
  end

  // results
  task automatic close_window(input longint edge_ps);
    longint latency_ps;
    longint cycles;
    if (bad_words > 0) begin
      $display("window %0d: header %h, words %h differ, first word %0d got %h expected %h mask %h",
               header_number, header_got, bad_set, bad_index, bad_got, bad_expected, bad_mask);
      windows_failed = windows_failed + 1;
      if (!keep_going) begin
        fail($sformatf("window %0d does not match", header_number));
        return;
      end
    end else if (skipped_count > 0) begin
      $display("window %0d ok at %0d ns, %0d window(s) before it dropped", header_number,
               ns(edge_ps), skipped_count);
    end else begin
      $display("window %0d ok at %0d ns", header_number, ns(edge_ps));
    end

    if (win_mem[current_window][1] && bad_words == 0) begin
      if (pin_lanes[current_window] != LANES) begin
        fail($sformatf("window %0d result before its last lane words", header_number));
        return;
      end
      latency_ps = edge_ps - pin_ps[current_window];
      cycles = (latency_ps * 1000 + core_period_fs - 1) / core_period_fs;
      if (cycles > latency_worst) latency_worst = cycles;
      counted_received = counted_received + 1;
    end

    next_window = current_window + 1;
    word_index = 0;
  endtask

  task automatic take_result(input logic [63:0] word, input longint edge_ps);
    logic [63:0] mask;
    logic [63:0] value;
    int j;
    int dropped;
    logic discarded;

    if (word_index == 0) begin
      j = next_window;
      while (j < windows && exp_mem[j * WINDOW_WORDS][15:0] !== word[15:0] && win_mem[j][0])
        j = j + 1;
      if (j >= windows) begin
        fail($sformatf("unexpected window %0d at %0d ns (header %h)", word[15:0], ns(edge_ps), word));
        return;
      end
      if (exp_mem[j * WINDOW_WORDS][15:0] !== word[15:0]) begin
        fail($sformatf("window %0d received at %0d ns, window %0d expected", word[15:0], ns(edge_ps),
                       exp_mem[j * WINDOW_WORDS][15:0]));
        return;
      end

      // expected windows dropped by the result fifo add to the count
      value = exp_mem[j * WINDOW_WORDS][63:0];
      dropped = int'(value[55:48]);
      discarded = value[46];
      for (int k = next_window; k < j; k++) begin
        dropped = dropped + int'(exp_mem[k * WINDOW_WORDS][55:48]) + 1;
        discarded = discarded | exp_mem[k * WINDOW_WORDS][46];
      end
      if (dropped > 255) dropped = 255;
      value[55:48] = 8'(dropped);
      value[46] = discarded;

      skipped_count = j - next_window;
      current_window = j;
      header_number = value[15:0];
      header_got = word;
      bad_words = 0;
      bad_set = '0;
    end else begin
      value = exp_mem[current_window * WINDOW_WORDS + word_index][63:0];
    end

    mask = exp_mem[current_window * WINDOW_WORDS + word_index][127:64];
    if (((word ^ value) & mask) !== 64'd0) begin
      if (bad_words == 0) begin
        bad_index = word_index;
        bad_got = word;
        bad_expected = value;
        bad_mask = mask;
      end
      bad_words = bad_words + 1;
      bad_set[word_index] = 1'b1;
    end

    word_index = word_index + 1;
    if (word_index == WINDOW_WORDS) close_window(edge_ps);
  endtask

  // core clock, commands, result stream; outputs are sampled just before
  // each rising edge, inputs change at the falling edge
  task automatic sample_edge(input longint edge_ps);
    if (edge_in_reset) begin
      if (cmd_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("cmd_ready %b res_valid %b during core reset at %0d ns", cmd_ready, res_valid,
                       ns(edge_ps)));
        return;
      end
      if (word_index != 0) begin
        fail($sformatf("window %0d cut off by core reset at %0d ns", header_number, ns(edge_ps)));
        return;
      end
      reset_applied = 1'b1;
    end
    if (reset_applied && ($isunknown(cmd_ready) || $isunknown(res_valid))) begin
      fail($sformatf("cmd_ready %b res_valid %b at %0d ns", cmd_ready, res_valid, ns(edge_ps)));
      return;
    end

    if (hold_pending && core_rst_n === 1'b1 && !core_fell
        && (res_valid !== 1'b1 || res_data !== held_data)) begin
      fail($sformatf("result changed while res_ready low at %0d ns", ns(edge_ps)));
      return;
    end
    core_fell = 1'b0;

    // the dut resets at an edge inside core reset, so nothing is transferred
    if (core_rst_n !== 1'b1) begin
      cmd_taken = 1'b0;
      hold_pending = 1'b0;
      valid_seen = 1'b0;
      return;
    end

    cmd_taken = cmd_valid && cmd_ready === 1'b1;
    hold_pending = res_valid === 1'b1 && !res_ready;
    valid_seen = hold_pending;
    held_data = res_data;
    if (res_valid === 1'b1 && res_ready) take_result(res_data, edge_ps);
  endtask

  task automatic drive_cycle(input longint cycle);
    if (cmd_taken) cmd_index = cmd_index + 1;
    if (cmd_index < commands && longint'(cmd_mem[cmd_index][95:64]) <= cycle) begin
      cmd_valid = 1'b1;
      cmd_data = cmd_mem[cmd_index][63:0];
    end else begin
      cmd_valid = 1'b0;
      cmd_data = '0;
    end
    if (waiting_host)
      res_ready = valid_seen;
    else
      res_ready = !(backpressure && cycle >= bp_start && (cycle - bp_start) % bp_period < bp_low);
  endtask

  initial begin : core
    longint cycle;
    longint cycle_fs;
    longint rise_ps;
    longint fall_ps;
    longint now_ps;
    wait (started);
    now_ps = 0;
    cycle_fs = 0;
    for (cycle = 0; ; cycle++) begin
      rise_ps = (cycle_fs + 500) / 1000;
      fall_ps = (cycle_fs + core_period_fs / 2 + 500) / 1000;
      #((rise_ps - now_ps) * 1ps);
      now_ps = rise_ps;

      // cycle 0 starts at time 0 without an edge, so that the resets that
      // fall at time 0 reach the flops before any clock edge does
      if (cycle > 0) begin
        sample_edge(rise_ps);
        core_clk = 1'b1;
        edge_in_reset = core_rst_n === 1'b0 && core_fall_ps < rise_ps;
      end
      #((fall_ps - now_ps) * 1ps);
      now_ps = fall_ps;
      core_clk = 1'b0;
      drive_cycle(cycle);
      cycle_fs = cycle_fs + core_period_fs;
    end
  end

  // end of the run
  task automatic finish_run();
    real rate;
    real slowest;
    if (word_index != 0) begin
      fail($sformatf("window %0d incomplete at %0d ns", header_number, ns(end_ps)));
      return;
    end
    if (windows_failed > 0) begin
      fail($sformatf("%0d window(s) do not match", windows_failed));
      return;
    end
    if (cmd_index < commands) begin
      fail($sformatf("%0d of %0d commands taken by %0d ns", cmd_index, commands, ns(end_ps)));
      return;
    end
    for (int k = next_window; k < windows; k++) begin
      if (!win_mem[k][0]) begin
        fail($sformatf("%0d of %0d windows received by %0d ns, window %0d missing", next_window, windows,
                       ns(end_ps), exp_mem[k * WINDOW_WORDS][15:0]));
        return;
      end
    end
    if (next_window < windows)
      $display("windows from %0d on not received, all may be dropped", exp_mem[next_window * WINDOW_WORDS][15:0]);

    if (figures) begin
      if (counted == 0) begin
        fail("figures requested but no window counts for them");
        return;
      end
      if (counted_received != counted) begin
        fail($sformatf("%0d of %0d counted windows received", counted_received, counted));
        return;
      end
      slowest = 0.0;
      for (int n = 0; n < LANES; n++) begin
        if (figure_last_ps[n] <= figure_first_ps[n]) begin
          fail($sformatf("no rate for lane %0d", n));
          return;
        end
        rate = 2.0e6 * (figure_last_line[n] - figure_first_line[n]) / (figure_last_ps[n] - figure_first_ps[n]);
        if (n == 0 || rate < slowest) slowest = rate;
      end
      $display("FIGURE lane_msps %.3f", slowest);
      if (latency_figure) $display("FIGURE latency_cycles %0d", latency_worst);
    end

    if (!ended) begin
      ended = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin : watchdog
    wait (started);
    if (stop_ps > 0 && stop_ps < end_ps) begin
      #(stop_ps * 1ps);
      if (!ended) begin
        ended = 1'b1;
        $display("BENCH STOP at %0d ns without failure, %0d of %0d windows checked", ns(stop_ps), next_window,
                 windows);
        $finish;
      end
    end else begin
      #(end_ps * 1ps);
      finish_run();
    end
  end

endmodule
