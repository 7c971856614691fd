module rxc_result
  import rxc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       tone_valid,
  input  logic [LANES-1:0][2:0]  tone,
  input  logic [LANES-1:0][63:0] tone_data,
  input  logic                   header_load,
  input  logic [15:0]            header_number,
  input  logic [15:0]            header_first,
  input  logic [5:0]             header_length,
  input  logic [LANES-1:0]       header_lanes,
  input  logic                   header_set,
  input  logic                   header_mixed,
  input  logic [2:0]             windows_dropped,
  input  logic                   write_discarded,
  output logic [63:0]            res_data,
  output logic                   res_valid,
  input  logic                   res_ready
);

  // the output register holds the last of the 40 words
  localparam int ENTRIES = RESULT_FIFO_DEPTH - 1;
  localparam int WINDOW_WORDS = 1 + LANES * TONES;

  typedef struct packed {
    logic [15:0]      number;
    logic [15:0]      first;
    logic [5:0]       length;
    logic [LANES-1:0] lanes;
    logic             set;
    logic             mixed;
  } info_t;

  info_t       info_q [2];
  info_t       info_in;
  logic        info_write_q;
  logic        info_read_q;
  logic [1:0]  info_count_q;
  info_t       header_q;
  logic [7:0]  header_dropped_q;
  logic        header_discarded_q;
  logic [7:0]  dropped_q;
  logic        discarded_q;

  logic [63:0] stage_q [LANES];
  logic        capture_q;
  logic [2:0]  capture_tone_q;
  logic        accepting_q;
  logic        pushing_q;
  logic [1:0]  push_lane_q;

  logic [63:0] entry_data [ENTRIES];
  logic        entry_header [ENTRIES];
  logic [5:0]  write_q;
  logic [5:0]  read_q;
  logic [5:0]  entries_q;
  logic [5:0]  words_q;
  logic        header_sent_q;

  logic        stage_clk;
  logic        output_clk;
  logic        window_start;
  logic        room;
  logic        accept;
  logic        merge_drop;
  logic        push;
  logic        push_header;
  logic [63:0] push_data;
  logic [3:0]  dropped_now;
  logic [8:0]  dropped_sum;
  logic        load;
  logic        header_next;
  logic        pop;
  logic        taken;
  logic [63:0] header_word;

  // header information of windows whose results are still to come
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write_q <= 1'b0;
      info_read_q <= 1'b0;
      info_count_q <= '0;
    end else begin
      if (header_load) begin
        info_write_q <= !info_write_q;
      end
      if (window_start) begin
        info_read_q <= !info_read_q;
      end
      info_count_q <= info_count_q + 2'(header_load) - 2'(window_start);
    end
  end

  assign info_in.number = header_number;
  assign info_in.first = header_first;
  assign info_in.length = header_length;
  assign info_in.lanes = header_lanes;
  assign info_in.set = header_set;
  assign info_in.mixed = header_mixed;

  always_ff @(posedge clk) begin
    if (header_load) begin
      info_q[info_write_q] <= info_in;
    end
  end

  // tone capture
  rxc_clock_gate u_stage_gate (
    .clk(clk),
    .enable(tone_valid[0]),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int n = 0; n < LANES; n++) begin
      stage_q[n] <= tone_data[n];
    end
    capture_tone_q <= tone[0];
  end

  // accept or drop the whole window at its first tone
  assign window_start = capture_q && capture_tone_q == '0;
  assign room = words_q <= 6'(RESULT_FIFO_DEPTH - WINDOW_WORDS);
  assign accept = capture_q && (window_start ? room : accepting_q);
  assign merge_drop = window_start && !room;
  assign push = accept || pushing_q;
  assign push_header = accept && window_start;
  assign push_data = stage_q[pushing_q ? push_lane_q : 2'd0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      accepting_q <= 1'b0;
      pushing_q <= 1'b0;
      push_lane_q <= '0;
    end else begin
      capture_q <= tone_valid[0];
      if (window_start) begin
        accepting_q <= room;
      end
      if (accept) begin
        pushing_q <= 1'b1;
        push_lane_q <= 2'd1;
      end else if (pushing_q) begin
        push_lane_q <= push_lane_q + 2'd1;
        if (push_lane_q == 2'(LANES - 1)) begin
          pushing_q <= 1'b0;
        end
      end
    end
  end

  // dropped windows and discarded writes, taken by the header
  assign dropped_now = 4'(windows_dropped) + 4'(merge_drop);
  assign dropped_sum = 9'(dropped_q) + 9'(dropped_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= '0;
      discarded_q <= 1'b0;
    end else if (push_header) begin
      dropped_q <= 8'(dropped_now);
      discarded_q <= write_discarded;
    end else begin
      dropped_q <= dropped_sum[8] ? 8'hff : dropped_sum[7:0];
      discarded_q <= discarded_q || write_discarded;
    end
  end

  always_ff @(posedge clk) begin
    if (push_header) begin
      header_q <= info_q[info_read_q];
      header_dropped_q <= dropped_q;
      header_discarded_q <= discarded_q;
    end
  end

  assign header_word = {HEADER_MARK, header_dropped_q, 1'b0, header_discarded_q,
                        header_q.mixed, header_q.set, header_q.lanes, 2'b00,
                        header_q.length, header_q.first, header_q.number};

  // fifo entries
  // the header is held in its own register and flagged on the word after it
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data_q;
    logic        flag_q;

    rxc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_q == 6'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      flag_q <= push_header;
    end

    assign entry_data[i] = data_q;
    assign entry_header[i] = flag_q;
  end

  // output register
  assign taken = res_valid && res_ready;
  assign load = (!res_valid || res_ready) && entries_q != '0;
  assign header_next = entry_header[read_q] && !header_sent_q;
  assign pop = load && !header_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      entries_q <= '0;
      words_q <= '0;
      header_sent_q <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      if (push) begin
        write_q <= write_q == 6'(ENTRIES - 1) ? 6'd0 : write_q + 6'd1;
      end
      if (pop) begin
        read_q <= read_q == 6'(ENTRIES - 1) ? 6'd0 : read_q + 6'd1;
      end
      entries_q <= entries_q + 6'(push) - 6'(pop);
      words_q <= words_q + 6'(push) + 6'(push_header) - 6'(taken);
      if (load) begin
        header_sent_q <= header_next;
      end
      res_valid <= load || (res_valid && !res_ready);
    end
  end

  rxc_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= header_next ? header_word : entry_data[read_q];
  end

  lanes_together: assert property (@(posedge clk) disable iff (!rst_n)
    tone_valid == '0 || (tone_valid == '1 && tone[1] == tone[0] && tone[2] == tone[0]
                         && tone[3] == tone[0]));

  info_room: assert property (@(posedge clk) disable iff (!rst_n)
    !header_load || info_count_q < 2'd2 || window_start);

  header_known: assert property (@(posedge clk) disable iff (!rst_n)
    !window_start || info_count_q != '0);

  tones_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && pushing_q));

  entries_bound: assert property (@(posedge clk) disable iff (!rst_n)
    !push || entries_q < 6'(ENTRIES) || pop);

endmodule
