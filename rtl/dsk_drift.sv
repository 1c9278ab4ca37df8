// After a clean group its pins are walked one per cycle, and where the early count at offset k and the
// late count at offset 15 - k differ by more than the threshold, the pin's code steps by one toward
// balance. Drift steps, ring writes to the rate in use and a rate-change reload mark pins pending, and a
// scan pointer sends one pending pin per cycle on cu_ unless its channel is held. The walk and the scan
// share one table read port, and the walk has precedence. Once the rate sequencer leaves IDLE the walk
// stops and the steps in flight are dropped.
module dsk_drift
  import dsk_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,
  input  logic                          drift_en,
  input  logic [DRIFT_THR_BITS-1:0]     drift_thr,
  input  logic [15:0]                   repair0,
  input  logic [15:0]                   repair1,
  input  logic                          group_done,
  input  logic                          group_tainted,
  input  logic [1:0]                    done_group,
  output logic [$clog2(MON_SLICES)-1:0] side_index,
  input  logic [COUNT_BITS-1:0]         early_count,
  input  logic [COUNT_BITS-1:0]         late_count,
  input  logic                          rate_cur,
  input  logic [1:0]                    wperr_q,
  input  logic                          rate_busy,
  input  logic                          hold_cu,
  input  logic                          reload_req,
  output logic                          pending_any,
  output logic                          cu_vld,
  output logic [7:0]                    cu_pin,
  output logic [CODE_BITS-1:0]          cu_code,
  output logic [1:0]                    st_hold,
  input  logic                          lb_req,
  input  logic                          lb_we,
  input  logic [15:0]                   lb_addr,
  input  logic [CODE_BITS-1:0]          lb_wdata,
  output logic [15:0]                   lb_rdata
);

  localparam int INDEX_BITS = $clog2(MON_SLICES);
  localparam logic [7:0] LAST_PIN = 8'(NPIN - 1);
  localparam logic [CODE_BITS-1:0] CODE_TOP = '1;

  logic [NPIN-1:0][CODE_BITS-1:0] code_hi;
  logic [NPIN-1:0][CODE_BITS-1:0] code_lo;
  logic [NPIN-1:0]                pending;

  // Ring access decode
  logic                 ring_page;
  logic                 ring_write;
  logic                 ring_read;
  logic                 ring_rate;
  logic [7:0]           ring_pin;

  assign ring_page = ((lb_addr[15:8] == ADDR_CODE_HI[15:8]) || (lb_addr[15:8] == ADDR_CODE_LO[15:8])) && (lb_addr[7:0] < 8'(NPIN));
  assign ring_write = lb_req && lb_we && ring_page;
  assign ring_read = lb_req && !lb_we && ring_page;
  assign ring_rate = (lb_addr[15:8] == ADDR_CODE_HI[15:8]);
  assign ring_pin = lb_addr[7:0];

  // Walk of a finished group
  logic                  walking;
  logic [INDEX_BITS-1:0] walk_index;
  logic [7:0]            walk_pin;
  logic                  walk_rate;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      walk_index <= '0;
      walk_pin <= 8'd0;
      walk_rate <= 1'b1;
    end else if (rate_busy) begin
      walking <= 1'b0;
    end else if (walking) begin
      walk_index <= walk_index + INDEX_BITS'(1);
      walk_pin <= walk_pin + 8'd1;
      if (walk_index == INDEX_BITS'(MON_SLICES - 1)) begin
        walking <= 1'b0;
      end
    end else if (group_done && !group_tainted && drift_en) begin
      walking <= 1'b1;
      walk_index <= '0;
      walk_pin <= 8'(done_group * MON_SLICES);
      walk_rate <= rate_cur;
    end
  end

  assign side_index = walk_index;

  // Step balance
  logic                  balance_valid;
  logic [7:0]            balance_pin;
  logic                  balance_rate;
  logic [COUNT_BITS:0]   ahead;
  logic [COUNT_BITS:0]   behind;
  logic [6:0]            balance_local;
  logic [15:0]           balance_repair;
  logic                  balance_failed;

  always_ff @(posedge clk) begin
    if (rst) begin
      balance_valid <= 1'b0;
    end else begin
      balance_valid <= walking && !rate_busy;
    end
  end

  always_ff @(posedge clk) begin
    balance_pin <= walk_pin;
    balance_rate <= walk_rate;
  end

  assign ahead = {1'b0, early_count} - {1'b0, late_count};
  assign behind = {1'b0, late_count} - {1'b0, early_count};
  assign balance_local = (balance_pin < 8'(CHANNEL_PINS)) ? balance_pin[6:0] : 7'(balance_pin - 8'(CHANNEL_PINS));
  assign balance_repair = (balance_pin < 8'(CHANNEL_PINS)) ? repair0 : repair1;
  assign balance_failed = (balance_repair[7] && (balance_repair[6:0] == balance_local)) || (balance_repair[15] && (balance_repair[14:8] == balance_local));

  // Step threshold
  logic                  compare_valid;
  logic [7:0]            compare_pin;
  logic                  compare_rate;
  logic [COUNT_BITS:0]   compare_ahead;
  logic [COUNT_BITS:0]   compare_behind;
  logic                  step_up;
  logic                  step_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= balance_valid && !balance_failed && !rate_busy;
    end
  end

  always_ff @(posedge clk) begin
    compare_pin <= balance_pin;
    compare_rate <= balance_rate;
    compare_ahead <= ahead;
    compare_behind <= behind;
  end

  assign step_up = !compare_ahead[COUNT_BITS] && (compare_ahead[COUNT_BITS-1:0] > drift_thr);
  assign step_down = !compare_behind[COUNT_BITS] && (compare_behind[COUNT_BITS-1:0] > drift_thr);

  // Table read port, shared by the walk and the scan pointer
  logic                 port_scan;
  logic [7:0]           port_pin;
  logic                 port_rate;
  logic                 read_rate;
  logic [CODE_BITS-1:0] port_code;
  logic [7:0]           scan_pin;
  logic [7:0]           scan_next;

  assign scan_next = port_scan ? ((port_pin == LAST_PIN) ? 8'd0 : port_pin + 8'd1) : scan_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_scan <= 1'b1;
      port_pin <= 8'd0;
      port_rate <= 1'b1;
      scan_pin <= 8'd0;
    end else begin
      scan_pin <= scan_next;
      if (balance_valid) begin
        port_scan <= 1'b0;
        port_pin <= balance_pin;
        port_rate <= balance_rate;
      end else begin
        port_scan <= 1'b1;
        port_pin <= scan_next;
        port_rate <= rate_cur;
      end
    end
  end

  // The scan reads the rate in use directly, so a read in the first cycle after the switch already
  // sees the new table.
  assign read_rate = port_scan ? rate_cur : port_rate;

  always_ff @(posedge clk) begin
    port_code <= read_rate ? code_hi[port_pin] : code_lo[port_pin];
  end

  // Step write-back
  logic                 step_valid;
  logic                 step_raise;
  logic [7:0]           step_pin;
  logic                 step_rate;
  logic                 step_ring_hit;
  logic [CODE_BITS-1:0] step_code;
  logic                 step_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_ring_hit <= 1'b0;
    end else begin
      step_valid <= compare_valid && (step_up || step_down) && !rate_busy;
      step_ring_hit <= ring_write && (ring_rate == compare_rate) && (ring_pin == compare_pin);
    end
  end

  always_ff @(posedge clk) begin
    step_raise <= step_up;
    step_pin <= compare_pin;
    step_rate <= compare_rate;
  end

  // A ring write to the same code in this or the previous cycle wins over the step.
  assign step_code = step_raise ? port_code + CODE_BITS'(1) : port_code - CODE_BITS'(1);
  assign step_write = step_valid && !rate_busy && (step_raise ? (port_code != CODE_TOP) : (port_code != '0)) && !step_ring_hit && !(ring_write && (ring_rate == step_rate) && (ring_pin == step_pin));

  // Table clock gates
  // Each table loads only on a ring write or a drift step to its own rate, so one gate per table stops
  // its 1,064 flops in every other cycle. The entry select stays on the D side.
  logic code_hi_clk;
  logic code_lo_clk;

  dsk_icg u_code_hi_icg (
    .clk     (clk),
    .en      (rst || (ring_write && ring_rate) || (step_write && step_rate)),
    .test_en (test_en),
    .gclk    (code_hi_clk)
  );

  dsk_icg u_code_lo_icg (
    .clk     (clk),
    .en      (rst || (ring_write && !ring_rate) || (step_write && !step_rate)),
    .test_en (test_en),
    .gclk    (code_lo_clk)
  );

  // Code tables
  always_ff @(posedge code_hi_clk) begin
    if (rst) begin
      code_hi <= {NPIN{CODE_BITS'(CODE_RESET)}};
    end else begin
      for (int p = 0; p < NPIN; p++) begin
        if (ring_write && ring_rate && (ring_pin == 8'(p))) begin
          code_hi[p] <= lb_wdata;
        end else if (step_write && step_rate && (step_pin == 8'(p))) begin
          code_hi[p] <= step_code;
        end
      end
    end
  end

  always_ff @(posedge code_lo_clk) begin
    if (rst) begin
      code_lo <= {NPIN{CODE_BITS'(CODE_RESET)}};
    end else begin
      for (int p = 0; p < NPIN; p++) begin
        if (ring_write && !ring_rate && (ring_pin == 8'(p))) begin
          code_lo[p] <= lb_wdata;
        end else if (step_write && !step_rate && (step_pin == 8'(p))) begin
          code_lo[p] <= step_code;
        end
      end
    end
  end

  // Scan issue
  logic       issue_valid;
  logic [7:0] issue_pin;
  logic       issue_stale;
  logic       mark_ring;
  logic       mark_step;
  logic       send;
  logic       issue_channel;

  assign mark_ring = ring_write && (ring_rate == rate_cur);
  assign mark_step = step_write && (step_rate == rate_cur);

  // A code written while its read is in flight stays pending, so the new value follows.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_pin <= 8'd0;
      issue_stale <= 1'b0;
    end else begin
      issue_valid <= port_scan && pending[port_pin] && !hold_cu;
      issue_pin <= port_pin;
      issue_stale <= reload_req || (mark_ring && (ring_pin == port_pin)) || (mark_step && (step_pin == port_pin));
    end
  end

  // Scan send
  assign issue_channel = (issue_pin >= 8'(CHANNEL_PINS));
  assign send = issue_valid && !hold_cu && !wperr_q[issue_channel];

  always_ff @(posedge clk) begin
    if (rst) begin
      cu_vld <= 1'b0;
      cu_pin <= 8'd0;
      cu_code <= CODE_BITS'(CODE_RESET);
      st_hold <= 2'd0;
    end else begin
      cu_vld <= send;
      st_hold <= wperr_q;
      if (send) begin
        cu_pin <= issue_pin;
        cu_code <= port_code;
      end
    end
  end

  // Pending pins
  // The bits change only on a mark, a reload or a clearing send, so they share one gate.
  logic pending_clk;

  dsk_icg u_pending_icg (
    .clk     (clk),
    .en      (rst || reload_req || mark_ring || mark_step || (send && !issue_stale)),
    .test_en (test_en),
    .gclk    (pending_clk)
  );

  for (genvar p = 0; p < NPIN; p++) begin : g_pending
    logic set_pin;
    logic clear_pin;

    assign set_pin = reload_req || (mark_ring && (ring_pin == 8'(p))) || (mark_step && (step_pin == 8'(p)));
    assign clear_pin = send && !issue_stale && (issue_pin == 8'(p));

    always_ff @(posedge pending_clk) begin
      if (rst) begin
        pending[p] <= 1'b0;
      end else begin
        pending[p] <= set_pin || (pending[p] && !clear_pin);
      end
    end
  end

  assign pending_any = reload_req || (|pending);

  // Ring read
  always_ff @(posedge clk) begin
    if (rst) begin
      lb_rdata <= 16'd0;
    end else if (ring_read) begin
      lb_rdata <= {{(16 - CODE_BITS){1'b0}}, ring_rate ? code_hi[ring_pin] : code_lo[ring_pin]};
    end else begin
      lb_rdata <= 16'd0;
    end
  end

endmodule
