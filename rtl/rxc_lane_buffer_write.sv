module rxc_lane_buffer_write
  import rxc_pkg::*;
(
  input  logic                                clk,
  input  logic                                pointer_rst_n,
  input  logic                                stream_rst_n,
  input  logic                                scan_en,
  input  logic [63:0]                         lane_data,
  input  logic                                lane_valid,
  input  logic [POINTER_BITS-1:0]             read_gray,
  output logic [POINTER_BITS-1:0]             write_gray,
  output logic [BUFFER_DEPTH-1:0][63:0]       entry_data,
  output logic [BUFFER_DEPTH-1:0]             entry_flag
);

  // port capture
  logic [63:0] data;
  logic        valid;

  always_ff @(posedge clk) begin
    data <= lane_data;
    valid <= lane_valid;
  end

  // stream detection
  logic [4:0] gap;
  logic       gap_done;
  logic       in_stream;
  logic       accept;
  logic       full;
  logic       write;

  assign gap_done = (gap == 5'(STREAM_GAP_CYCLES));
  assign accept = stream_rst_n && valid && (gap_done || in_stream);
  assign write = accept && !full;

  // a word dropped on a full buffer ends its stream, so that no stream has a hole
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      gap <= '0;
      in_stream <= 1'b0;
    end else if (valid) begin
      gap <= '0;
      in_stream <= (gap_done || in_stream) && !full;
    end else if (!gap_done) begin
      gap <= gap + 5'd1;
    end
  end

  // write pointer, count 0 to 95 held as lap and entry
  logic                    write_lap;
  logic [5:0]              write_index;
  logic                    next_lap;
  logic [5:0]              next_index;
  logic [POINTER_BITS-1:0] write_code;
  logic [POINTER_BITS-1:0] next_code;

  assign next_lap = write_lap ^ (write_index == 6'(BUFFER_DEPTH - 1));
  assign next_index = (write_index == 6'(BUFFER_DEPTH - 1)) ? 6'd0 : write_index + 6'd1;
  assign write_code = 7'(write_index) + (write_lap ? 7'd64 : 7'd16);
  assign next_code = 7'(next_index) + (next_lap ? 7'd64 : 7'd16);

  always_ff @(posedge clk) begin
    if (!pointer_rst_n) begin
      write_lap <= 1'b0;
      write_index <= '0;
      write_gray <= gray_code(7'd16);
    end else if (write) begin
      write_lap <= next_lap;
      write_index <= next_index;
      write_gray <= gray_code(next_code);
    end
  end

  // fill level against the synchronized read pointer
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_code;
  logic [7:0]              difference;
  logic [6:0]              count;

  rxc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_sync (
    .clk(clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign read_code = gray_value(read_gray_sync);
  assign difference = {1'b0, write_code} - {1'b0, read_code};
  assign count = difference[7] ? 7'(difference + 8'd96) : difference[6:0];
  assign full = (count >= 7'(BUFFER_DEPTH));

  // entries
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored_data;
    logic        stored_flag;

    rxc_clock_gate u_gate (
      .clk(clk),
      .enable(write && (write_index == 6'(entry))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= data;
      stored_flag <= gap_done;
    end

    assign entry_data[entry] = stored_data;
    assign entry_flag[entry] = stored_flag;
  end

endmodule
