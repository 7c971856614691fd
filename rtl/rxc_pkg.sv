package rxc_pkg;

  // lanes and blocks
  localparam int LANES = 4;
  localparam int BINS = 32;
  localparam int TONES = 8;
  localparam int BIN_BITS = 23;
  localparam int MAC_UNITS = 2;

  // lane buffer
  localparam int BUFFER_DEPTH = 48;
  localparam int OVERFLOW_MARK = 44;
  localparam int STREAM_GAP_CYCLES = 16;

  // deskew control
  localparam int LIMIT_FIRST_CYCLES = 128;
  localparam int LIMIT_RUN_CYCLES = 192;
  localparam int QUIET_CYCLES = 256;
  localparam int RELEASE_II_CYCLES = 80;

  // partition schedule, counted from rel_valid at the partition input
  localparam int CT_LAST_CYCLES = 72;
  localparam int PASS_START_CYCLES = 80;

  // windows and results
  localparam int MAX_WINDOW_BLOCKS = 42;
  localparam int WINDOW_QUEUE_DEPTH = 4;
  localparam int RESULT_FIFO_DEPTH = 40;

  // scan
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_WIDTH = LANES * LANE_CHAINS + TOP_CHAINS;

  // command codes
  localparam logic [7:0] OP_WINDOW = 8'h10;
  localparam logic [7:0] OP_COEF = 8'h20;
  localparam logic [7:0] OP_KERNEL = 8'h30;
  localparam logic [7:0] OP_SWAP = 8'h40;
  localparam logic [7:0] OP_ENABLE = 8'h50;
  localparam logic [7:0] HEADER_MARK = 8'hA5;

  // buffer pointers cross as gray(count + 16)
  localparam int POINTER_BITS = 7;

  function automatic logic [POINTER_BITS-1:0] gray_code(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_value(input logic [POINTER_BITS-1:0] code);
    logic [POINTER_BITS-1:0] value;
    value[POINTER_BITS-1] = code[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ code[bit_index];
    end
    return value;
  endfunction

endpackage
