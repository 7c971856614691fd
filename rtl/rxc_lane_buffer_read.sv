module rxc_lane_buffer_read
  import rxc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [POINTER_BITS-1:0]       write_gray,
  input  logic                          lane_rst_n,
  input  logic [BUFFER_DEPTH-1:0][63:0] entry_data,
  input  logic [BUFFER_DEPTH-1:0]       entry_flag,
  output logic [POINTER_BITS-1:0]       read_gray,
  input  logic                          lane_enable,
  input  logic                          rel_valid,
  input  logic                          drop,
  output logic                          st_ready,
  output logic                          st_first,
  output logic                          st_exit,
  output logic                          sample_valid,
  output logic [4:0]                    sample_index,
  output logic                          block_first,
  output logic [63:0]                   word
);

  typedef enum logic [1:0] {
    DISCARD,
    START,
    RUN
  } state_t;

  // port capture
  logic enable_q;
  logic release_q;
  logic drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      release_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      enable_q <= lane_enable;
      release_q <= rel_valid;
      drop_q <= drop;
    end
  end

  // lane side pointer and reset level
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_code;
  logic                    lane_active;

  rxc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_sync (
    .clk(clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

  rxc_sync #(
    .WIDTH(1)
  ) u_reset_sync (
    .clk(clk),
    .d(lane_rst_n),
    .q(lane_active)
  );

  always_ff @(posedge clk) begin
    write_code <= gray_value(write_gray_sync);
  end

  // read pointer, count 0 to 95 held as entry and code (count + 16)
  logic [5:0]              read_index;
  logic [POINTER_BITS-1:0] read_code;
  logic [7:0]              difference;
  logic [6:0]              available;

  assign difference = {1'b0, write_code} - {1'b0, read_code};
  assign available = difference[7] ? 7'(difference + 8'd96) : difference[6:0];

  // start flags of the next 16 words, registered, so decisions wait one cycle after a move
  logic [2*BUFFER_DEPTH-1:0] flags_twice;
  logic [15:0]               flags_ahead;
  logic [15:0]               held;
  logic [15:0]               view_flags;
  logic [6:0]                view_available;
  logic                      moved;

  assign flags_twice = {entry_flag, entry_flag};
  assign flags_ahead = flags_twice[7'(read_index) +: 16];

  for (genvar position = 0; position < 16; position++) begin : g_held
    assign held[position] = (available > 7'(position));
  end

  always_ff @(posedge clk) begin
    view_flags <= flags_ahead & held;
    view_available <= available;
  end

  logic fresh;
  logic head_flag;
  logic later_flag;
  logic block_flag;
  logic overflow;
  logic offer_first;
  logic offer_next;

  assign fresh = !moved;
  assign head_flag = view_flags[0];
  assign later_flag = |view_flags[15:1];
  assign block_flag = |view_flags[11:0];
  assign overflow = (view_available >= 7'(OVERFLOW_MARK));
  assign offer_first = (view_available >= 7'd16) && !later_flag && !overflow;
  assign offer_next = (view_available >= 7'd12) && !block_flag && !overflow;

  // lockstep state
  state_t state;
  state_t state_next;
  logic   busy;
  logic   take;
  logic   skip;
  logic   exit_now;
  logic   flush;
  logic   flush_pending;
  logic   step;

  assign take = release_q && st_ready && !drop_q && lane_active;

  always_comb begin
    state_next = state;
    skip = 1'b0;
    exit_now = 1'b0;
    if (!lane_active) begin
      state_next = DISCARD;
      exit_now = (state == RUN);
    end else begin
      case (state)
        DISCARD: begin
          if (!busy && fresh && (view_available != 7'd0)) begin
            if (head_flag && enable_q) begin
              state_next = START;
            end else begin
              skip = 1'b1;
            end
          end
        end
        START: begin
          if (take) begin
            state_next = RUN;
          end else if (!busy && fresh && (overflow || later_flag)) begin
            state_next = DISCARD;
            skip = 1'b1;
          end
        end
        default: begin
          if (drop_q) begin
            state_next = DISCARD;
          end else if (take) begin
            state_next = RUN;
          end else if (!busy && fresh && (overflow || block_flag)) begin
            state_next = DISCARD;
            exit_now = 1'b1;
          end
        end
      endcase
    end
  end

  // block read-out, one word every two samples
  logic block_first_held;

  assign sample_valid = take || busy;
  assign block_first = busy ? block_first_held : (state == START);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sample_index <= '0;
      block_first_held <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
      sample_index <= 5'd1;
      block_first_held <= (state == START);
    end else if (busy) begin
      busy <= (sample_index != 5'd31);
      sample_index <= sample_index + 5'd1;
    end
  end

  assign step = (sample_valid && !sample_index[0] && (block_first || (sample_index >= 5'd8))) || skip;

  // while the lane is reset the pointer follows the write pointer, after any block in flight
  assign flush = !busy && (!lane_active || flush_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= busy && (flush_pending || !lane_active);
    end
  end

  // candidates are formed from registers, the decision only selects
  logic [5:0]              step_index;
  logic [POINTER_BITS-1:0] step_code;
  logic [5:0]              flush_index;
  logic [5:0]              next_index;
  logic [POINTER_BITS-1:0] next_code;

  assign step_index = (read_index == 6'(BUFFER_DEPTH - 1)) ? 6'd0 : read_index + 6'd1;
  assign step_code = (read_code == 7'd111) ? 7'd16 : read_code + 7'd1;
  assign flush_index = (write_code >= 7'd64) ? 6'(write_code - 7'd64) : 6'(write_code - 7'd16);
  assign next_index = flush ? flush_index : (step ? step_index : read_index);
  assign next_code = flush ? write_code : (step ? step_code : read_code);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      read_code <= 7'd16;
      read_gray <= gray_code(7'd16);
      moved <= 1'b1;
      state <= DISCARD;
      st_ready <= 1'b0;
      st_first <= 1'b0;
      st_exit <= 1'b0;
    end else begin
      read_index <= next_index;
      read_code <= next_code;
      read_gray <= gray_code(next_code);
      moved <= flush || step;
      state <= state_next;
      st_ready <= lane_active && !drop_q && !take && !busy && fresh && !flush && !step
                  && (((state_next == START) && offer_first) || ((state_next == RUN) && (state == RUN) && offer_next));
      st_first <= (state_next == START);
      st_exit <= exit_now;
    end
  end

  // word read-out, select and output registered in the core domain
  logic word_clk;

  rxc_clock_gate u_word_gate (
    .clk(clk),
    .enable(available != 7'd0),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= entry_data[read_index];
  end

  // the read pointer never passes the write pointer, and only an idle lane offers
  always_ff @(posedge clk) begin
    if (rst_n && lane_active && !flush) begin
      assert (available <= 7'(BUFFER_DEPTH));
    end
    if (rst_n && st_ready) begin
      assert (!busy && (state != DISCARD));
    end
  end

endmodule
