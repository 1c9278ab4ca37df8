// Formal harness of the lane clock mux with its rate sequencer, wired as in dsk_part with test_mode
// low. Every input is free in each solver step, the leg clocks included, so every phase ratio and
// duty cycle occurs unless HI_RISE_LIMIT and LO_RISE_LIMIT bound them. After a first reset that
// both leg clocks see for four rising edges, lane_rst_n may change in any step.

// Most rising edges of a clock of the given period that fit strictly inside a high phase of the
// given length. n edges span n - 1 periods, so n fit while (n - 1) periods are shorter than the
// phase. 0 when either figure is 0.
function automatic int rises_within(int phase, int period);
  return (phase == 0 || period == 0) ? 0 : (phase + period - 1) / period;
endfunction

module dsk_mux_formal #(
  // Lane periods of a speed grade in ps, 0 for none, and the longest high phase that the PHY may
  // give either lane clock, in percent of its period
  parameter int LANE_HI_PERIOD = 0,
  parameter int LANE_LO_PERIOD = 0,
  parameter int DUTY_MAX_PCT   = 60,
  // Most rising edges of lclk_hi within a high phase of lclk_lo, 0 for no limit
  parameter int HI_RISE_LIMIT  = rises_within(LANE_LO_PERIOD * DUTY_MAX_PCT, LANE_HI_PERIOD * 100),
  // Most rising edges of lclk_lo within a high phase of lclk_hi, 0 for no limit
  parameter int LO_RISE_LIMIT  = rises_within(LANE_HI_PERIOD * DUTY_MAX_PCT, LANE_LO_PERIOD * 100),
  parameter bit WITNESS        = 1'b0
) (
  (* gclk *) input logic global_clock,
  input  logic lclk_hi,
  input  logic lclk_lo,
  input  logic scan_clk,
  input  logic lane_rst_n,
  input  logic rate_hi,
  input  logic halted_q,
  input  logic vld_q,
  input  logic cu_vld,
  input  logic pending_any
);

  // Mux, lane reset and sequencer
  logic clk_lane;
  logic en_hi;
  logic en_lo;
  logic sel_hi;
  logic lane_rst;
  logic rate_cur;
  logic rate_out;
  logic rate_status;
  logic busy;
  logic hold_cu;
  logic reload_req;

  dsk_clk_mux u_clk_mux (
    .lclk_hi    (lclk_hi),
    .lclk_lo    (lclk_lo),
    .scan_clk   (scan_clk),
    .test_mode  (1'b0),
    .lane_rst_n (lane_rst_n),
    .sel_hi     (sel_hi),
    .clk_lane   (clk_lane),
    .en_hi      (en_hi),
    .en_lo      (en_lo)
  );

  dsk_rst_sync u_lane_rst (
    .clk         (clk_lane),
    .rst_n_async (lane_rst_n),
    .test_mode   (1'b0),
    .rst         (lane_rst)
  );

  dsk_rate_seq u_rate_seq (
    .clk         (clk_lane),
    .rst         (lane_rst),
    .rate_hi     (rate_hi),
    .halted_q    (halted_q),
    .vld_q       (vld_q),
    .cu_vld      (cu_vld),
    .pending_any (pending_any),
    .en_hi       (en_hi),
    .en_lo       (en_lo),
    .sel_hi      (sel_hi),
    .rate_cur    (rate_cur),
    .rate_out    (rate_out),
    .rate_status (rate_status),
    .busy        (busy),
    .hold_cu     (hold_cu),
    .reload_req  (reload_req)
  );

  // Gate outputs and enable latches
  logic gated_hi;
  logic gated_lo;
  logic latch_hi;
  logic latch_lo;

  assign gated_hi = u_clk_mux.gated_hi;
  assign gated_lo = u_clk_mux.gated_lo;
  assign latch_hi = u_clk_mux.u_gate_hi.u_gate.enable_q;
  assign latch_lo = u_clk_mux.u_gate_lo.u_gate.enable_q;

  // Previous step
  logic started = 1'b0;
  logic lclk_hi_q;
  logic lclk_lo_q;
  logic clk_lane_q;
  logic en_hi_q;
  logic en_lo_q;
  logic gated_hi_q;
  logic gated_lo_q;

  always_ff @(posedge global_clock) begin
    started    <= 1'b1;
    lclk_hi_q  <= lclk_hi;
    lclk_lo_q  <= lclk_lo;
    clk_lane_q <= clk_lane;
    en_hi_q    <= en_hi;
    en_lo_q    <= en_lo;
    gated_hi_q <= gated_hi;
    gated_lo_q <= gated_lo;
  end

  // The first step has no previous one, so it counts no edge.
  logic hi_rise;
  logic lo_rise;
  logic lane_rise;

  assign hi_rise   = started && lclk_hi && !lclk_hi_q;
  assign lo_rise   = started && lclk_lo && !lclk_lo_q;
  assign lane_rise = started && clk_lane && !clk_lane_q;

  // First reset. Four rising edges of a leg clock assert its leg reset, clear the enable and leave
  // the gate's latch closed at 0.
  logic [2:0] reset_rises_hi = '0;
  logic [2:0] reset_rises_lo = '0;
  logic       armed = 1'b0;

  always_ff @(posedge global_clock) begin
    if (hi_rise && reset_rises_hi != 3'd4) begin
      reset_rises_hi <= reset_rises_hi + 3'd1;
    end
    if (lo_rise && reset_rises_lo != 3'd4) begin
      reset_rises_lo <= reset_rises_lo + 3'd1;
    end
    if (reset_rises_hi == 3'd4 && reset_rises_lo == 3'd4) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    if (!armed) begin
      assume (!lane_rst_n);
    end
  end

  // Rising edges of each leg clock since the other leg's enable fell, up to three. An edge counts
  // only if the enable was already low before it, as a flop on that clock would sample it.
  logic [1:0] hi_rises_lo_shut;
  logic [1:0] hi_rises_lo_shut_q = '0;
  logic [1:0] lo_rises_hi_shut;
  logic [1:0] lo_rises_hi_shut_q = '0;

  always_comb begin
    hi_rises_lo_shut = hi_rises_lo_shut_q;
    if (en_lo) begin
      hi_rises_lo_shut = '0;
    end else if (hi_rise && !en_lo_q && hi_rises_lo_shut_q != 2'd3) begin
      hi_rises_lo_shut = hi_rises_lo_shut_q + 2'd1;
    end

    lo_rises_hi_shut = lo_rises_hi_shut_q;
    if (en_hi) begin
      lo_rises_hi_shut = '0;
    end else if (lo_rise && !en_hi_q && lo_rises_hi_shut_q != 2'd3) begin
      lo_rises_hi_shut = lo_rises_hi_shut_q + 2'd1;
    end
  end

  // Rising edges of each leg clock with the other leg's gate output low throughout, up to three
  logic [1:0] hi_rises_gate_lo_low;
  logic [1:0] hi_rises_gate_lo_low_q = '0;
  logic [1:0] lo_rises_gate_hi_low;
  logic [1:0] lo_rises_gate_hi_low_q = '0;

  always_comb begin
    hi_rises_gate_lo_low = hi_rises_gate_lo_low_q;
    if (gated_lo) begin
      hi_rises_gate_lo_low = '0;
    end else if (hi_rise && hi_rises_gate_lo_low_q != 2'd3) begin
      hi_rises_gate_lo_low = hi_rises_gate_lo_low_q + 2'd1;
    end

    lo_rises_gate_hi_low = lo_rises_gate_hi_low_q;
    if (gated_hi) begin
      lo_rises_gate_hi_low = '0;
    end else if (lo_rise && lo_rises_gate_hi_low_q != 2'd3) begin
      lo_rises_gate_hi_low = lo_rises_gate_hi_low_q + 2'd1;
    end
  end

  // Rising edges of each leg clock within the current high phase of the other, up to three. An edge
  // in the same step as the other clock's rise is not inside its high phase.
  logic [1:0] hi_rises_lo_high;
  logic [1:0] hi_rises_lo_high_q = '0;
  logic [1:0] lo_rises_hi_high;
  logic [1:0] lo_rises_hi_high_q = '0;

  always_comb begin
    hi_rises_lo_high = hi_rises_lo_high_q;
    if (!lclk_lo || lo_rise) begin
      hi_rises_lo_high = '0;
    end else if (hi_rise && hi_rises_lo_high_q != 2'd3) begin
      hi_rises_lo_high = hi_rises_lo_high_q + 2'd1;
    end

    lo_rises_hi_high = lo_rises_hi_high_q;
    if (!lclk_hi || hi_rise) begin
      lo_rises_hi_high = '0;
    end else if (lo_rise && lo_rises_hi_high_q != 2'd3) begin
      lo_rises_hi_high = lo_rises_hi_high_q + 2'd1;
    end
  end

  always_ff @(posedge global_clock) begin
    hi_rises_lo_shut_q     <= hi_rises_lo_shut;
    lo_rises_hi_shut_q     <= lo_rises_hi_shut;
    hi_rises_gate_lo_low_q <= hi_rises_gate_lo_low;
    lo_rises_gate_hi_low_q <= lo_rises_gate_hi_low;
    hi_rises_lo_high_q     <= hi_rises_lo_high;
    lo_rises_hi_high_q     <= lo_rises_hi_high;
  end

  // Leg clocks, within the duty cycle that the specification asks of the PHY (Clocks and modes,
  // Lane clock mux). With each lane clock high for at most 60% of its period, a high phase of
  // lclk_lo (750 ps at 6.4 Gb/s, 857 ps at 5.6) is shorter than the two lclk_hi periods that three
  // of its rising edges span, so it holds at most two of them. A high phase of lclk_hi (375 or
  // 428 ps) holds at most one rising edge of lclk_lo. The gates tasks assume these two counts and no
  // timing, so they cover every duty cycle and phase that the counts admit.
  localparam bit LIMITED = HI_RISE_LIMIT != 0 && LO_RISE_LIMIT != 0;

  // The edge counters below stop at three, and the interlock keeps the gates apart only while no
  // high phase holds three rising edges of the other clock, so a grade whose periods allow more
  // cannot be proved here.
  if (HI_RISE_LIMIT > 2 || LO_RISE_LIMIT > 2) begin : limits_too_wide
    $error("dsk_mux_formal: %0d and %0d rising edges within a high phase exceed the interlock's two",
           HI_RISE_LIMIT, LO_RISE_LIMIT);
  end
  if ((LANE_HI_PERIOD != 0 || LANE_LO_PERIOD != 0) && !LIMITED) begin : periods_without_limits
    $error("dsk_mux_formal: lane periods %0d and %0d ps give no edge limits",
           LANE_HI_PERIOD, LANE_LO_PERIOD);
  end

  always_comb begin
    if (HI_RISE_LIMIT != 0) begin
      assume (hi_rises_lo_high <= 2'(HI_RISE_LIMIT));
    end
    if (LO_RISE_LIMIT != 0) begin
      assume (lo_rises_hi_high <= 2'(LO_RISE_LIMIT));
    end
  end

  // Interlock, for every phase ratio
  always_comb begin
    if (armed) begin
      enables_apart: assert (!(en_hi && en_lo));
      hi_enable_waits: assert (!en_hi || hi_rises_lo_shut >= 2'd2);
      lo_enable_waits: assert (!en_lo || lo_rises_hi_shut >= 2'd2);
      hi_gate_waits: assert (!(gated_hi && !gated_hi_q) || hi_rises_lo_shut == 2'd3);
      lo_gate_waits: assert (!(gated_lo && !gated_lo_q) || lo_rises_hi_shut == 2'd3);
    end
  end

  // Gate outputs, for leg clocks within the limits
  always_comb begin
    if (armed && LIMITED) begin
      gates_apart: assert (!(gated_hi && gated_lo));
      hi_gate_after_lo: assert (!(gated_hi && !gated_hi_q)
                                || hi_rises_gate_lo_low >= 2'(3 - HI_RISE_LIMIT));
      lo_gate_after_hi: assert (!(gated_lo && !gated_lo_q)
                                || lo_rises_gate_hi_low >= 2'(3 - LO_RISE_LIMIT));
    end
    if (armed && HI_RISE_LIMIT == 1 && LO_RISE_LIMIT == 1) begin
      latches_apart: assert (!(latch_hi && latch_lo));
    end
  end

  // Both gates high at once, reachable only without a limit on the leg clocks
  always_comb begin
    if (armed && HI_RISE_LIMIT == 0 && LO_RISE_LIMIT == 0) begin
      gates_overlap: cover (gated_hi && gated_lo);
    end
  end

  // A rate switch to the low leg and back, after the sequencer's own reset. The witness task
  // claims that it never happens and must fail, which shows that the assumptions leave both
  // switches open.
  logic sequencer_reset = 1'b0;
  logic switched_low = 1'b0;
  logic switched_back = 1'b0;

  always_ff @(posedge global_clock) begin
    if (armed && lane_rise && lane_rst) begin
      sequencer_reset <= 1'b1;
    end
    if (sequencer_reset && lane_rise && !lane_rst && reload_req && !sel_hi) begin
      switched_low <= 1'b1;
    end
    if (switched_low && lane_rise && !lane_rst && reload_req && sel_hi) begin
      switched_back <= 1'b1;
    end
  end

  always_comb begin
    if (WITNESS) begin
      no_round_trip: assert (!switched_back);
    end
  end

endmodule
