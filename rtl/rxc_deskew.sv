module rxc_deskew
  import rxc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] st_ready,
  input  logic [LANES-1:0] st_first,
  input  logic [LANES-1:0] st_exit,
  output logic [LANES-1:0] rel_valid,
  output logic [LANES-1:0] drop,
  output logic             release_now,
  output logic             released,
  output logic             released_first,
  output logic [15:0]      block,
  output logic             went_idle
);

  // a lane's status needs a few cycles to show a release, so offers from
  // running lanes are ignored for this long after each release
  localparam int STALE_CYCLES = 8;

  logic [LANES-1:0] ready_q;
  logic [LANES-1:0] first_q;
  logic [LANES-1:0] exit_q;
  logic [LANES-1:0] members_q;
  logic [8:0]       since_release_q;
  logic [7:0]       since_offer_q;

  logic [LANES-1:0] live;
  logic [LANES-1:0] offer_start;
  logic [LANES-1:0] offer_run;
  logic             idle;
  logic             stale;
  logic             spaced;
  logic             waiting;
  logic             start_release;
  logic             run_all;
  logic             run_late;
  logic             run_release;
  logic             quiet;
  logic [LANES-1:0] members_next;
  logic [LANES-1:0] rel_next;
  logic [LANES-1:0] drop_next;

  // lane status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      first_q <= '0;
      exit_q <= '0;
    end else begin
      ready_q <= st_ready;
      first_q <= st_first;
      exit_q <= st_exit;
    end
  end

  // offers
  assign live = members_q & ~exit_q;
  assign idle = members_q == '0;
  assign stale = since_release_q < 9'(STALE_CYCLES);
  assign spaced = since_release_q >= 9'(RELEASE_II_CYCLES);
  assign offer_start = ready_q & first_q;
  assign offer_run = stale ? '0 : live & ready_q;
  assign waiting = idle ? offer_start != '0 : offer_run != '0;

  // rule 1: block 0 to the lanes in start
  assign start_release = idle && offer_start != '0 && spaced
                         && ((lane_enable & ~offer_start) == '0
                             || since_offer_q >= 8'(LIMIT_FIRST_CYCLES));

  // rules 2 and 3: next block to the running lanes
  assign run_all = !idle && live != '0 && offer_run == live;
  assign run_late = !idle && offer_run != '0 && since_offer_q >= 8'(LIMIT_RUN_CYCLES);
  assign run_release = (run_all || run_late) && spaced;
  assign quiet = !idle && live != '0 && offer_run == '0
                 && since_release_q >= 9'(QUIET_CYCLES);

  assign release_now = start_release || run_release;

  always_comb begin
    members_next = live;
    rel_next = '0;
    drop_next = '0;
    if (start_release) begin
      members_next = offer_start;
      rel_next = offer_start;
    end else if (run_release) begin
      members_next = offer_run;
      rel_next = offer_run;
      drop_next = live & ~offer_run;
    end else if (quiet) begin
      members_next = '0;
      drop_next = live;
    end
  end

  // group state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      members_q <= '0;
      rel_valid <= '0;
      drop <= '0;
      released <= 1'b0;
      released_first <= 1'b0;
      block <= '0;
      went_idle <= 1'b0;
    end else begin
      members_q <= members_next;
      rel_valid <= rel_next;
      drop <= drop_next;
      released <= release_now;
      went_idle <= !idle && members_next == '0;
      if (release_now) begin
        released_first <= start_release;
        block <= start_release ? 16'd0 : block + 16'd1;
      end
    end
  end

  // timers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_release_q <= 9'(QUIET_CYCLES);
      since_offer_q <= '0;
    end else begin
      if (release_now) begin
        since_release_q <= 9'd1;
      end else if (since_release_q < 9'(QUIET_CYCLES)) begin
        since_release_q <= since_release_q + 9'd1;
      end
      if (release_now || !waiting || drop_next != '0) begin
        since_offer_q <= '0;
      end else if (since_offer_q != 8'hff) begin
        since_offer_q <= since_offer_q + 8'd1;
      end
    end
  end

  release_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !release_now || since_release_q >= 9'(RELEASE_II_CYCLES));

  release_or_drop: assert property (@(posedge clk) disable iff (!rst_n)
    (rel_next & drop_next) == '0);

endmodule
