`timescale 1ns/1ps

// Top-level self-checking testbench of dsk_top
module dsk_tb;

  import dsk_pkg::*;
  import dsk_model_pkg::*;
  import dsk_tb_pkg::*;

  localparam realtime CTL_HALF = 0.476;
  localparam realtime RING_HALF = 2.0;

  // Partition ports
  logic         lclk_hi [NPART];
  logic         lclk_lo [NPART];
  logic         lane_rst_n [NPART];
  logic [607:0] phy_main [NPART];
  logic [607:0] phy_shdw [NPART];
  logic         phy_vld [NPART];
  logic [1:0]   phy_wperr [NPART];
  logic         phy_halted [NPART];
  logic         cu_vld [NPART];
  logic [7:0]   cu_pin [NPART];
  logic [6:0]   cu_code [NPART];
  logic [3:0]   cu_shoff [NPART];
  logic         cu_rate [NPART];
  logic [575:0] dq_data [NPART];
  logic         dq_vld [NPART];
  logic         st_rate [NPART];
  logic [3:0]   st_perr [NPART];
  logic [1:0]   st_hold [NPART];
  logic         st_busy [NPART];
  logic         rate_hi [NPART];
  logic [15:0]  scan_in_part [NPART];
  logic [15:0]  scan_out_part [NPART];

  // Shared ports
  logic         ctl_clk;
  logic         ctl_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_din;
  logic         ring_din_frm;
  logic [7:0]   ring_dout;
  logic         ring_dout_frm;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  `define DSK_PART_PORTS(N) \
    .lclk_hi_p``N       (lclk_hi[N]), \
    .lclk_lo_p``N       (lclk_lo[N]), \
    .lane_rst_n_p``N    (lane_rst_n[N]), \
    .phy_main_p``N      (phy_main[N]), \
    .phy_shdw_p``N      (phy_shdw[N]), \
    .phy_vld_p``N       (phy_vld[N]), \
    .phy_wperr_p``N     (phy_wperr[N]), \
    .phy_halted_p``N    (phy_halted[N]), \
    .cu_vld_p``N        (cu_vld[N]), \
    .cu_pin_p``N        (cu_pin[N]), \
    .cu_code_p``N       (cu_code[N]), \
    .cu_shoff_p``N      (cu_shoff[N]), \
    .cu_rate_p``N       (cu_rate[N]), \
    .dq_data_p``N       (dq_data[N]), \
    .dq_vld_p``N        (dq_vld[N]), \
    .st_rate_p``N       (st_rate[N]), \
    .st_perr_p``N       (st_perr[N]), \
    .st_hold_p``N       (st_hold[N]), \
    .st_busy_p``N       (st_busy[N]), \
    .rate_hi_p``N       (rate_hi[N]), \
    .scan_in_p``N       (scan_in_part[N]), \
    .scan_out_p``N      (scan_out_part[N]),

  dsk_top dut (
    `DSK_PART_PORTS(0)
    `DSK_PART_PORTS(1)
    `DSK_PART_PORTS(2)
    `DSK_PART_PORTS(3)
    `DSK_PART_PORTS(4)
    `DSK_PART_PORTS(5)
    `DSK_PART_PORTS(6)
    `DSK_PART_PORTS(7)
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_din),
    .ring_din_frm  (ring_din_frm),
    .ring_dout     (ring_dout),
    .ring_dout_frm (ring_dout_frm),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `undef DSK_PART_PORTS

  // The least time for which the controller holds a level of rate_hi, in high-rate lane cycles
  localparam int RATE_HOLD_HI = 3;

  // Bench state
  lane_agent agent [NPART];
  ring_host  host;
  string     test_name;
  int        seed;
  int        request_delay;
  bit        lane_clocks_on;
  bit        part_clock_on [NPART];
  realtime   hi_half;
  realtime   lo_half;
  int        checks_required;
  logic [7:0] active = 8'hFF;
  prng       random;
  int        ring_cycle;
  int        fetch_gap;
  int        write_jobs = 0;
  int        switch_jobs = 0;
  int        probe_id;
  int        hold_jobs = 0;
  int        stopped_in_lead = 0;
  bit        agents_frozen = 1'b0;

  // Run settings
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    lane_clocks_on = 1'b1;
    for (int part = 0; part < NPART; part++) begin
      part_clock_on[part] = 1'b1;
    end
    checks_required = 1;
    ring_cycle = 0;
    fetch_gap = 9;
    random = new(longint'(seed) * 64'd7919 + 64'd17);
    host = new();
    if (!$value$plusargs("phy_request_delay=%d", request_delay)) begin
      request_delay = 2;
    end
    for (int part = 0; part < NPART; part++) begin
      agent[part] = new(part, longint'(seed));
      agent[part].verbose = $test$plusargs("verbose");
      agent[part].request_delay = request_delay;
    end
  end

  // Clocks
  function automatic realtime start_phase(int salt, realtime half);
    int value;
    int local_seed;
    if (!$value$plusargs("seed=%d", local_seed)) begin
      local_seed = 1;
    end
    value = (local_seed * 7349 + salt * 104729) % 1000;
    return half * 2.0 * real'(value) / 1000.0;
  endfunction

  // The high-rate period comes from the first clock's plusarg, and the low rate is half as fast
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.714;
    end
    hi_half = period / 2.0;
    lo_half = period;
  end

  // The lane clocks of all partitions share one phase, and each low-rate edge falls on a high-rate
  // edge as it does from one PHY source. Fewer distinct edge times keep the event-driven runs short.
  // A partition that a run does not watch may be parked with both lane clocks stopped, also to save
  // simulation time.
  realtime lane_phase = start_phase(0, 0.357);

  // A parked partition's lane clocks also run while a ring access of its node needs them
  int lane_demand [NPART];

  for (genvar part = 0; part < NPART; part++) begin : g_clock
    initial begin
      lclk_hi[part] = 1'b0;
      #(lane_phase + 0.001);
      forever begin
        if (!lane_clocks_on || !(part_clock_on[part] || lane_demand[part] > 0)) begin
          wait (lane_clocks_on && (part_clock_on[part] || lane_demand[part] > 0));
        end
        #(hi_half) lclk_hi[part] = 1'b1;
        #(hi_half) lclk_hi[part] = 1'b0;
      end
    end

    initial begin
      lclk_lo[part] = 1'b0;
      #(lane_phase + 0.001);
      forever begin
        if (!lane_clocks_on || !(part_clock_on[part] || lane_demand[part] > 0)) begin
          wait (lane_clocks_on && (part_clock_on[part] || lane_demand[part] > 0));
        end
        #(lo_half) lclk_lo[part] = 1'b1;
        #(lo_half) lclk_lo[part] = 1'b0;
      end
    end
  end

  initial begin
    ctl_clk = 1'b0;
    #(start_phase(31, CTL_HALF) + 0.001);
    forever begin
      #(CTL_HALF) ctl_clk = ~ctl_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(start_phase(37, RING_HALF) + 0.001);
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  // Static inputs
  initial begin
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int part = 0; part < NPART; part++) begin
      scan_in_part[part] = '0;
      rate_hi[part] = 1'b1;
      lane_rst_n[part] = 1'b0;
      phy_main[part] = '0;
      phy_shdw[part] = '0;
      phy_vld[part] = 1'b0;
      phy_wperr[part] = '0;
      phy_halted[part] = 1'b0;
    end
    ctl_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_din = '0;
    ring_din_frm = 1'b0;
  end

  // PHY and scoreboard of each partition, on the lane clock that the PHY uses
  realtime halt_at [NPART];

  function automatic void lane_tick(int part, bit on_hi);
    agent[part].tick(on_hi, lane_rst_n[part], rate_hi[part], dq_data[part], dq_vld[part], st_perr[part],
                     st_hold[part], st_rate[part], st_busy[part], cu_vld[part], cu_pin[part], cu_code[part],
                     cu_shoff[part], cu_rate[part]);
    if (agent[part].halted_out && phy_halted[part] !== 1'b1) begin
      halt_at[part] = $realtime;
    end
    phy_main[part] = agent[part].main_out;
    phy_shdw[part] = agent[part].shdw_out;
    phy_vld[part] = agent[part].vld_out;
    phy_wperr[part] = agent[part].wperr_out;
    phy_halted[part] = agent[part].halted_out;
  endfunction

  for (genvar part = 0; part < NPART; part++) begin : g_lane
    always @(negedge lclk_hi[part]) begin
      if (agent[part] != null && !agents_frozen && agent[part].phy_on_hi) begin
        lane_tick(part, 1'b1);
      end else if (agent[part] != null && !agents_frozen) begin
        agent[part].observe_loose(cu_vld[part], cu_pin[part], cu_code[part]);
      end
    end

    always @(negedge lclk_lo[part]) begin
      if (agent[part] != null && !agents_frozen && !agent[part].phy_on_hi) begin
        lane_tick(part, 1'b0);
      end
    end

    // The controller holds each level of rate_hi for at least RATE_HOLD_HI cycles of the high-rate
    // lane clock (Rate changes). The bench's own moves outside test mode are held to it, 2 ps allowed
    // for the rounding of the clock's half period to the simulator's precision.
    realtime rate_moved_at = -1.0e9;

    always @(rate_hi[part]) begin
      if (test_mode === 1'b1) begin
        // The scan checks drive the input at random in test mode, where no rate changes
        rate_moved_at = -1.0e9;
      end else if ($realtime - rate_moved_at < real'(RATE_HOLD_HI)*2.0*hi_half - 0.002) begin
        tb_error($sformatf("p%0d rate_hi moved %0.3f ns after its last move, under the %0d high-rate cycles (%0.3f ns) that the controller holds it",
                           part, $realtime - rate_moved_at, RATE_HOLD_HI, real'(RATE_HOLD_HI)*2.0*hi_half));
      end
      if (test_mode !== 1'b1) begin
        rate_moved_at = $realtime;
      end
    end

    // No valid word may pass the clock switch
    always @(dq_vld[part]) begin
      if (agent[part] != null && agent[part].vld_window_check && dq_vld[part] === 1'b1) begin
        tb_error($sformatf("p%0d dq_vld high during a rate switch", part));
      end
    end
  end

  // Ring host
  bit ring_host_off = 1'b0;

  always @(negedge ring_clk) begin
    logic [7:0] value;
    bit         frame;
    ring_cycle++;
    if (!ring_host_off) begin
      host.rx(ring_dout, ring_dout_frm, !ring_rst_n || test_mode);
      host.tx(value, frame);
      ring_din = value;
      ring_din_frm = frame;
    end
  end

  // Ring access tasks

  task automatic ring_wait(int id, int limit = 400);
    int start;
    start = ring_cycle;
    limit += host.tx_byte.size();
    while (!host.done(id)) begin
      @(negedge ring_clk);
      if (ring_cycle - start > limit) begin
        tb_error($sformatf("ring packet %0d did not return", id));
        host.abort();
        return;
      end
    end
  endtask

  task automatic ring_op(int pos, logic [1:0] op, logic [15:0] addr, logic [15:0] data,
                         output bit ack, output logic [15:0] data_back);
    int id;
    id = host.post(4'(pos), op, addr, data);
    ring_wait(id);
    ack = host.by_id[id].ack_back;
    data_back = host.by_id[id].data_back;
    if (host.by_id[id].lost) begin
      ack = 1'b0;
    end
    host.forget(id);
  endtask

  task automatic reg_write(int pos, logic [15:0] addr, logic [15:0] data);
    bit          ack;
    logic [15:0] unused;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_op(pos, RING_OP_WRITE, addr, data, ack, unused);
      if (ack) begin
        return;
      end
    end
    tb_error($sformatf("ring write to node %0d address %h never taken", pos, addr));
  endtask

  task automatic reg_read(int pos, logic [15:0] addr, output logic [15:0] data);
    bit ack;
    data = '0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_op(pos, RING_OP_READ, addr, 16'h0000, ack, data);
      if (ack) begin
        break;
      end
      if (attempt == 199) begin
        tb_error($sformatf("ring read of node %0d address %h never taken", pos, addr));
        return;
      end
    end
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_op(pos, RING_OP_FETCH, 16'h0000, 16'h5A5A, ack, data);
      if (ack) begin
        return;
      end
    end
    tb_error($sformatf("ring fetch from node %0d address %h never taken", pos, addr));
  endtask

  task automatic part_write(int part, logic [15:0] addr, logic [15:0] data);
    reg_write(part + 1, addr, data);
  endtask

  task automatic part_read(int part, logic [15:0] addr, output logic [15:0] data);
    reg_read(part + 1, addr, data);
  endtask

  task automatic expect_read(int pos, logic [15:0] addr, logic [15:0] expected, string what);
    logic [15:0] data;
    reg_read(pos, addr, data);
    check_count++;
    if (data !== expected) begin
      tb_error($sformatf("%s: node %0d address %h reads %h, expected %h", what, pos, addr, data, expected));
    end
  endtask

  // Writes to many nodes, interleaved so that no node sees a packet before its last handshake ends
  typedef struct {
    int          pos;
    logic [15:0] addr;
    logic [15:0] data;
  } ring_write_t;

  ring_write_t write_list [$];

  // With gated set, the partitions are parked, and each one's lane clocks run only from just before
  // its request reaches the node until the handshake has ended (about 12 ring cycles), so that the
  // far side takes the write and drops its ack.
  localparam int LANE_WINDOW = 14;

  task automatic open_lanes(int part, int open_at);
    fork
      begin
        while (ring_cycle < open_at) begin
          @(negedge ring_clk);
        end
        lane_demand[part]++;
        repeat (LANE_WINDOW) @(negedge ring_clk);
        lane_demand[part]--;
      end
    join_none
  endtask

  task automatic wait_lanes_closed();
    bit open;
    open = 1'b1;
    while (open) begin
      open = 1'b0;
      foreach (lane_demand[part]) begin
        open |= lane_demand[part] > 0;
      end
      if (open) begin
        @(negedge ring_clk);
      end
    end
  endtask

  task automatic write_batch(bit gated = 1'b0);
    int          next_free [16];
    int          ids [$];
    ring_write_t sent [$];
    int          slot;
    for (int pos = 0; pos < 16; pos++) begin
      next_free[pos] = 0;
    end
    while (write_list.size() > 0) begin
      slot = ring_cycle + host.tx_byte.size();
      ids.delete();
      sent.delete();
      // Post one packet per node per pass, spacing packets to one node by 14 ring cycles
      for (int item = 0; item < write_list.size(); item++) begin
        int pos;
        pos = write_list[item].pos;
        if (next_free[pos] <= slot) begin
          if (gated && pos > 0) begin
            // The request reaches the node pos ring cycles after the first byte leaves the host
            open_lanes(pos - 1, slot + pos + 2);
          end
          ids.push_back(host.post(4'(pos), RING_OP_WRITE, write_list[item].addr, write_list[item].data));
          sent.push_back(write_list[item]);
          next_free[pos] = slot + 14;
          slot += RING_PACKET_BYTES;
          write_list.delete(item);
          item--;
        end
      end
      if (ids.size() == 0) begin
        host.idle(2);
      end
      // Keep at most a few packets queued ahead
      while (host.tx_byte.size() > 40) begin
        @(negedge ring_clk);
      end
      for (int item = 0; item < ids.size(); item++) begin
        write_jobs++;
        fork
          automatic int id = ids[item];
          automatic ring_write_t retry = sent[item];
          begin
            ring_wait(id);
            if (!host.by_id[id].ack_back || host.by_id[id].lost) begin
              write_list.push_back(retry);
            end
            host.forget(id);
            write_jobs--;
          end
        join_none
      end
    end
    while (write_jobs > 0) begin
      @(negedge ring_clk);
    end
    if (write_list.size() > 0) begin
      write_batch(gated);
    end
  endtask

  // Histogram check through the ring: reads are pipelined, a refused read or fetch is repeated
  task automatic check_bins(int part, int pin_stride, int sample_count, logic [15:0] offset_mask = 16'hFFFF);
    int pins [$];
    int offsets [$];

    // Every bin that a window or a write touched, and a sample of the others
    for (int pin = 0; pin < NPIN; pin++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        if ((pin_stride > 0 && pin % pin_stride == 0 && offset_mask[offset] && agent[part].histogram.touched[pin][offset])
            || random.range(0, NPIN*OFFSETS - 1) < sample_count) begin
          pins.push_back(pin);
          offsets.push_back(offset);
        end
      end
    end
    compare_bins(part, pins, offsets);
  endtask

  task automatic compare_bins(int part, int pins [$], int offsets [$]);
    int          read_ids [$];
    int          fetch_ids [$];
    int          bad;
    int          checked;
    int          retries;

    bad = 0;
    checked = 0;
    retries = 0;
    while (pins.size() > 0) begin
      int batch;
      int batch_retries;
      batch_retries = retries;
      batch = (pins.size() > 64) ? 64 : pins.size();
      read_ids.delete();
      fetch_ids.delete();
      for (int item = 0; item < batch; item++) begin
        logic [15:0] addr;
        addr = REG_HBIN + 16'(part*HBIN_PART_STRIDE + pins[item]*HBIN_PIN_STRIDE + offsets[item]);
        read_ids.push_back(host.post(4'd0, RING_OP_READ, addr, 16'h0000));
        host.idle(fetch_gap);
        fetch_ids.push_back(host.post(4'd0, RING_OP_FETCH, 16'h0000, 16'hA5C3));
      end
      for (int item = batch - 1; item >= 0; item--) begin
        ring_wait(fetch_ids[item]);
        ring_wait(read_ids[item]);
      end
      for (int item = batch - 1; item >= 0; item--) begin
        bit ok;
        ok = host.by_id[read_ids[item]].ack_back && host.by_id[fetch_ids[item]].ack_back
             && !host.by_id[read_ids[item]].lost && !host.by_id[fetch_ids[item]].lost;
        if (ok) begin
          int value;
          value = int'(host.by_id[fetch_ids[item]].data_back);
          checked++;
          check_count++;
          if (!agent[part].histogram.allows(pins[item], offsets[item], value)) begin
            bad++;
            tb_error($sformatf("p%0d bin pin %0d offset %0d reads %0d, model %0d (+%0d uncertain words)",
                               part, pins[item], offsets[item], value,
                               agent[part].histogram.expected(pins[item], offsets[item]),
                               agent[part].histogram.optional_count[pins[item]][offsets[item]]));
          end
          agent[part].histogram.resolve(pins[item], offsets[item], value);
          pins.delete(item);
          offsets.delete(item);
        end else begin
          retries++;
        end
        host.forget(read_ids[item]);
        host.forget(fetch_ids[item]);
      end
      if (retries > 4*checked + 64) begin
        tb_error($sformatf("p%0d histogram reads keep being refused", part));
        return;
      end
      // The gap follows the handshake time of the top node
      if (retries > batch_retries && fetch_gap < 24) begin
        fetch_gap += 2;
      end
    end
    tb_note($sformatf("p%0d %0d bins compared, %0d differ, %0d repeated reads, gap %0d", part, checked, bad, retries, fetch_gap));
  endtask

  // Lane-cycle waits

  task automatic wait_lane(int part, int cycles);
    int target;
    if (!active[part]) begin
      return;
    end
    target = agent[part].cycle + cycles;
    while (agent[part].cycle < target) begin
      @(negedge ring_clk);
    end
  endtask

  // The same wait for several partitions at once, whose lane clocks run side by side
  task automatic wait_lanes(logic [7:0] parts, int cycles);
    int target [NPART];
    bit waiting;
    parts &= active;
    for (int part = 0; part < NPART; part++) begin
      target[part] = agent[part].cycle + cycles;
    end
    waiting = 1'b1;
    while (waiting) begin
      waiting = 1'b0;
      for (int part = 0; part < NPART; part++) begin
        if (parts[part] && active[part] && agent[part].cycle < target[part]) begin
          waiting = 1'b1;
        end
      end
      if (waiting) begin
        @(negedge ring_clk);
      end
    end
  endtask

  // Bring-up

  // Power-up resets at no less than their minimum lengths
  task automatic release_resets();
    #(40.0);
    ring_rst_n = 1'b1;
    #(3.1);
    ctl_rst_n = 1'b1;
    for (int part = 0; part < NPART; part++) begin
      #(0.37);
      lane_rst_n[part] = 1'b1;
    end
    #(40.0);
  endtask

  task automatic clear_histograms(logic [7:0] parts);
    logic [15:0] status;
    reg_write(0, REG_HCLEAR, {8'h00, parts});
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(0, REG_HSTAT, status);
      if (status[7:0] == 8'h00) begin
        break;
      end
    end
    if (status[7:0] != 8'h00) begin
      tb_error("histogram clear never finished");
    end
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        agent[part].histogram.clear();
      end
    end
  endtask

  // Flight skews and the matching tables. Partition 0 carries the beat number on pins 0 to 7 with no
  // flight skew, so that they need the full 8 UI of deskew. Where one rate is used, pins not chosen
  // arrive 8 UI after the earliest pin at both rates and keep the reset skew of 0. Where both are
  // used, pins not chosen have a flight of 1428 ps, 8 UI at the high rate and 4 UI at the low rate, so
  // that every pin needs a low-rate skew other than 0 and a lost write to any entry of the low-rate
  // table shows. There the pins p, p + 8, p + 16 and so on of partition p have a flight of 357 ps and
  // need 6 at the high rate and 7 at the low rate, two values that no other pin shares in both
  // tables, so that a write that lands in the other rate's table shows. Their low-rate writes come
  // last, so that a write that also lands on other entries leaves them at 7 rather than 4.
  task automatic setup_skews(int part, int chosen, bit both_rates);
    ring_write_t last [$];
    for (int pin = 0; pin < NPIN; pin++) begin
      bit pick;
      bit spread;
      pick = (chosen >= NPIN) || (agent[part].random.range(0, NPIN - 1) < chosen);
      spread = both_rates && pin % NPART == part;
      if (part == 0 && pin < 8) begin
        agent[part].set_flight(pin, 0);
      end else if (spread) begin
        agent[part].set_flight(pin, 357);
      end else if (pick) begin
        agent[part].set_flight(pin, agent[part].random.range(0, 1428));
      end else if (both_rates) begin
        agent[part].set_flight(pin, 1428);
      end else begin
        agent[part].set_latest(pin);
      end
      for (int rate = 0; rate < 2; rate++) begin
        agent[part].datapath.skew[rate][pin] = agent[part].skew_for(rate[0], pin);
      end
      if (agent[part].skew_for(1'b1, pin) != 0) begin
        write_list.push_back('{part + 1, REG_SKEW_HI + 16'(pin), 16'(agent[part].skew_for(1'b1, pin))});
      end
      if (both_rates && agent[part].skew_for(1'b0, pin) != 0) begin
        if (spread) begin
          last.push_back('{part + 1, REG_SKEW_LO + 16'(pin), 16'(agent[part].skew_for(1'b0, pin))});
        end else begin
          write_list.push_back('{part + 1, REG_SKEW_LO + 16'(pin), 16'(agent[part].skew_for(1'b0, pin))});
        end
      end
    end
    foreach (last[item]) begin
      write_list.push_back(last[item]);
    end
  endtask

  // Centred eyes: symmetric about the main sampler, with a random half width per pin
  task automatic setup_eyes(int part, int half_min, int half_max, bit rate_hi);
    for (int pin = 0; pin < NPIN; pin++) begin
      int half;
      half = agent[part].random.range(half_min, half_max);
      agent[part].set_eye(rate_hi, pin, 8 - half, 7 + half);
    end
  endtask

  task automatic setup_sweep(int part, int dwell, int lead, int k, int threshold);
    write_list.push_back('{part + 1, REG_DWELL, 16'(dwell)});
    write_list.push_back('{part + 1, REG_LEAD, 16'(lead)});
    write_list.push_back('{part + 1, REG_DRIFT_K, 16'(k)});
    write_list.push_back('{part + 1, REG_DRIFT_THR, 16'(threshold)});
    agent[part].sweep.dwell = (dwell < DWELL_MIN) ? DWELL_MIN : (dwell & 1023);
    agent[part].sweep.lead = lead;
    agent[part].drift.k = k;
    agent[part].drift.threshold = threshold;
  endtask

  task automatic set_repair(int part, int channel, logic [15:0] map);
    write_list.push_back('{part + 1, (channel == 0) ? REG_REPAIR0 : REG_REPAIR1, map});
    agent[part].datapath.map.set(channel, map);
    agent[part].phy_map.set(channel, map);
  endtask

  // Sweeps start under traffic; the model locks on the first offset step
  task automatic start_sweeps(logic [7:0] parts, bit drift_enable);
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        agent[part].arm_sweep();
        agent[part].drift.enable = drift_enable;
        write_list.push_back('{part + 1, REG_CTRL, {14'b0, drift_enable, 1'b1}});
      end
    end
    write_batch();
  endtask

  task automatic wait_locked(logic [7:0] parts);
    for (int part = 0; part < NPART; part++) begin
      int limit;
      limit = 0;
      while (parts[part] && agent[part].sweep_armed && limit < 20000) begin
        @(negedge ring_clk);
        limit++;
      end
      if (parts[part] && !agent[part].sweep_tracking) begin
        tb_error($sformatf("p%0d sweep model never locked", part));
      end
    end
  endtask

  // Clear sweep_run early in a window, so that this window is the last. One loop serves every
  // partition, so that no window is missed while a write is under way.
  task automatic stop_sweeps(logic [7:0] parts, int group, int offset, bit drift_enable);
    logic [7:0] asked;
    int         ids [NPART];
    int         limit;
    asked = '0;
    limit = 0;
    while (asked != parts) begin
      for (int part = 0; part < NPART; part++) begin
        // A model that lost the sweep has reported it already
        if (parts[part] && !asked[part] && !agent[part].sweep_tracking && !agent[part].sweep_armed) begin
          parts[part] = 1'b0;
        end
        if (parts[part] && !asked[part] && agent[part].sweep_tracking
            && agent[part].sweep.state == sweep_model::OPEN
            && agent[part].sweep.count < agent[part].sweep.dwell/2
            && (group < 0 || (agent[part].sweep.group == group && agent[part].sweep.offset == offset))) begin
          agent[part].sweep.stop_after_window();
          agent[part].shoff_loose = 1'b1;
          ids[part] = host.post(4'(part + 1), RING_OP_WRITE, REG_CTRL, {14'b0, drift_enable, 1'b0});
          asked[part] = 1'b1;
        end
      end
      @(negedge ring_clk);
      if (++limit > 200000) begin
        tb_error($sformatf("sweeps never reached window %0d/%0d", group, offset));
        return;
      end
    end
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        ring_wait(ids[part]);
        if (!host.by_id[ids[part]].ack_back) begin
          tb_error($sformatf("p%0d refused the write that stops its sweep", part));
        end
        host.forget(ids[part]);
      end
    end
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        wait_sweep_stopped(part);
      end
    end
  endtask

  task automatic wait_sweep_stopped(int part);
    int limit;
    limit = 0;
    while (agent[part].sweep.state != sweep_model::STOPPED) begin
      @(negedge ring_clk);
      if (++limit > 100000) begin
        tb_error($sformatf("p%0d sweep model never stopped", part));
        return;
      end
    end
    wait_lane(part, 16);
    if (st_busy[part] !== 1'b0) begin
      tb_error($sformatf("p%0d st_busy still high after the last window", part));
    end
    agent[part].sweep_tracking = 1'b0;
  endtask

  // Stop traffic and let every flush word land before the bins are read
  task automatic quiesce(logic [7:0] parts);
    parts &= active;
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        agent[part].pause = 1'b1;
      end
    end
    wait_lanes(parts, 300);
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        agent[part].flush_commits(1'b0);
      end
    end
  endtask

  // The histogram reads use the ring and ctl_clk only, so the lane clocks rest meanwhile
  task automatic check_histograms(logic [7:0] parts, int pin_stride, int sample_count,
                                  logic [15:0] offset_mask = 16'hFFFF);
    quiesce(active);
    lane_clocks_on = 1'b0;
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        check_bins(part, pin_stride, sample_count, offset_mask);
      end
    end
    lane_clocks_on = 1'b1;
    for (int part = 0; part < NPART; part++) begin
      agent[part].pause = 1'b0;
    end
  endtask

  task automatic bring_up(int skewed_p0, int skewed_other, bit both_rates);
    release_resets();
    for (int part = 0; part < NPART; part++) begin
      setup_skews(part, (part == 0) ? skewed_p0 : skewed_other, both_rates);
    end
    write_gated();
    clear_histograms(8'hFF);
  endtask

  // The writes of the list with the partitions parked, each one's lane clocks running only around
  // its own accesses (see write_batch). Most lane cycles of a bring-up would otherwise pass in
  // partitions waiting for their turn on the ring. The partitions that were running start again
  // together, in one phase.
  task automatic write_gated();
    logic [7:0] running;
    running = active;
    park(running);
    write_batch(1'b1);
    wait_lanes_closed();
    unpark(running);
  endtask

  // Both lane clocks of a parked partition stop, so it must be idle and is not checked from then on
  task automatic park(logic [7:0] parts);
    parts &= active;
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        agent[part].pause = 1'b1;
      end
    end
    wait_lanes(parts, 20);
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        active[part] = 1'b0;
        part_clock_on[part] = 1'b0;
      end
    end
  endtask

  // A parked partition's lane clocks start again, and it takes up the traffic mode it had
  task automatic unpark(logic [7:0] parts);
    for (int part = 0; part < NPART; part++) begin
      if (parts[part] && !active[part]) begin
        part_clock_on[part] = 1'b1;
        active[part] = 1'b1;
        agent[part].pause = 1'b0;
      end
    end
    wait_lanes(parts, 20);
  endtask

  // Pipelined reads of one node: each read is followed by its fetch, and a refused pair is repeated
  task automatic read_list(int pos, logic [15:0] addrs [$], output logic [15:0] values [$]);
    int read_ids [$];
    int fetch_ids [$];
    int left [$];
    int retries;
    values.delete();
    foreach (addrs[item]) begin
      values.push_back(16'h0000);
      left.push_back(item);
    end
    retries = 0;
    while (left.size() > 0) begin
      int batch;
      int batch_left [$];
      int rest [$];
      batch = (left.size() > 32) ? 32 : left.size();
      read_ids.delete();
      fetch_ids.delete();
      batch_left.delete();
      rest.delete();
      for (int item = batch; item < left.size(); item++) begin
        rest.push_back(left[item]);
      end
      for (int item = 0; item < batch; item++) begin
        batch_left.push_back(left[item]);
        read_ids.push_back(host.post(4'(pos), RING_OP_READ, addrs[left[item]], 16'h0000));
        host.idle(fetch_gap);
        fetch_ids.push_back(host.post(4'(pos), RING_OP_FETCH, 16'h0000, 16'hC35A));
      end
      for (int item = batch - 1; item >= 0; item--) begin
        ring_wait(fetch_ids[item]);
        ring_wait(read_ids[item]);
      end
      left = rest;
      for (int item = 0; item < batch; item++) begin
        if (host.by_id[read_ids[item]].ack_back && host.by_id[fetch_ids[item]].ack_back
            && !host.by_id[read_ids[item]].lost && !host.by_id[fetch_ids[item]].lost) begin
          values[batch_left[item]] = host.by_id[fetch_ids[item]].data_back;
        end else begin
          left.push_back(batch_left[item]);
          retries++;
        end
        host.forget(read_ids[item]);
        host.forget(fetch_ids[item]);
      end
      if (retries > 4*addrs.size() + 64) begin
        tb_error($sformatf("reads of node %0d keep being refused", pos));
        return;
      end
    end
  endtask

  // Reads of several nodes, in waves that take the next read of each node: the reads of a wave go
  // out back to back, then their fetches, so that each fetch finds its read completed
  typedef struct {
    int          pos;
    logic [15:0] addr;
  } ring_read_t;

  task automatic read_nodes(ring_read_t items [$], output logic [15:0] values [$], input bit gated = 1'b0);
    int left [$];
    int retries;
    values.delete();
    foreach (items[item]) begin
      values.push_back(16'h0000);
      left.push_back(item);
    end
    retries = 0;
    while (left.size() > 0) begin
      int wave [$];
      int rest [$];
      int read_ids [$];
      int fetch_ids [$];
      bit taken [16];
      foreach (taken[pos]) begin
        taken[pos] = 1'b0;
      end
      foreach (left[item]) begin
        if (!taken[items[left[item]].pos]) begin
          taken[items[left[item]].pos] = 1'b1;
          wave.push_back(left[item]);
        end else begin
          rest.push_back(left[item]);
        end
      end
      foreach (wave[item]) begin
        if (gated && items[wave[item]].pos > 0) begin
          open_lanes(items[wave[item]].pos - 1, ring_cycle + host.tx_byte.size() + items[wave[item]].pos + 2);
        end
        read_ids.push_back(host.post(4'(items[wave[item]].pos), RING_OP_READ, items[wave[item]].addr, 16'h0000));
      end
      if (RING_PACKET_BYTES*wave.size() < fetch_gap + RING_PACKET_BYTES) begin
        host.idle(fetch_gap + RING_PACKET_BYTES - RING_PACKET_BYTES*wave.size());
      end
      foreach (wave[item]) begin
        fetch_ids.push_back(host.post(4'(items[wave[item]].pos), RING_OP_FETCH, 16'h0000, 16'h3CC3));
      end
      foreach (wave[item]) begin
        ring_wait(fetch_ids[item]);
      end
      left = rest;
      foreach (wave[item]) begin
        if (host.by_id[read_ids[item]].ack_back && host.by_id[fetch_ids[item]].ack_back
            && !host.by_id[read_ids[item]].lost && !host.by_id[fetch_ids[item]].lost) begin
          values[wave[item]] = host.by_id[fetch_ids[item]].data_back;
        end else begin
          left.push_back(wave[item]);
          retries++;
        end
        host.forget(read_ids[item]);
        host.forget(fetch_ids[item]);
      end
      if (retries > 4*items.size() + 64) begin
        tb_error("reads of several nodes keep being refused");
        return;
      end
    end
  endtask

  task automatic expect_list(int pos, logic [15:0] addrs [$], logic [15:0] expected [$], string what);
    logic [15:0] values [$];
    read_list(pos, addrs, values);
    foreach (addrs[item]) begin
      check_count++;
      if (values[item] !== expected[item]) begin
        tb_error($sformatf("%s: node %0d address %h reads %h, expected %h", what, pos, addrs[item],
                           values[item], expected[item]));
      end
    end
  endtask

  task automatic all_traffic(traffic_t mode);
    for (int part = 0; part < NPART; part++) begin
      agent[part].set_traffic(mode);
    end
  endtask

  // Off-centre eyes on half the pins, so that the drift walk of every group steps codes. A wide eye
  // shifted by one or two codes leaves exactly one of the two counted offsets outside it. The other
  // pins are centred with both counted offsets just outside, so that their early and late counts
  // nearly cancel. Every monitor slice serves two pins of each kind, chosen by the pin's group and
  // slice rather than drawn, so that a count fault in any slice of the partition moves a centred
  // pin's difference past a threshold of 64 whatever the traffic data.
  task automatic drift_some_eyes(int part);
    for (int pin = 8; pin < NPIN; pin++) begin
      if ((pin / MON_SLICES + pin % MON_SLICES) % 2 == 0) begin
        int shift;
        shift = 1 + (pin / 2) % 2;
        agent[part].set_eye(1'b1, pin, 3, 12);
        agent[part].eye_shift[pin] = ((pin / 4) % 2 == 0) ? shift : -shift;
      end else begin
        agent[part].set_eye(1'b1, pin, 5 - pin % 3, 10 + pin % 3);
        agent[part].eye_shift[pin] = 0;
      end
    end
  endtask

  // One bin of every monitor slice in each partition, from a group that changes with the
  // partition, at the offset with the largest count
  task automatic check_slices(logic [7:0] parts);
    quiesce(active);
    lane_clocks_on = 1'b0;
    for (int part = 0; part < NPART; part++) begin
      int pins [$];
      int offsets [$];
      if (!parts[part]) begin
        continue;
      end
      for (int slice = 0; slice < MON_SLICES; slice++) begin
        int pin;
        int best;
        pin = ((slice + part) % NGROUP)*MON_SLICES + slice;
        best = 0;
        for (int offset = 1; offset < OFFSETS; offset++) begin
          if (agent[part].histogram.expected(pin, offset) > agent[part].histogram.expected(pin, best)) begin
            best = offset;
          end
        end
        pins.push_back(pin);
        offsets.push_back(best);
      end
      compare_bins(part, pins, offsets);
    end
    lane_clocks_on = 1'b1;
    for (int part = 0; part < NPART; part++) begin
      agent[part].pause = 1'b0;
    end
  endtask

  // Full deskew on every pin position: in partition p the pins p, p + 8, p + 16 and so on arrive with
  // no flight skew and take the skew of 8, which selects the oldest word of the aligner's history
  // (Alignment). Across the eight partitions every pin position uses that word once, with its data
  // checked on dq_ (pins that the repair map drops aside).
  task automatic full_deskew_pins(int part);
    for (int pin = part; pin < NPIN; pin += NPART) begin
      agent[part].set_flight(pin, 0);
      agent[part].datapath.skew[1][pin] = agent[part].skew_for(1'b1, pin);
      write_list.push_back('{part + 1, REG_SKEW_HI + 16'(pin), 16'(agent[part].skew_for(1'b1, pin))});
    end
  endtask

  // Each channel marks one DQ pin and one redundant pin as failed, so that the lanes above the DQ
  // pin move up by one and DPAR lane 73 comes from the other redundant pin (Repair and parity).
  // Even partitions keep pin 74 of each channel in use and odd ones pin 75, and the two fields of
  // the map swap with the channel. The redundant pin in use has a flight skew of its own, so its
  // skew table entry reaches st_perr. Both failed pins sit far off centre, so that a drift walk that
  // did not skip them would step their codes (Drift: "Pins marked as failed are skipped"). The
  // failed DQ pin is never one of the partition's full-deskew pins.
  task automatic workload_repair(int part);
    for (int channel = 0; channel < NCHANNEL; channel++) begin
      int dq_pin;
      int spare_failed;
      int spare_used;
      dq_pin = 9 + 5*part + 23*channel;
      while ((CHANNEL_PINS*channel + dq_pin) % NPART == part) begin
        dq_pin++;
      end
      spare_failed = (part % 2 == 0) ? CHANNEL_PINS - 1 : CHANNEL_PINS - 2;
      spare_used = (part % 2 == 0) ? CHANNEL_PINS - 2 : CHANNEL_PINS - 1;
      if (channel == 0) begin
        set_repair(part, channel, {1'b1, 7'(spare_failed), 1'b1, 7'(dq_pin)});
      end else begin
        set_repair(part, channel, {1'b1, 7'(dq_pin), 1'b1, 7'(spare_failed)});
      end
      agent[part].set_eye(1'b1, CHANNEL_PINS*channel + dq_pin, 3, 12);
      agent[part].eye_shift[CHANNEL_PINS*channel + dq_pin] = 4;
      agent[part].set_eye(1'b1, CHANNEL_PINS*channel + spare_failed, 3, 12);
      agent[part].eye_shift[CHANNEL_PINS*channel + spare_failed] = -4;
      if ((CHANNEL_PINS*channel + spare_used) % NPART != part) begin
        int pin;
        pin = CHANNEL_PINS*channel + spare_used;
        agent[part].set_flight(pin, 179*(1 + (part + 3*channel) % 6));
        agent[part].datapath.skew[1][pin] = agent[part].skew_for(1'b1, pin);
        write_list.push_back('{part + 1, REG_SKEW_HI + 16'(pin), 16'(agent[part].skew_for(1'b1, pin))});
      end
    end
  endtask

  // Every pin from 8 on has exactly one of the two counted offsets outside its eye, the early one
  // on even pins and the late one on odd pins. Under a threshold of 600 the true difference of
  // about 512 steps nothing, while a side count that is some 90 too high on the outer side steps
  // the pin, in every monitor slice.
  task automatic one_sided_eyes(int part);
    for (int pin = 8; pin < NPIN; pin++) begin
      agent[part].set_eye(1'b1, pin, 3, 12);
      agent[part].eye_shift[pin] = (pin % 2 == 0) ? 1 : -1;
    end
  endtask

  // Sustained traffic at the high rate through one full sweep
  // Clear sweep_run once the next offset has gone out, with the lane clocks stopped while the write
  // crosses the ring, and then stop the traffic, so that the window is discarded and the write lands
  // in the lead of its repeat or just before it. The sweep must then be idle (Sweep): st_busy low,
  // cu_shoff back at the window's offset and no window opening for a whole dwell of traffic.
  task automatic stop_in_lead(int part);
    int id;
    int limit;
    int offset;
    limit = 0;
    while (!(agent[part].sweep_tracking && agent[part].sweep.state == sweep_model::OPEN
             && agent[part].sweep.next_sent && agent[part].phy_state == PHY_RUN) && limit < 20000) begin
      phy_cycle(part);
      limit++;
    end
    lane_hold_after(part, agent[part].cycle + 1);
    agent[part].pause = 1'b1;
    id = host.post(4'(part + 1), RING_OP_WRITE, REG_CTRL, 16'h0002);
    ring_write_id(id, $sformatf("p%0d write that stops the sweep in a lead", part));
    part_clock_on[part] = 1'b1;

    limit = 0;
    while (agent[part].sweep.state != sweep_model::WAIT_OPEN && limit < 64) begin
      phy_cycle(part);
      limit++;
    end
    if (agent[part].sweep.state != sweep_model::WAIT_OPEN) begin
      tb_error($sformatf("p%0d the gap after the stop discarded no window", part));
    end
    offset = agent[part].sweep.offset;
    agent[part].sweep.state = sweep_model::STOPPED;
    agent[part].sweep_tracking = 1'b0;
    agent[part].pause = 1'b0;
    wait_lane(part, 20);

    // A window that opened would hold st_busy high until it closed
    for (int cycle = 0; cycle < agent[part].sweep.dwell + 40; cycle++) begin
      phy_cycle(part);
      check_count++;
      if (st_busy[part] !== 1'b0 || cu_shoff[part] !== 4'(offset)) begin
        tb_error($sformatf("p%0d after a stop in a lead: st_busy %b cu_shoff %0d, expected 0 and %0d", part,
                           st_busy[part], cu_shoff[part], offset));
        break;
      end
    end
    stopped_in_lead++;
  endtask

  // The sweeps of every partition stopped in a lead, then started again
  task automatic stops_in_lead();
    int jobs;
    for (int part = 0; part < NPART; part++) begin
      write_list.push_back('{part + 1, REG_LEAD, 16'd15});
      agent[part].sweep.lead = 15;
    end
    write_batch();
    start_sweeps(active, 1'b1);
    wait_locked(active);
    jobs = 0;
    for (int part = 0; part < NPART; part++) begin
      jobs++;
      fork
        automatic int p = part;
        begin
          stop_in_lead(p);
          jobs--;
        end
      join_none
    end
    while (jobs > 0) begin
      @(negedge ring_clk);
    end
    tb_check(stopped_in_lead == NPART, $sformatf("only %0d of %0d sweeps stopped in a lead", stopped_in_lead, NPART));
    start_sweeps(active, 1'b1);
    wait_locked(active);
    stop_sweeps(active, -1, 0, 1'b1);
  endtask

  task automatic test_workload();
    int longest_latency;
    realtime traffic_start;
    realtime traffic_end;
    bring_up(32, 4, 1'b0);
    tb_note("configured");
    // Thresholds near the typical differences, so that a miscount of a few dozen words moves a
    // decision: 64 splits the pins with both counted offsets outside the eye, 440 the pins with
    // one, and 1100 should step nothing. Partition 0 has one-sided eyes under 600.
    for (int part = 0; part < NPART; part++) begin
      setup_eyes(part, 3, 6, 1'b1);
      if (part == 0) begin
        one_sided_eyes(part);
      end else begin
        drift_some_eyes(part);
      end
      setup_sweep(part, 256, 2, 2, (part == 0) ? 600 : (part == 3) ? 440 : (part == 7) ? 1100 : 64);
      agent[part].parity_error_percent = 1;
      agent[part].beat_check = 1'b1;
      full_deskew_pins(part);
      workload_repair(part);
    end
    // Skews and repair maps are written with the traffic stopped
    write_gated();
    agent[0].latency_armed = 1'b1;
    all_traffic(TRAFFIC_CONTINUOUS);
    start_sweeps(active, 1'b1);
    traffic_start = $realtime;
    wait_locked(active);
    stop_sweeps(active, NGROUP - 1, OFFSETS - 1, 1'b1);

    for (int part = 0; part < NPART; part++) begin
      tb_check(agent[part].busy_last_run == 4096*NPIN/MON_SLICES,
               $sformatf("p%0d st_busy high for %0d cycles in a full sweep, expected %0d", part,
                         agent[part].busy_last_run, 4096*NPIN/MON_SLICES));
    end
    // Every partition with a low threshold stepped codes, and all sent every update
    wait_lanes(active, 2*NPIN);
    traffic_end = $realtime;
    for (int part = 0; part < NPART; part++) begin
      tb_note($sformatf("p%0d %0d code steps, %0d code updates", part, agent[part].drift.steps, agent[part].cu_updates));
      if (agent[part].drift.threshold < 500) begin
        tb_check(agent[part].drift.steps > 0, $sformatf("p%0d stepped no code in a full sweep", part));
      end
      tb_check(agent[part].drift.pending_count() == 0,
               $sformatf("p%0d %0d code updates never left", part, agent[part].drift.pending_count()));
    end
    longest_latency = agent[0].latency_measured;
    tb_check(longest_latency == 5, $sformatf("read latency %0d lane cycles at 8 UI of skew, expected 5",
                                             longest_latency));
    $display("FIGURE sweep_cycles %0d", agent[0].busy_last_run);
    $display("FIGURE monitor_slices %0d", MON_SLICES);
    $display("FIGURE read_latency_cycles %0d", longest_latency);
    // The span of sustained traffic, over which the sign-off takes the power
    $display("FIGURE traffic_start_ns %0d", $rtoi(traffic_start));
    $display("FIGURE traffic_end_ns %0d", $rtoi(traffic_end));
    stops_in_lead();
    check_histograms(8'h01, MON_SLICES, 8);
    check_slices(8'hFE);
    checks_required = 500000;
  endtask

  // Rate switches under traffic at random phases
  task automatic switch_rates(int part, int count);
    for (int switch_index = 0; switch_index < count; switch_index++) begin
      int done;
      int limit;
      wait_lane(part, agent[part].random.range(80, 240));
      #(real'(agent[part].random.range(0, 1500)) / 1000.0);
      done = agent[part].switches_done;
      rate_hi[part] = ~rate_hi[part];
      limit = 0;
      while (agent[part].switches_done == done && limit < 4000) begin
        @(negedge ring_clk);
        limit++;
      end
      if (agent[part].switches_done == done) begin
        tb_error($sformatf("p%0d rate switch %0d never completed", part, switch_index));
        return;
      end
    end
  endtask

  // One lane cycle of the clock that the PHY uses
  // The clock is named with a constant index, so that the simulator sees a fixed event for each
  // partition however many of these waits run at once
  `define DSK_PHY_EDGE(N) \
    N: begin \
      if (agent[N].phy_on_hi) begin \
        @(negedge lclk_hi[N]); \
      end else begin \
        @(negedge lclk_lo[N]); \
      end \
    end

  task automatic phy_cycle(int part);
    case (part)
      `DSK_PHY_EDGE(0)
      `DSK_PHY_EDGE(1)
      `DSK_PHY_EDGE(2)
      `DSK_PHY_EDGE(3)
      `DSK_PHY_EDGE(4)
      `DSK_PHY_EDGE(5)
      `DSK_PHY_EDGE(6)
      `DSK_PHY_EDGE(7)
      default: tb_error($sformatf("no partition %0d", part));
    endcase
  endtask

  `undef DSK_PHY_EDGE

  // A rate request that returns to the rate in use before the switch (Rate changes): after the PHY
  // has halted, so that the sequencer has reached DRAIN, or right after the request, while the
  // sequencer waits for the halt. The sequencer goes back to IDLE without touching the clocks, and
  // the PHY resumes at the old rate with no beat lost or repeated.
  task automatic withdraw_rate(int part, bit after_halt);
    int done;
    int limit;
    wait_lane(part, agent[part].random.range(80, 240));
    done = agent[part].withdrawals;
    rate_hi[part] = ~rate_hi[part];
    if (after_halt) begin
      limit = 0;
      while (!agent[part].halted_out && limit < 400) begin
        phy_cycle(part);
        limit++;
      end
      repeat (2) phy_cycle(part);
    end else begin
      repeat (3) phy_cycle(part);
    end
    rate_hi[part] = ~rate_hi[part];
    limit = 0;
    while (agent[part].withdrawals == done && limit < 4000) begin
      @(negedge ring_clk);
      limit++;
    end
    if (agent[part].withdrawals == done) begin
      tb_error($sformatf("p%0d withdrawn rate request never ended", part));
    end
  endtask

  // A request that moves back after a completed change but before the PHY has counted its 8 cycles of
  // cu_rate at its request (PHY black-box view). The return comes RETURN_TICKS lane cycles after the
  // PHY first sees cu_rate at its request, once the sequencer has counted its own 4 cycles of
  // agreement and has marked the high phy_halted as old. The PHY then keeps phy_halted high for the
  // new request, and the sequencer must take it as an answer after 96 cycles and change back (Rate
  // changes). So the change back cannot report its rate before those 96 cycles of the old leg and a
  // reload of 152 cycles of the new one.
  localparam int RETURN_TICKS = 4;

  task automatic return_before_resume(int part);
    int      returns;
    int      halts;
    int      limit;
    bit      old_rate;
    realtime returned;
    realtime least;
    wait_lane(part, agent[part].random.range(80, 240));
    #(real'(agent[part].random.range(0, 1500)) / 1000.0);
    returns = agent[part].late_returns;
    halts = agent[part].halts_raised;
    old_rate = rate_hi[part];
    agent[part].returns_late = 1'b1;
    rate_hi[part] = !old_rate;
    limit = 0;
    while (!(agent[part].phy_state == PHY_WAIT_RATE && agent[part].agree_count > 0) && limit < 4000) begin
      phy_tick(part);
      limit++;
    end
    repeat (RETURN_TICKS - 1) phy_tick(part);
    rate_hi[part] = old_rate;
    returned = $realtime;

    // phy_halted stays high until cu_rate shows the old rate again
    limit = 0;
    while (cu_rate[part] !== old_rate && limit < 2000) begin
      phy_tick(part);
      check_count++;
      if (phy_halted[part] !== 1'b1) begin
        tb_error($sformatf("p%0d the PHY lowered phy_halted after a request that moved before its 8 cycles", part));
        break;
      end
      limit++;
    end
    least = 96.0*(old_rate ? 2.0*lo_half : 2.0*hi_half) + real'(NPIN)*(old_rate ? 2.0*hi_half : 2.0*lo_half);
    check_count++;
    if (cu_rate[part] !== old_rate) begin
      tb_error($sformatf("p%0d the change back to rate %0d never reported its rate after a request that moved before the PHY resumed",
                         part, old_rate));
    end else if ($realtime - returned < least) begin
      tb_error($sformatf("p%0d the change back reported its rate %0.1f ns after the request, before the old phy_halted could answer it (%0.1f ns)",
                         part, $realtime - returned, least));
    end
    if (agent[part].verbose) begin
      tb_note($sformatf("p%0d change back to rate %0d reported %0.1f ns after the request moved", part, old_rate,
                        $realtime - returned));
    end
    wait_running(part, "request moved before the PHY resumed");
    tb_check(agent[part].late_returns == returns + 1 && agent[part].halts_raised == halts + 1,
             $sformatf("p%0d request moved before the PHY resumed: %0d returns ended, %0d halts", part,
                       agent[part].late_returns - returns, agent[part].halts_raised - halts));
    tb_check(cu_rate[part] === old_rate && st_rate[part] === old_rate,
             $sformatf("p%0d after the change back cu_rate %b st_rate %b, requested %b", part, cu_rate[part],
                       st_rate[part], old_rate));
    agent[part].returns_late = 1'b0;
  endtask

  // A rate change that begins in the lead of a window, once cu_shoff shows the next offset: the open
  // window is discarded, and cu_shoff keeps the next offset while the sequencer is busy and returns
  // to the window's offset only when it is idle again (Sweep, "Rate changes inside a sweep")
  task automatic switch_in_lead(int part);
    int done;
    int limit;
    int checked;
    limit = 0;
    while (!(agent[part].sweep_tracking && agent[part].sweep.state == sweep_model::OPEN
             && agent[part].sweep.next_sent && agent[part].phy_state == PHY_RUN
             && agent[part].shoff_history[agent[part].cycle_slot(agent[part].cycle)] == agent[part].sweep.next_offset())
           && limit < 20000) begin
      phy_cycle(part);
      limit++;
    end
    done = agent[part].switches_done;
    checked = agent[part].shoff_holds_checked;
    agent[part].shoff_hold_armed = 1'b1;
    rate_hi[part] = ~rate_hi[part];
    limit = 0;
    while (agent[part].switches_done == done && limit < 4000) begin
      @(negedge ring_clk);
      limit++;
    end
    tb_check(agent[part].switches_done != done && agent[part].shoff_holds_checked == checked + 1,
             $sformatf("p%0d rate change in the lead of a window never completed", part));
  endtask

  // A rate switch with a lane reset of the minimum length around its clock gap (Resets, "Lane reset
  // in a rate switch"). The old leg's last edge comes 11.5 of its cycles after phy_halted rises: the
  // flag is registered, the sequencer leaves WAIT_HALT, drains for eight cycles and enters SWITCH,
  // and the old leg's enable synchronizer takes two more edges. Start 0 lies in the old leg's
  // third-last cycle, where the logic still takes the reset while the leg runs. Each further start
  // comes one high-rate cycle later, plus a random part of a cycle, through the old leg's last two
  // cycles and the gap into the first cycles of the new leg.
  task automatic switch_with_reset(int part, int point);
    int      done;
    int      limit;
    realtime old_period;
    realtime start;
    wait_lane(part, agent[part].random.range(80, 240));
    #(real'(agent[part].random.range(0, 1500)) / 1000.0);
    done = agent[part].switches_done;
    old_period = rate_hi[part] ? 2.0*hi_half : 2.0*lo_half;
    rate_hi[part] = ~rate_hi[part];
    limit = 0;
    while (!agent[part].halted_out && limit < 400) begin
      phy_cycle(part);
      limit++;
    end
    start = halt_at[part] + 9.5*old_period + real'(point - 1)*2.0*hi_half
            + real'(agent[part].random.range(0, 700))/1000.0;
    if (!agent[part].halted_out || start <= $realtime) begin
      tb_error($sformatf("p%0d the PHY did not halt in time for the lane reset of switch point %0d", part, point));
      return;
    end
    #(start - $realtime);
    lane_reset(part, 40.0);
    limit = 0;
    while (agent[part].switches_done == done && limit < 4000) begin
      @(negedge ring_clk);
      limit++;
    end
    if (agent[part].switches_done == done) begin
      tb_error($sformatf("p%0d rate switch with a lane reset at point %0d never completed", part, point));
    end
  endtask

  // After a lane reset the sweep waits for CTRL, and LEAD is back at 0. DWELL is back at 256, which
  // the run uses anyway. Drift stays off.
  task automatic restart_sweep(int part);
    part_write(part, REG_LEAD, 16'(agent[part].sweep.lead));
    agent[part].arm_sweep();
    part_write(part, REG_CTRL, 16'h0001);
    wait_locked(8'(1) << part);
  endtask

  // Partitions 4 to 7 switch to the low rate with their own skews, and then back and forth four times
  // with a lane reset in each switch. Each partition takes two neighbouring start points, so that
  // every start point of both directions is used once.
  task automatic switches_with_resets(int part);
    switch_rates(part, 1);
    for (int switch_index = 0; switch_index < 4; switch_index++) begin
      switch_with_reset(part, 2*(part - 4) + switch_index/2);
      if (switch_index < 3) begin
        restart_sweep(part);
      end
    end
  endtask

  // Partitions 3 to 7 are checked and parked after their switches
  task automatic retire_after_switches(int part, int switches);
    quiesce(8'(1) << part);
    tb_check(agent[part].beat_queue.size() == 0,
             $sformatf("p%0d %0d beats never reached dq_", part, agent[part].beat_queue.size()));
    tb_check(agent[part].drift.steps == 0, $sformatf("p%0d the model stepped %0d codes", part, agent[part].drift.steps));
    tb_check(agent[part].switches_done == switches,
             $sformatf("p%0d made %0d rate switches, expected %0d", part, agent[part].switches_done, switches));
    park(8'(1) << part);
  endtask

  task automatic test_rate_switch();
    int held_low;
    int held_high;
    held_low = 0;
    held_high = 0;
    bring_up(24, 8, 1'b1);
    for (int part = 0; part < NPART; part++) begin
      // A group that mixed rates would step its codes: early 2 is about 512 at the high rate and 0 at the low
      for (int pin = 0; pin < NPIN; pin++) begin
        agent[part].set_eye(1'b1, pin, 3, 12);
        agent[part].set_eye(1'b0, pin, 0, OFFSETS - 1);
      end
      // Partitions 4 to 7 count at 12 of the 16 offsets at both rates, so that the words left in the
      // FIFO at a lane reset carry counts
      if (part >= 4) begin
        for (int pin = 0; pin < NPIN; pin++) begin
          agent[part].set_eye(1'b1, pin, 6, 9);
          agent[part].set_eye(1'b0, pin, 6, 9);
        end
      end
      // Partition 3's PHY has the largest offset latency, so a change can begin inside a long lead
      agent[part].offset_latency = (part == 3) ? 13 : 0;
      setup_sweep(part, 256, agent[part].offset_latency + 2, 2, 200);
      agent[part].beat_check = 1'b1;
      agent[part].parity_error_percent = 2;
      agent[part].late_halt_percent = 40;
    end
    all_traffic(TRAFFIC_CONTINUOUS);
    agent[0].latency_armed = 1'b1;
    write_batch();
    start_sweeps(active, 1'b1);
    wait_locked(active);
    for (int part = 0; part < NPART; part++) begin
      switch_jobs++;
      fork
        automatic int p = part;
        begin
          if (p == 3) begin
            switch_in_lead(p);
          end
          if (p >= 4) begin
            switches_with_resets(p);
          end else begin
            switch_rates(p, (p == 0) ? 16 : (p < 3) ? 6 : 1);
          end
          if (p == 0) begin
            withdraw_rate(p, 1'b1);
            switch_rates(p, 1);
            withdraw_rate(p, 1'b1);
            withdraw_rate(p, 1'b0);
            switch_rates(p, 1);
          end
          return_before_resume(p);
          if (p >= 3) begin
            retire_after_switches(p, (p == 3) ? 2 : 5);
          end
          switch_jobs--;
        end
      join_none
    end
    while (switch_jobs > 0) begin
      @(negedge ring_clk);
    end
    quiesce(active);
    for (int part = 0; part < 3; part++) begin
      tb_check(agent[part].beat_queue.size() == 0,
               $sformatf("p%0d %0d beats never reached dq_", part, agent[part].beat_queue.size()));
      tb_check(agent[part].drift.steps == 0, $sformatf("p%0d the model stepped %0d codes", part, agent[part].drift.steps));
      tb_note($sformatf("p%0d %0d switches (%0d with a late halt), %0d beats, %0d windows, %0d repeated, %0d groups tainted",
                        part, agent[part].switches_done, agent[part].late_halts, agent[part].beats_received,
                        agent[part].windows_committed, agent[part].windows_repeated, agent[part].groups_tainted));
    end
    tb_check(agent[0].latency_measured == 5, $sformatf("read latency %0d lane cycles at 8 UI of skew, expected 5",
                                                        agent[0].latency_measured));
    tb_note($sformatf("read_latency_cycles %0d", agent[0].latency_measured));
    tb_check(agent[0].switches_done == 18, $sformatf("p0 made %0d rate switches", agent[0].switches_done));
    tb_check(agent[0].withdrawals == 3, $sformatf("p0 saw %0d withdrawn requests", agent[0].withdrawals));
    tb_check(agent[0].late_halts >= 2, $sformatf("p0 halted late in only %0d switches", agent[0].late_halts));
    tb_check(agent[1].groups_tainted + agent[2].groups_tainted > 0, "no group finished with a rate change inside it");
    tb_check(agent[0].windows_repeated > 0, "no rate change fell inside an open window");
    expect_read(1, REG_CODE_HI + 16'd5, 16'd64, "code after switches");
    expect_read(1, REG_CODE_LO + 16'd5, 16'd64, "code after switches");
    check_histograms(8'h01, 19, 16);

    // Lane resets inside switches. A reset meets the stopped clock at least if it starts in the old
    // leg's last cycle or in the gap before the new leg's enable rises, more than one cycle of each
    // leg, which holds starts 2 to 4 of either direction whatever their random parts. The words left
    // in FIFO storage at each reset must not have been read again.
    for (int part = 4; part < NPART; part++) begin
      tb_check(agent[part].switch_resets == 4,
               $sformatf("p%0d saw %0d lane resets inside switches, expected 4", part, agent[part].switch_resets));
      held_low += agent[part].held_resets[0];
      held_high += agent[part].held_resets[1];
    end
    tb_note($sformatf("lane resets that met the stopped clock: %0d of 8 in changes to the low rate, %0d of 8 to the high rate",
                      held_low, held_high));
    tb_check(held_low >= 3 && held_high >= 3,
             $sformatf("only %0d and %0d lane resets met the stopped clock", held_low, held_high));
    lane_clocks_on = 1'b0;
    for (int part = 4; part < NPART; part++) begin
      compare_bins(part, agent[part].fifo_pins, agent[part].fifo_offsets);
    end
    lane_clocks_on = 1'b1;
    checks_required = 80000;
  endtask

  // Resets

  task automatic wait_window_close(int part);
    int closed;
    int limit;
    closed = agent[part].windows_committed + agent[part].commit_queue.size();
    limit = 0;
    while (agent[part].windows_committed + agent[part].commit_queue.size() == closed && limit < 20000) begin
      @(negedge ring_clk);
      limit++;
    end
  endtask

  // Skews are written with the traffic stopped, as the interface asks
  task automatic reprogram(int part, bit drift_enable);
    agent[part].pause = 1'b1;
    wait_lane(part, 8);
    for (int pin = 0; pin < NPIN; pin++) begin
      if (agent[part].skew_for(1'b1, pin) != 0) begin
        write_list.push_back('{part + 1, REG_SKEW_HI + 16'(pin), 16'(agent[part].skew_for(1'b1, pin))});
      end
    end
    write_list.push_back('{part + 1, REG_DWELL, 16'(agent[part].sweep.dwell)});
    write_list.push_back('{part + 1, REG_LEAD, 16'(agent[part].sweep.lead)});
    write_list.push_back('{part + 1, REG_DRIFT_K, 16'(agent[part].drift.k)});
    write_list.push_back('{part + 1, REG_DRIFT_THR, 16'(agent[part].drift.threshold)});
    write_batch();
    for (int pin = 0; pin < NPIN; pin++) begin
      agent[part].datapath.skew[1][pin] = agent[part].skew_for(1'b1, pin);
    end
    agent[part].beat_check = 1'b0;
    agent[part].pause = 1'b0;
  endtask

  task automatic expect_refused(int pos, logic [1:0] op, logic [15:0] addr, string what);
    bit          ack;
    logic [15:0] data;
    ring_op(pos, op, addr, 16'h0123, ack, data);
    if (ack) begin
      tb_error($sformatf("%s: node %0d took a packet while its far side was in reset", what, pos));
    end
  endtask

  // Post a packet so that its first byte reaches the node in the first ring cycle after the release
  task automatic first_cycle_access(int pos, logic [1:0] op, logic [15:0] addr, logic [15:0] data,
                                    output int id);
    id = host.post(4'(pos), op, addr, data);
  endtask

  task automatic lane_reset(int part, realtime length);
    lane_rst_n[part] = 1'b0;
    #(length);
    lane_rst_n[part] = 1'b1;
  endtask

  task automatic reprogram_parts(logic [7:0] parts);
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        agent[part].pause = 1'b1;
      end
    end
    wait_lane(0, 8);
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        for (int pin = 0; pin < NPIN; pin++) begin
          if (agent[part].skew_for(1'b1, pin) != 0) begin
            write_list.push_back('{part + 1, REG_SKEW_HI + 16'(pin), 16'(agent[part].skew_for(1'b1, pin))});
          end
        end
        write_list.push_back('{part + 1, REG_DWELL, 16'(agent[part].sweep.dwell)});
        write_list.push_back('{part + 1, REG_LEAD, 16'(agent[part].sweep.lead)});
        write_list.push_back('{part + 1, REG_DRIFT_K, 16'(agent[part].drift.k)});
        write_list.push_back('{part + 1, REG_DRIFT_THR, 16'(agent[part].drift.threshold)});
      end
    end
    write_batch();
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        for (int pin = 0; pin < NPIN; pin++) begin
          agent[part].datapath.skew[1][pin] = agent[part].skew_for(1'b1, pin);
        end
        agent[part].beat_check = 1'b0;
        agent[part].pause = 1'b0;
      end
    end
  endtask

  // A write posted so that it reaches partition node part in the first ring cycles after its reset ends
  task automatic lane_reset_with_probe(int part, realtime length, logic [15:0] value);
    fork
      lane_reset(part, length);
      begin
        #(length - 2.0*RING_HALF*real'(part + 1));
        probe_id = host.post(4'(part + 1), RING_OP_WRITE, REG_DWELL, value);
      end
      // The node refuses from about 18 ns into the reset, once the lane logic is in reset and the
      // node's synchronizer shows it, and this packet goes ahead of the probe
      begin
        #(15.0);
        expect_refused(part + 1, RING_OP_WRITE, REG_LEAD, "lane reset");
      end
    join
    ring_wait(probe_id);
    host.forget(probe_id);
  endtask

  // Registers after a lane reset of each listed partition, read in one pass over the nodes
  task automatic check_lane_registers(logic [7:0] parts, logic [15:0] probe_base);
    ring_read_t  items [$];
    logic [15:0] expected [$];
    logic [15:0] values [$];
    string       names [$];
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        items.push_back('{part + 1, REG_DWELL});
        expected.push_back(probe_base + 16'(part));
        names.push_back("DWELL");
        items.push_back('{part + 1, REG_CTRL});
        expected.push_back(16'h0000);
        names.push_back("CTRL");
        items.push_back('{part + 1, REG_STATUS});
        expected.push_back(16'h0001);
        names.push_back("STATUS");
        items.push_back('{part + 1, REG_CODE_HI + 16'd37});
        expected.push_back(16'd64);
        names.push_back("CODE_HI[37]");
        items.push_back('{part + 1, REG_SKEW_HI + 16'd3});
        expected.push_back(16'd0);
        names.push_back("SKEW_HI[3]");
      end
    end
    read_nodes(items, values);
    foreach (items[item]) begin
      check_count++;
      // DWELL holds either its reset value or the write that arrived as the reset ended
      if (values[item] !== expected[item] && !(names[item] == "DWELL" && values[item] === 16'd256)) begin
        tb_error($sformatf("p%0d %s reads %h after a lane reset, expected %h", items[item].pos - 1, names[item],
                           values[item], expected[item]));
      end
    end
  endtask

  // The last eight words of a partition's last window are still in its FIFO storage
  task automatic last_words(int part, output int pins [$], output int offsets [$]);
    pins.delete();
    offsets.delete();
    if (agent[part].last_record == null) begin
      tb_error($sformatf("p%0d closed no window", part));
      return;
    end
    for (int slice = MON_SLICES - FLUSH_DEPTH; slice < MON_SLICES; slice++) begin
      pins.push_back(agent[part].last_record.pin(slice));
      offsets.push_back(agent[part].last_record.offset);
    end
  endtask

  task automatic test_reset_lane();
    int pins [NPART][$];
    int offsets [NPART][$];
    bring_up(12, 4, 1'b0);
    park(8'hF0);
    for (int part = 0; part < 4; part++) begin
      setup_eyes(part, 3, 6, 1'b1);
      setup_sweep(part, 256, 2, 2, 200);
    end
    all_traffic(TRAFFIC_CONTINUOUS);
    write_batch();
    start_sweeps(active, 1'b0);
    wait_locked(active);

    // Four partitions per round, each reset at another lane cycle after a window closes, so that the
    // twelve resets fall across the whole transfer of a snapshot
    for (int round = 0; round < 3; round++) begin
      for (int part = 0; part < 4; part++) begin
        wait_window_close(part);
        wait_lane(part, 4*(4*round + part) + random.range(0, 3));
        lane_reset_with_probe(part, (round == 0) ? 40.0 : 40.0 + real'(random.range(0, 500))/1000.0,
                              16'(300 + part));
      end
      expect_read(0, REG_HSTAT, 16'h0000, "top after lane resets");
      check_lane_registers(8'h0F, 16'd300);
      reprogram_parts(active);
      start_sweeps(active, 1'b0);
      wait_locked(active);
    end
    stop_sweeps(active, -1, 0, 1'b0);
    check_histograms(active, 19, 8);

    // A lane reset alone adds nothing to the histogram: no word left in the FIFO is read again
    for (int part = 0; part < 4; part++) begin
      last_words(part, pins[part], offsets[part]);
      compare_bins(part, pins[part], offsets[part]);
    end
    fork
      lane_reset(0, 40.0);
      lane_reset(1, 40.0);
      lane_reset(2, 40.0);
      lane_reset(3, 40.0);
    join
    #(100.0);
    for (int part = 0; part < 4; part++) begin
      compare_bins(part, pins[part], offsets[part]);
    end
    checks_required = 100000;
  endtask

  task automatic ctl_reset(realtime length);
    for (int part = 0; part < NPART; part++) begin
      agent[part].ctl_reset_begin();
    end
    ctl_rst_n = 1'b0;
    #(length);
    ctl_rst_n = 1'b1;
    for (int part = 0; part < NPART; part++) begin
      agent[part].ctl_reset_end();
    end
  endtask

  task automatic test_reset_ctl();
    bring_up(12, 4, 1'b0);
    park(8'hF0);
    for (int part = 0; part < 4; part++) begin
      setup_eyes(part, 3, 6, 1'b1);
      setup_sweep(part, 256, 2, 2, 200);
    end
    all_traffic(TRAFFIC_CONTINUOUS);
    write_batch();
    start_sweeps(active, 1'b0);
    wait_locked(active);

    for (int round = 0; round < 4; round++) begin
      int          probe;
      int          fetch;
      wait_window_close(0);
      wait_lane(0, 12*round + random.range(0, 11));
      fork
        ctl_reset((round == 0) ? 20.0 : 20.0 + real'(random.range(0, 500))/1000.0);
        begin
          #(14.0);
          expect_refused(0, RING_OP_READ, REG_HSTAT, "ctl reset");
        end
        begin
          #(2.0);
          part_write(3, REG_DRIFT_THR, 16'd200);
        end
      join
      @(negedge ring_clk);
      first_cycle_access(0, RING_OP_READ, REG_HBIN + 16'(5*HBIN_PIN_STRIDE + 3), 16'h0000, probe);
      ring_wait(probe);
      host.forget(probe);
      expect_read(0, REG_HSTAT, 16'h0000, "HSTAT after ctl reset");
    end
    wait_lane(0, 600);
    stop_sweeps(active, -1, 0, 1'b0);
    check_histograms(8'h03, 38, 8);
    ctl_reset_at_rest();
    checks_required = 60000;
  endtask

  // A ctl_clk reset at rest adds nothing to the histogram: through fl_crst each partition drops the
  // words in its FIFO with its write pointer, the top's read pointer goes to 0, and no word left in
  // FIFO storage is read again (Resets, "A ctl_clk reset"). The lane clocks rest while bins are read.
  task automatic ctl_reset_at_rest();
    int pins [NPART][$];
    int offsets [NPART][$];
    quiesce(active);
    lane_clocks_on = 1'b0;
    for (int part = 0; part < NPART; part++) begin
      if (active[part]) begin
        int unsure_pins [$];
        int unsure_offsets [$];
        last_words(part, pins[part], offsets[part]);
        // Bins that hold words of uncertain arrival are read first, so that the model knows them
        foreach (pins[part][item]) begin
          if (agent[part].histogram.optional_count[pins[part][item]][offsets[part][item]] != 0
              || agent[part].histogram.unknown[pins[part][item]][offsets[part][item]] != 0) begin
            unsure_pins.push_back(pins[part][item]);
            unsure_offsets.push_back(offsets[part][item]);
          end
        end
        if (unsure_pins.size() > 0) begin
          compare_bins(part, unsure_pins, unsure_offsets);
        end
      end
    end
    lane_clocks_on = 1'b1;
    ctl_reset(20.0);
    #(100.0);
    lane_clocks_on = 1'b0;
    for (int part = 0; part < NPART; part++) begin
      if (active[part]) begin
        compare_bins(part, pins[part], offsets[part]);
      end
    end
    lane_clocks_on = 1'b1;
    for (int part = 0; part < NPART; part++) begin
      agent[part].pause = 1'b0;
    end
  endtask

  // Bytes near the end of the ring can still leave it until the reset reaches the nodes
  task automatic ring_reset(realtime length);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    host.abort();
    #(length - 16.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic test_reset_ring();
    bring_up(12, 4, 1'b0);
    // A completed read in every node, which the ring resets below must forget
    for (int part = 0; part < NPART; part++) begin
      logic [15:0] value;
      part_read(part, REG_DWELL, value);
    end
    park(8'hFC);
    for (int part = 0; part < 2; part++) begin
      setup_eyes(part, 3, 6, 1'b1);
      setup_sweep(part, 256, 2, 2, 200);
    end
    all_traffic(TRAFFIC_CONTINUOUS);
    write_batch();
    start_sweeps(active, 1'b0);
    wait_locked(active);

    for (int round = 0; round < 8; round++) begin
      int          write_id;
      int          probe;
      logic [15:0] value;
      bit          ack;
      logic [15:0] data;
      // A write in flight, cut at a different cycle of its handshake each round
      write_id = host.post(4'd1, RING_OP_WRITE, REG_DRIFT_THR, 16'(300 + round));
      repeat (1 + 2*round) @(negedge ring_clk);
      ring_reset((round % 2 == 0) ? 40.0 : 40.0 + real'(random.range(0, 500))/1000.0);
      host.forget(write_id);
      first_cycle_access(2, RING_OP_READ, REG_DWELL, 16'h0000, probe);
      repeat (40) @(negedge ring_clk);
      if (!host.done(probe)) begin
        host.abort();
      end
      host.forget(probe);
      part_read(0, REG_DRIFT_THR, value);
      tb_check(value == 16'd200 || value == 16'(300 + round),
               $sformatf("DRIFT_THR reads %0d after a ring reset cut its write", value));
      part_write(0, REG_DRIFT_THR, 16'd200);
      // The read-data register is cleared, so a fetch is refused until the next read
      ring_reset(40.0);
      repeat (6) @(negedge ring_clk);
      ring_op(2, RING_OP_FETCH, 16'h0000, 16'h1234, ack, data);
      tb_check(!ack, "fetch taken after a ring reset with no read");
      if (round == 0) begin
        for (int pos = 1; pos <= NPART; pos++) begin
          ring_op(pos, RING_OP_FETCH, 16'h0000, 16'h1234, ack, data);
          tb_check(!ack, $sformatf("node %0d took a fetch after a ring reset with no read", pos));
        end
      end
      expect_read(2, REG_DWELL, 16'd256, "DWELL after ring reset");
    end
    stop_sweeps(active, -1, 0, 1'b0);
    check_histograms(8'h01, 38, 8);
    checks_required = 30000;
  endtask

  // All resets, together and in random order, across ring handshakes and flush pointer changes
  task automatic test_reset_all();
    bring_up(12, 4, 1'b0);
    park(8'hF2);
    for (int part = 0; part < 4; part++) begin
      if (active[part]) begin
        setup_eyes(part, 3, 6, 1'b1);
        setup_sweep(part, 256, 2, 2, 200);
      end
    end
    all_traffic(TRAFFIC_CONTINUOUS);
    write_batch();
    start_sweeps(active, 1'b0);
    wait_locked(active);

    for (int round = 0; round < 6; round++) begin
      int order [3];
      int write_id;
      int read_id;
      if (round % 2 == 0) begin
        wait_window_close(0);
        wait_lane(0, round);
      end else begin
        write_id = host.post(4'd4, RING_OP_WRITE, REG_DRIFT_THR, 16'd200);
        read_id = host.post(4'd0, RING_OP_READ, REG_HBIN + 16'(3*HBIN_PIN_STRIDE), 16'h0000);
        repeat (round) @(negedge ring_clk);
      end
      for (int item = 0; item < 3; item++) begin
        order[item] = item;
      end
      for (int item = 2; item > 0; item--) begin
        int other;
        int keep;
        other = random.range(0, item);
        keep = order[item];
        order[item] = order[other];
        order[other] = keep;
      end
      fork
        begin
          if (round != 0) #(real'(random.range(0, 30000))/1000.0 * real'(order[0]));
          lane_reset(0, 40.0 + real'(random.range(0, 900))/1000.0);
        end
        begin
          if (round != 0) #(real'(random.range(0, 30000))/1000.0 * real'(order[1]));
          ctl_reset(20.0 + real'(random.range(0, 900))/1000.0);
        end
        begin
          if (round != 0) #(real'(random.range(0, 30000))/1000.0 * real'(order[2]));
          ring_reset(40.0 + real'(random.range(0, 900))/1000.0);
        end
        begin
          if (round == 3) begin
            #(5.0);
            lane_reset(3, 40.0);
          end
        end
      join
      host.abort();
      repeat (8) @(negedge ring_clk);
      expect_read(1, REG_CTRL, 16'h0000, "CTRL after the resets");
      expect_read(0, REG_HSTAT, 16'h0000, "HSTAT after the resets");
      reprogram(0, 1'b0);
      if (round == 3) begin
        reprogram(3, 1'b0);
        start_sweeps(8'h08, 1'b0);
      end
      start_sweeps(8'h01, 1'b0);
      wait_locked(8'h09);
    end

    // A clear walk cut by a ctl reset leaves the bins partly cleared; a second clear finishes it
    quiesce(active);
    fork
      reg_write(0, REG_HCLEAR, 16'h0004);
      begin
        #(60.0);
        ctl_reset(20.0);
      end
    join
    expect_read(0, REG_HSTAT, 16'h0000, "HSTAT after a cut clear");
    clear_histograms(8'h04);
    for (int part = 0; part < NPART; part++) begin
      agent[part].pause = 1'b0;
    end
    stop_sweeps(active, -1, 0, 1'b0);
    check_histograms(8'h05, 38, 8);
    checks_required = 60000;
  endtask

  // SRAM model: plain writes, clears and saturation seen through the ring
  task automatic hbin_write(int part, int pin, int offset, int value);
    reg_write(0, REG_HBIN + 16'(part*HBIN_PART_STRIDE + pin*HBIN_PIN_STRIDE + offset), 16'(value));
    if (pin < NPIN) begin
      agent[part].histogram.set(pin, offset, value);
    end
  endtask

  task automatic hbin_expect(int part, int pin, int offset, int value, string what);
    expect_read(0, REG_HBIN + 16'(part*HBIN_PART_STRIDE + pin*HBIN_PIN_STRIDE + offset), 16'(value), what);
  endtask

  // Two windows, offsets 0 and 1 of group 0. Injected mismatches start once the first window is open.
  task automatic one_window_sweep(logic [7:0] parts);
    start_sweeps(parts, 1'b0);
    for (int part = 0; part < NPART; part++) begin
      int limit;
      limit = 0;
      while (parts[part] && st_busy[part] !== 1'b1 && limit < 2000) begin
        @(negedge ring_clk);
        limit++;
      end
    end
    wait_lane(0, 16);
    for (int part = 0; part < NPART; part++) begin
      agent[part].injecting = parts[part];
    end
    wait_locked(parts);
    stop_sweeps(parts, 0, 1, 1'b0);
    for (int part = 0; part < NPART; part++) begin
      agent[part].injecting = 1'b0;
    end
  endtask

  task automatic test_sram_model();
    bring_up(0, 0, 1'b0);
    park(8'hBE);
    setup_sweep(0, 256, 2, 0, 0);
    setup_sweep(6, 256, 2, 0, 0);
    all_traffic(TRAFFIC_CONTINUOUS);
    write_batch();

    // Write 1, 2, read 2, write 0, read 0, with the three other bins of the word kept. These need
    // the ring and ctl_clk alone, so the lane clocks rest.
    park(8'h41);
    for (int item = 0; item < 3; item++) begin
      int part;
      int pin;
      int offset;
      part = (item == 0) ? 0 : (item == 1) ? 5 : 7;
      pin = (item == 0) ? 7 : (item == 1) ? 151 : 0;
      offset = (item == 0) ? 10 : (item == 1) ? 15 : 0;
      for (int other = 0; other < 4; other++) begin
        hbin_write(part, pin, (offset & 12) + other, 16'h1111 * (other + 1));
      end
      hbin_write(part, pin, offset, 1);
      hbin_write(part, pin, offset, 2);
      hbin_expect(part, pin, offset, 2, "bin written 1 then 2");
      hbin_write(part, pin, offset, 0);
      hbin_expect(part, pin, offset, 0, "bin written 0");
      for (int other = 0; other < 4; other++) begin
        if ((offset & 12) + other != offset) begin
          hbin_expect(part, pin, (offset & 12) + other, 16'h1111 * (other + 1), "neighbour in the word");
        end
      end
    end
    hbin_write(0, 152, 0, 77);
    hbin_expect(0, 152, 0, 0, "pin 152");
    hbin_expect(0, 200, 9, 0, "pin 200");

    // Cleared, +3, +1 reads 4; 65534 + 3 and 65535 + 0 stay at 65535
    hbin_write(0, 20, 0, 9);
    hbin_write(0, 20, 0, 0);
    hbin_write(0, 21, 0, 65534);
    hbin_write(0, 22, 0, 65535);
    hbin_write(6, 33, 0, 3);
    unpark(8'h41);
    agent[0].inject_count[20][0] = 3;
    agent[0].inject_count[21][0] = 3;
    agent[6].inject_count[33][0] = 1;
    one_window_sweep(8'h41);
    quiesce(8'h41);
    for (int part = 0; part < NPART; part++) begin
      agent[part].pause = 1'b0;
    end
    hbin_expect(0, 20, 0, 3, "cleared bin after +3");
    hbin_expect(6, 33, 0, 4, "bin at 3 after +1");
    agent[0].inject_count[20][0] = 1;
    one_window_sweep(8'h01);
    quiesce(active);
    hbin_expect(0, 20, 0, 4, "cleared bin after +3, +1");
    hbin_expect(0, 21, 0, 65535, "bin held at 65535");
    hbin_expect(0, 22, 0, 65535, "bin held at 65535");
    check_histograms(8'h41, 5, 0);
    checks_required = 800;
  endtask

  // Offset lead against the PHY's offset latency, with and without gaps
  task automatic test_offset_lead();
    int latency [4];
    int discards;
    latency = '{0, 2, 4, 13};
    bring_up(12, 4, 1'b0);
    park(8'hF0);
    for (int part = 0; part < 4; part++) begin
      agent[part].offset_latency = latency[part];
      for (int pin = 0; pin < NPIN; pin++) begin
        agent[part].set_eye(1'b1, pin, 5, 10);
      end
      setup_sweep(part, 256, latency[part] + 2, 2, 200);
    end
    all_traffic(TRAFFIC_CONTINUOUS);
    write_batch();

    // Continuous traffic: the full sweep takes its nominal length at every latency
    start_sweeps(active, 1'b0);
    wait_locked(active);
    stop_sweeps(active, NGROUP - 1, OFFSETS - 1, 1'b0);
    for (int part = 0; part < 4; part++) begin
      tb_check(agent[part].busy_last_run == 4096*NPIN/MON_SLICES,
               $sformatf("p%0d full sweep at offset latency %0d took %0d cycles", part, latency[part],
                         agent[part].busy_last_run));
    end
    tb_note($sformatf("sweep_cycles %0d at %0d slices", agent[3].busy_last_run, MON_SLICES));

    // Gaps in phy_vld: spoilt windows are repeated
    for (int part = 0; part < 4; part++) begin
      agent[part].burst_min = 20;
      agent[part].burst_max = 60;
      agent[part].gap_min = 1;
      agent[part].gap_max = 5;
    end
    all_traffic(TRAFFIC_BURST);
    start_sweeps(active, 1'b0);
    wait_locked(active);
    stop_sweeps(active, 0, 9, 1'b0);
    discards = 0;
    for (int part = 0; part < 4; part++) begin
      tb_note($sformatf("p%0d latency %0d: %0d windows repeated after gaps", part, latency[part],
                        agent[part].sweep.discards));
      discards += agent[part].sweep.discards;
    end
    tb_check(discards >= 4, $sformatf("gaps spoilt only %0d windows", discards));

    // The offsets just inside the hard eye edges count nothing
    for (int part = 0; part < 4; part++) begin
      for (int pin = 0; pin < NPIN; pin++) begin
        tb_check(agent[part].histogram.expected(pin, 5) == 0 && agent[part].histogram.expected(pin, 10) == 0,
                 $sformatf("p%0d pin %0d counts mismatches just inside the eye edge", part, pin));
      end
    end
    // Offsets 0 to 4 lie outside every eye, so a window repeated there without clearing its counts
    // would read high
    check_histograms(active, MON_SLICES, 0, 16'b0000_1100_0011_1111);
    checks_required = 150000;
  endtask

  // Drift: a centred eye never moves, a drifting eye is followed one step per sweep
  task automatic drift_sweep(int sweep_index);
    start_sweeps(8'h03, 1'b1);
    wait_locked(8'h03);
    stop_sweeps(8'h03, 0, OFFSETS - 1, 1'b1);
    wait_lanes(8'h03, 200);
  endtask

  // Drift at the low rate. Partition 2 changes to the low rate and sweeps groups 0 to 2 (every group
  // where there are fewer) with drift on. Pins p with p mod 4 = 1 in those groups sit one code off
  // centre at the low rate and step their low-rate code once, and every other pin is centred and
  // keeps it. Pins 0 to 7 carry the beat number, whose
  // upper nibbles rarely change, and stay centred. A change to the high rate and back then
  // reloads both tables, so that every code of both rates reaches cu_ and is checked against the
  // model: the low-rate walk moved only the off-centre pins' low-rate codes.
  localparam int LOW_DRIFT_PART = 2;
  localparam int LOW_DRIFT_GROUPS = (NGROUP < 3) ? NGROUP : 3;

  function automatic bit low_drifting(int pin);
    return pin % 4 == 1 && pin >= 8 && pin < LOW_DRIFT_GROUPS*MON_SLICES;
  endfunction

  task automatic setup_low_drift(int part);
    for (int pin = 0; pin < NPIN; pin++) begin
      agent[part].set_eye(1'b0, pin, 3, 12);
      agent[part].eye_shift[pin] = !low_drifting(pin) ? 0 : (pin % 8 == 1) ? 1 : -1;
      if (agent[part].skew_for(1'b0, pin) != 0) begin
        write_list.push_back('{part + 1, REG_SKEW_LO + 16'(pin), 16'(agent[part].skew_for(1'b0, pin))});
      end
    end
    setup_sweep(part, 256, 2, 2, 150);
  endtask

  task automatic low_rate_drift(int part);
    int updates [NPIN];
    switch_rates(part, 1);
    updates = agent[part].pin_updates;
    agent[part].arm_sweep();
    agent[part].drift.enable = 1'b1;
    part_write(part, REG_CTRL, 16'h0003);
    wait_locked(8'(1) << part);
    stop_sweeps(8'(1) << part, LOW_DRIFT_GROUPS - 1, OFFSETS - 1, 1'b1);
    wait_lanes(8'(1) << part, 2*NPIN);
    tb_check(agent[part].drift.pending_count() == 0,
             $sformatf("p%0d %0d low-rate code updates never left", part, agent[part].drift.pending_count()));
    for (int pin = 0; pin < NPIN; pin++) begin
      tb_check(agent[part].pin_updates[pin] - updates[pin] == int'(low_drifting(pin)),
               $sformatf("p%0d pin %0d sent %0d code updates in a low-rate sweep", part, pin,
                         agent[part].pin_updates[pin] - updates[pin]));
      tb_check(agent[part].drift.code[0][pin] != CODE_RESET || !low_drifting(pin),
               $sformatf("p%0d off-centre pin %0d kept its low-rate code", part, pin));
    end
    switch_rates(part, 2);
    wait_lanes(8'(1) << part, 2*NPIN);
    tb_check(agent[part].drift.pending_count() == 0 && agent[part].rate_in_use == 1'b0,
             $sformatf("p%0d codes not reloaded after the return to the low rate", part));
    tb_note($sformatf("p%0d %0d low-rate code steps, %0d code updates", part, agent[part].drift.steps,
                      agent[part].cu_updates));
    park(8'(1) << part);
  endtask

  // Partitions 0 and 1 change to the low rate, where the drifting pins of group 0 sit four codes off
  // centre (the high-rate walks moved only their high-rate codes), and sweep group 0 once with drift
  // on. Ring writes to four low-rate codes then meet the step state that the walk left behind. Each
  // write must change its own code alone: a change to the high rate and back sends all 152 codes of
  // both rates, and every one is checked against the model.
  localparam int LOW_WRITE_PINS [4] = '{2, 77, 113, 151};

  task automatic low_walk_then_writes(int drifting [$], int failed_pins [2]);
    for (int part = 0; part < 2; part++) begin
      switch_jobs++;
      fork
        automatic int p = part;
        begin
          switch_rates(p, 1);
          switch_jobs--;
        end
      join_none
    end
    while (switch_jobs > 0) begin
      @(negedge ring_clk);
    end
    start_sweeps(8'h03, 1'b1);
    wait_locked(8'h03);
    stop_sweeps(8'h03, 0, OFFSETS - 1, 1'b1);
    wait_lanes(8'h03, 2*NPIN);
    // Pins 0 to 7 carry the beat number and are left out, as in the high-rate walks
    for (int part = 0; part < 2; part++) begin
      tb_check(agent[part].drift.pending_count() == 0,
               $sformatf("p%0d %0d low-rate code updates never left", part, agent[part].drift.pending_count()));
      for (int pin = 8; pin < MON_SLICES; pin++) begin
        int moved;
        bit shifted;
        moved = agent[part].drift.code[0][pin] - CODE_RESET;
        shifted = 1'b0;
        foreach (drifting[item]) begin
          shifted |= drifting[item] == pin;
        end
        if (shifted) begin
          tb_check(moved == 1 || moved == -1,
                   $sformatf("p%0d drifting pin %0d moved its low-rate code by %0d in one walk", part, pin, moved));
        end else if (pin != failed_pins[0] && pin != failed_pins[1]) begin
          tb_check(moved == 0, $sformatf("p%0d steady pin %0d moved its low-rate code by %0d", part, pin, moved));
        end
      end
      foreach (LOW_WRITE_PINS[item]) begin
        int pin;
        int code;
        pin = LOW_WRITE_PINS[item];
        code = 30 + 20*item + part;
        agent[part].drift.code[0][pin] = code;
        agent[part].drift.pending[pin] = 1'b1;
        write_list.push_back('{part + 1, REG_CODE_LO + 16'(pin), 16'(code)});
      end
    end
    write_batch();
    wait_lanes(8'h03, 2*NPIN);
    for (int part = 0; part < 2; part++) begin
      tb_check(agent[part].drift.pending_count() == 0,
               $sformatf("p%0d %0d low-rate code writes sent no update", part, agent[part].drift.pending_count()));
      switch_jobs++;
      fork
        automatic int p = part;
        begin
          switch_rates(p, 2);
          switch_jobs--;
        end
      join_none
    end
    while (switch_jobs > 0) begin
      @(negedge ring_clk);
    end
    wait_lanes(8'h03, 2*NPIN);
    for (int part = 0; part < 2; part++) begin
      tb_check(agent[part].drift.pending_count() == 0 && agent[part].rate_in_use == 1'b0,
               $sformatf("p%0d codes not reloaded after the return to the low rate", part));
    end
  endtask

  // Low-rate walks stopped by a rate request. A stopped walk leaves its last pin in the step stage,
  // and a later ring write to another low-rate code must still change that code alone. Partition 0
  // stops the walk of the group that holds pin 106 at that pin, writes the low-rate code of pin 2 at
  // the high rate, and the next change to the low rate sends every low-rate code. Where the walk
  // stands does not show at the ports, so three sweeps place the request one lane cycle apart,
  // around the cycle at which the walk reaches pin 106. No pin can reach the threshold, so none
  // steps wherever a walk stops. Pin 106's low-rate code lies at least two from every other code,
  // so that a code one away from any of them shows.
  localparam int STOP_PIN = 106;
  localparam int STOP_CODE = 100;
  localparam int STOP_WRITE_PIN = 2;
  // Lane cycles after the group's last word, beyond the pin's place in the group
  localparam int STOP_DELAYS [3] = '{1, 0, 2};

  task automatic stop_walks(int part);
    int group;
    int slice;
    int close;
    int limit;
    int done;
    group = STOP_PIN / MON_SLICES;
    slice = STOP_PIN % MON_SLICES;
    write_list.push_back('{part + 1, REG_DRIFT_THR, 16'hFFF});
    write_list.push_back('{part + 1, REG_CODE_LO + 16'(STOP_PIN), 16'(STOP_CODE)});
    agent[part].drift.threshold = 4095;
    agent[part].drift.code[0][STOP_PIN] = STOP_CODE;
    agent[part].drift.pending[STOP_PIN] = 1'b1;
    write_batch();
    wait_lane(part, 2*NPIN);
    switch_rates(part, 1);

    foreach (STOP_DELAYS[attempt]) begin
      // Groups before it at the high rate, the group itself at the low rate
      if (group == 0) begin
        switch_rates(part, 1);
      end
      start_sweeps(8'(1) << part, 1'b1);
      wait_locked(8'(1) << part);
      if (group > 0) begin
        // The change repeats a window of the group before at the low rate, so it comes late in
        // that group to keep the sweep short
        limit = 0;
        while (!(agent[part].sweep_tracking && agent[part].sweep.group == group - 1
                 && agent[part].sweep.offset == OFFSETS - 2) && limit < 40000) begin
          @(negedge ring_clk);
          limit++;
        end
        switch_rates(part, 1);
      end

      // Request after the group's last word
      limit = 0;
      while (!(agent[part].sweep.group == group && agent[part].sweep.offset == OFFSETS - 1
               && agent[part].sweep.count > 100) && limit < 40000) begin
        phy_tick(part);
        limit++;
      end
      while (agent[part].sweep.group == group && agent[part].sweep.offset == OFFSETS - 1 && limit < 40000) begin
        phy_tick(part);
        limit++;
      end
      if (limit == 40000) begin
        tb_error($sformatf("p%0d group %0d never closed at the low rate", part, group));
        return;
      end
      close = agent[part].commit_queue[agent[part].commit_queue.size() - 1].close_cycle;
      while (agent[part].cycle < close + slice + STOP_DELAYS[attempt]) begin
        phy_tick(part);
      end
      done = agent[part].switches_done;
      rate_hi[part] = 1'b1;
      tb_note($sformatf("p%0d high rate asked %0d lane cycles after the word that closed group %0d", part,
                        agent[part].cycle - close, group));
      limit = 0;
      while (agent[part].switches_done == done && limit < 4000) begin
        @(negedge ring_clk);
        limit++;
      end
      if (agent[part].switches_done == done) begin
        tb_error($sformatf("p%0d change after a stopped walk never completed", part));
        return;
      end

      // Kept for the next change to the low rate
      agent[part].drift.code[0][STOP_WRITE_PIN] = 40 + attempt;
      write_list.push_back('{part + 1, REG_CODE_LO + 16'(STOP_WRITE_PIN), 16'(40 + attempt)});
      write_batch();
      stop_sweeps(8'(1) << part, -1, 0, 1'b1);
    end

    switch_rates(part, 1);
    wait_lane(part, 2*NPIN);
    tb_check(agent[part].drift.pending_count() == 0 && agent[part].rate_in_use == 1'b0,
             $sformatf("p%0d codes not reloaded after the stopped walks", part));
  endtask

  task automatic test_drift();
    int drifting [$];
    int steady [$];
    int failed_pins [2];
    bring_up(12, 4, 1'b0);
    park(8'hFC & ~(8'(1) << LOW_DRIFT_PART));
    failed_pins[0] = 9;
    failed_pins[1] = 30;
    // With k = 2 an eye from offset 3 to 12 has both counted offsets just outside, so one code of
    // drift moves one of them inside
    for (int part = 0; part < 2; part++) begin
      setup_eyes(part, 5, 5, 1'b1);
      setup_sweep(part, 256, 2, 2, 150);
      set_repair(part, 0, {1'b1, 7'(failed_pins[1]), 1'b1, 7'(failed_pins[0])});
      // Failed pins sit far off centre, which would step any other pin
      agent[part].eye_shift[failed_pins[0]] = 4;
      agent[part].eye_shift[failed_pins[1]] = -4;
      // Low-rate eyes and skews for the walk at the low rate
      for (int pin = 0; pin < NPIN; pin++) begin
        agent[part].set_eye(1'b0, pin, 3, 12);
        if (agent[part].skew_for(1'b0, pin) != 0) begin
          write_list.push_back('{part + 1, REG_SKEW_LO + 16'(pin), 16'(agent[part].skew_for(1'b0, pin))});
        end
      end
    end
    for (int pin = 0; pin < MON_SLICES; pin++) begin
      // Pins 0 to 7 carry the beat number, whose upper nibbles rarely change
      if (pin % 5 == 1 && pin >= 8 && pin != failed_pins[0] && pin != failed_pins[1]) begin
        drifting.push_back(pin);
      end else begin
        steady.push_back(pin);
      end
    end
    setup_low_drift(LOW_DRIFT_PART);
    write_batch();
    all_traffic(TRAFFIC_CONTINUOUS);
    fork
      low_rate_drift(LOW_DRIFT_PART);
    join_none

    for (int sweep_index = 0; sweep_index < 4; sweep_index++) begin
      int cu_before [NPART];
      for (int part = 0; part < NPART; part++) begin
        cu_before[part] = agent[part].cu_updates;
      end
      // The write-parity flag holds channel 0 across the third decision
      if (sweep_index == 2) begin
        hold_jobs++;
        fork
          begin
            while (!(agent[0].sweep_tracking && agent[0].sweep.offset == OFFSETS - 1
                     && agent[0].sweep.count > 200)) begin
              @(negedge ring_clk);
            end
            for (int part = 0; part < 2; part++) begin
              agent[part].wperr_drive = 2'b01;
            end
            wait_lane(0, 500);
            if (agent[0].drift.pending_count() == 0) begin
              tb_error("no drift update was held by the write-parity flag");
            end
            for (int part = 0; part < 2; part++) begin
              agent[part].wperr_drive = 2'b00;
            end
            hold_jobs--;
          end
        join_none
      end
      drift_sweep(sweep_index);
      while (hold_jobs > 0) begin
        @(negedge ring_clk);
      end
      wait_lanes(8'h03, 160);
      for (int part = 0; part < 2; part++) begin
        if (agent[part].drift.pending_count() != 0) begin
          tb_error($sformatf("p%0d %0d code updates never left", part, agent[part].drift.pending_count()));
        end
        // The eye moves one code later after each sweep
        foreach (drifting[item]) begin
          agent[part].eye_shift[drifting[item]]++;
        end
      end
      tb_note($sformatf("sweep %0d: p0 sent %0d updates", sweep_index, agent[0].cu_updates - cu_before[0]));
    end

    // A centred eye never sends an update
    for (int part = 0; part < 2; part++) begin
      foreach (steady[item]) begin
        if (steady[item] >= 8) begin
          tb_check(agent[part].pin_updates[steady[item]] == 0,
                   $sformatf("p%0d steady pin %0d sent %0d code updates", part, steady[item],
                             agent[part].pin_updates[steady[item]]));
        end
      end
    end

    // Steady pins never moved, drifting pins moved once per sweep after the first
    for (int part = 0; part < 2; part++) begin
      foreach (steady[item]) begin
        tb_check(agent[part].drift.code[1][steady[item]] == CODE_RESET,
                 $sformatf("p%0d steady pin %0d moved to code %0d", part, steady[item],
                           agent[part].drift.code[1][steady[item]]));
      end
      foreach (drifting[item]) begin
        tb_check(agent[part].drift.code[1][drifting[item]] == CODE_RESET + 3,
                 $sformatf("p%0d drifting pin %0d at code %0d after four sweeps, expected %0d", part,
                           drifting[item], agent[part].drift.code[1][drifting[item]], CODE_RESET + 3));
      end
    end
    expect_read(1, REG_CODE_HI + 16'(drifting[0]), 16'(CODE_RESET + 3), "drifting pin's code");
    expect_read(1, REG_CODE_HI + 16'(failed_pins[0]), 16'(CODE_RESET), "failed pin's code");
    expect_read(1, REG_CODE_HI + 16'(steady[3]), 16'(CODE_RESET), "steady pin's code");
    low_walk_then_writes(drifting, failed_pins);
    park(8'h02);
    stop_walks(0);
    park(8'h01);
    while (active[LOW_DRIFT_PART]) begin
      @(negedge ring_clk);
    end
    checks_required = 150000;
  endtask

  function automatic logic [605:0] part_outputs(int part);
    return {dq_data[part], dq_vld[part], st_rate[part], st_perr[part], st_hold[part], st_busy[part],
            cu_vld[part], cu_pin[part], cu_code[part], cu_shoff[part], cu_rate[part]};
  endfunction

  // With test_mode high every clock root takes scan_clk (specification, Scan), so with scan_clk
  // held low no flop may move while all functional clocks run and every input changes.
  task automatic check_test_mode_hold();
    logic [605:0] held [NPART];
    logic [8:0]   ring_held;
    int           id;
    quiesce(active);
    unpark(8'hFF);
    agents_frozen = 1'b1;
    #(20.0);
    test_mode = 1'b1;
    #(10.0);
    for (int part = 0; part < NPART; part++) begin
      held[part] = part_outputs(part);
    end
    ring_held = {ring_dout_frm, ring_dout};
    id = host.post(4'd1, RING_OP_WRITE, REG_DWELL, 16'd700);
    for (int step = 0; step < 400; step++) begin
      #(0.25);
      if (step % 3 == 0) begin
        for (int part = 0; part < NPART; part++) begin
          for (int word = 0; word < 19; word++) begin
            phy_main[part][32*word +: 32] = random.next32();
            phy_shdw[part][32*word +: 32] = random.next32();
          end
          phy_vld[part] = random.chance(70);
          phy_wperr[part] = 2'(random.range(0, 3));
          phy_halted[part] = random.chance(20);
          rate_hi[part] = random.chance(50);
        end
      end
      for (int part = 0; part < NPART; part++) begin
        check_count++;
        if (part_outputs(part) !== held[part]) begin
          tb_error($sformatf("p%0d outputs changed in test mode with scan_clk low", part));
          break;
        end
      end
      check_count++;
      if ({ring_dout_frm, ring_dout} !== ring_held) begin
        tb_error("ring_dout changed in test mode with scan_clk low");
        break;
      end
    end
    host.abort();
    host.forget(id);
  endtask

  // With test_mode high every clock root takes scan_clk, which now runs at its period while the
  // functional clocks keep theirs. A byte then takes nine scan_clk cycles through the nine ring
  // nodes (Register ring), and dq_vld follows phy_vld by five (Output and latency) in every
  // partition. Bytes outside a packet pass unchanged, and a packet with position 13 reaches no node
  // and leaves with position 4.
  localparam realtime SCAN_HALF = 5.0;
  localparam int      SCAN_CYCLES = 40;

  task automatic check_scan_clock();
    logic [8:0] ring_in [$];
    bit         vld_in [NPART][$];
    int         ring_moves;
    int         vld_moves;
    ring_host_off = 1'b1;
    for (int part = 0; part < NPART; part++) begin
      rate_hi[part] = 1'b1;
      phy_halted[part] = 1'b0;
      phy_wperr[part] = 2'b00;
      phy_vld[part] = 1'b0;
    end
    ring_din = 8'h00;
    ring_din_frm = 1'b0;
    ring_moves = 0;
    vld_moves = 0;
    for (int step = 0; step < SCAN_CYCLES; step++) begin
      logic [7:0] value;
      bit         frame;
      #(SCAN_HALF);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;

      // Outputs after this rising edge
      if (step >= 9) begin
        logic [8:0] expected;
        expected = ring_in[step - 9];
        if (expected[8]) begin
          expected[7:4] = host.pos_after(expected[7:4]);
        end
        check_count++;
        if ({ring_dout_frm, ring_dout} !== expected) begin
          tb_error($sformatf("scan_clk cycle %0d: ring_dout %b %h, expected %b %h (ring_din nine cycles before)",
                             step, ring_dout_frm, ring_dout, expected[8], expected[7:0]));
        end
        if (expected != ring_in[step - 10]) begin
          ring_moves++;
        end
      end
      for (int part = 0; part < NPART; part++) begin
        if (step >= 5) begin
          check_count++;
          if (dq_vld[part] !== vld_in[part][step - 5]) begin
            tb_error($sformatf("p%0d scan_clk cycle %0d: dq_vld %b, phy_vld five cycles before %b", part, step,
                               dq_vld[part], vld_in[part][step - 5]));
          end
          if (vld_in[part][step - 5] != vld_in[part][step - 6]) begin
            vld_moves++;
          end
        end
      end

      // Inputs for the next rising edge
      frame = (step == 12 || step == 21);
      value = frame ? {4'd13, RING_OP_WRITE, 2'b00} : 8'(random.next32());
      ring_din = value;
      ring_din_frm = frame;
      ring_in.push_back({frame, value});
      for (int part = 0; part < NPART; part++) begin
        bit vld;
        vld = random.chance(50);
        phy_vld[part] = vld;
        vld_in[part].push_back(vld);
      end
    end
    tb_check(ring_moves > 10 && vld_moves > 40, $sformatf("scan_clk moved ring_dout %0d and dq_vld %0d times",
                                                          ring_moves, vld_moves));
  endtask

  // Dwells above 512 with the shadow inverted: every window counts 4 x dwell. Partition 0 takes the
  // largest dwell, 1023, for four windows, and every other partition a dwell of its own from 549 to
  // 771 for two, so that the window counter of each partition runs past 511.
  function automatic int long_dwell(int part);
    return (part == 0) ? 1023 : 512 + 37*part;
  endfunction

  task automatic test_dwell_max();
    int pins [NPART][$];
    int offsets [NPART][$];
    bring_up(12, 4, 1'b0);
    for (int part = 0; part < NPART; part++) begin
      agent[part].shadow_invert = 1'b1;
      setup_sweep(part, long_dwell(part), 2, 0, 0);
    end
    all_traffic(TRAFFIC_CONTINUOUS);
    write_batch();
    start_sweeps(active, 1'b0);
    fork
      begin
        wait_locked(8'h01);
        stop_sweeps(8'h01, 0, 3, 1'b0);
      end
      // Each partition is stopped once its own model has locked
      begin
        stop_sweeps(8'hFE, 0, 1, 1'b0);
        quiesce(8'hFE);
        park(8'hFE);
      end
    join
    quiesce(active);

    // Two offsets of every slice in partition 0, and two bins in each other partition
    for (int pin = 0; pin < MON_SLICES; pin++) begin
      for (int offset = 0; offset < 4; offset++) begin
        tb_check(agent[0].histogram.expected(pin, offset) == 4*1023,
                 $sformatf("p0 pin %0d offset %0d holds %0d, expected %0d", pin, offset,
                           agent[0].histogram.expected(pin, offset), 4*1023));
        if (offset % 2 == pin % 2) begin
          pins[0].push_back(pin);
          offsets[0].push_back(offset);
        end
      end
    end
    for (int part = 1; part < NPART; part++) begin
      for (int item = 0; item < 2; item++) begin
        pins[part].push_back((5*part + 19*item) % MON_SLICES);
        offsets[part].push_back(item);
        tb_check(agent[part].histogram.expected(pins[part][item], item) == 4*long_dwell(part),
                 $sformatf("p%0d pin %0d offset %0d holds %0d, expected %0d", part, pins[part][item], item,
                           agent[part].histogram.expected(pins[part][item], item), 4*long_dwell(part)));
      end
    end
    lane_clocks_on = 1'b0;
    for (int part = 0; part < NPART; part++) begin
      compare_bins(part, pins[part], offsets[part]);
    end
    lane_clocks_on = 1'b1;
    agent[0].pause = 1'b0;
    check_test_mode_hold();
    check_scan_clock();
    checks_required = 20000;
  endtask

  // Repair maps and skews, with parity errors
  task automatic test_repair_skew();
    logic [15:0] maps [4][2];
    bring_up(40, 8, 1'b0);
    park(8'hFC);
    maps[0][0] = {1'b1, 7'd40, 1'b1, 7'd5};
    maps[0][1] = {1'b1, 7'd75, 1'b1, 7'd0};
    maps[1][0] = {1'b1, 7'd63, 1'b1, 7'd64};
    maps[1][1] = {1'b1, 7'd72, 1'b1, 7'd73};
    maps[2][0] = {1'b1, 7'd74, 1'b1, 7'd74};
    maps[2][1] = {1'b1, 7'd100, 1'b1, 7'd31};
    maps[3][0] = {1'b0, 7'd10, 1'b1, 7'd71};
    maps[3][1] = {1'b1, 7'd30, 1'b1, 7'd10};
    for (int part = 0; part < NPART; part++) begin
      agent[part].parity_error_percent = 3;
      agent[part].beat_check = 1'b1;
      agent[part].burst_min = 1;
      agent[part].burst_max = 12;
      agent[part].gap_min = 0;
      agent[part].gap_max = 6;
    end
    // Table values 9 to 15 act as 8 on the pins without flight skew
    for (int pin = 0; pin < 8; pin++) begin
      write_list.push_back('{1, REG_SKEW_HI + 16'(pin), 16'(8 + pin)});
      agent[0].datapath.skew[1][pin] = 8 + pin;
    end
    for (int phase = 0; phase < 4; phase++) begin
      quiesce(active);
      for (int part = 0; part < 2; part++) begin
        for (int channel = 0; channel < 2; channel++) begin
          logic [15:0] map;
          map = maps[(phase + part) % 4][channel];
          set_repair(part, channel, map);
        end
      end
      write_batch();
      for (int part = 0; part < 2; part++) begin
        agent[part].pause = 1'b0;
      end
      all_traffic(TRAFFIC_BURST);
      wait_lane(0, 500);
    end
    quiesce(active);
    for (int part = 0; part < 2; part++) begin
      tb_check(agent[part].beat_queue.size() == 0,
               $sformatf("p%0d %0d beats never reached dq_", part, agent[part].beat_queue.size()));
      tb_note($sformatf("p%0d %0d beats checked", part, agent[part].beats_received));
    end
    checks_required = 10000;
  endtask

  // Every register and table page of one idle partition, with each data bit both ways and table
  // pins whose addresses differ in every bit. The 24 pins 104 to 151 form 24 such pairs (p, 255 - p);
  // partition k walks pairs 3k and 3k + 1, so the eight partitions cover 16 of them. The four pages
  // of one pin take four different low nibbles, so that a write that lands in another page of the
  // same pin shows on read-back. Partitions 0 and 1 go back to their reset values.
  localparam int WALK_PINS = 4;

  function automatic int walk_pin(int part, int item);
    int pair;
    pair = 3*part + item/2;
    return (item % 2 == 0) ? 151 - pair : 104 + pair;
  endfunction

  function automatic logic [15:0] walk_value(logic [15:0] page, int item);
    bit second;
    second = item % 2;
    case (page)
      REG_SKEW_HI: return second ? 16'hA : 16'h5;
      REG_SKEW_LO: return second ? 16'hC : 16'h3;
      REG_CODE_HI: return second ? 16'h19 : 16'h66;
      default:     return second ? 16'h70 : 16'h0F;
    endcase
  endfunction

  task automatic walk_registers(logic [7:0] parts);
    logic [15:0] pages [4];
    logic [15:0] unmapped [$];
    ring_read_t  items [$];
    logic [15:0] expected [$];
    logic [15:0] values [$];
    pages = '{REG_SKEW_HI, REG_SKEW_LO, REG_CODE_HI, REG_CODE_LO};
    unmapped = '{16'h0198, 16'h4001, 16'h8001};

    // Registers and tables
    for (int part = 0; part < NPART; part++) begin
      int pos;
      if (!parts[part]) begin
        continue;
      end
      pos = part + 1;
      write_list.push_back('{pos, REG_DWELL, 16'hFC00 | 16'h03A5});
      write_list.push_back('{pos, REG_LEAD, 16'h000A});
      write_list.push_back('{pos, REG_DRIFT_K, 16'h0005});
      write_list.push_back('{pos, REG_DRIFT_THR, 16'hF5A5});
      write_list.push_back('{pos, REG_REPAIR0, 16'h55AA});
      write_list.push_back('{pos, REG_REPAIR1, 16'hAA55});
      for (int item = 0; item < WALK_PINS; item++) begin
        int pin;
        pin = walk_pin(part, item);
        foreach (pages[page]) begin
          write_list.push_back('{pos, pages[page] + 16'(pin), walk_value(pages[page], item)});
        end
        agent[part].drift.code[1][pin] = int'(walk_value(REG_CODE_HI, item));
        agent[part].drift.code[0][pin] = int'(walk_value(REG_CODE_LO, item));
        // One update goes out, with the code of the rate in use
        agent[part].drift.pending[pin] = 1'b1;
      end
    end
    write_batch();

    // Read-back, the nodes of the walk in turn
    for (int part = 0; part < NPART; part++) begin
      int pos;
      if (!parts[part]) begin
        continue;
      end
      pos = part + 1;
      foreach (unmapped[item]) begin
        items.push_back('{pos, unmapped[item]});
        expected.push_back(16'h0000);
      end
      items.push_back('{pos, REG_DWELL});
      expected.push_back(16'h03A5);
      items.push_back('{pos, REG_LEAD});
      expected.push_back(16'h000A);
      items.push_back('{pos, REG_DRIFT_K});
      expected.push_back(16'h0005);
      items.push_back('{pos, REG_DRIFT_THR});
      expected.push_back(16'h05A5);
      items.push_back('{pos, REG_REPAIR0});
      expected.push_back(16'h55AA);
      items.push_back('{pos, REG_REPAIR1});
      expected.push_back(16'hAA55);
      items.push_back('{pos, REG_STATUS});
      expected.push_back(16'(agent[part].rate_in_use));
      for (int item = 0; item < WALK_PINS; item++) begin
        foreach (pages[page]) begin
          items.push_back('{pos, pages[page] + 16'(walk_pin(part, item))});
          expected.push_back(walk_value(pages[page], item));
        end
      end
    end
    read_nodes(items, values);
    foreach (items[item]) begin
      check_count++;
      if (values[item] !== expected[item]) begin
        tb_error($sformatf("p%0d register walk: address %h reads %h, expected %h", items[item].pos - 1,
                           items[item].addr, values[item], expected[item]));
      end
    end

    // Code updates of the rate in use have gone out
    wait_lanes(parts, 2*NPIN);
    for (int part = 0; part < NPART; part++) begin
      if (parts[part] && agent[part].drift.pending_count() != 0) begin
        tb_error($sformatf("p%0d %0d code writes sent no update", part, agent[part].drift.pending_count()));
      end
    end

    // Partitions 0 and 1 go back to the reset values
    for (int part = 0; part < 2; part++) begin
      int pos;
      if (!parts[part]) begin
        continue;
      end
      pos = part + 1;
      write_list.push_back('{pos, REG_DWELL, 16'd256});
      write_list.push_back('{pos, REG_LEAD, 16'd0});
      write_list.push_back('{pos, REG_DRIFT_K, 16'd0});
      write_list.push_back('{pos, REG_DRIFT_THR, 16'd0});
      write_list.push_back('{pos, REG_REPAIR0, 16'd0});
      write_list.push_back('{pos, REG_REPAIR1, 16'd0});
      for (int item = 0; item < WALK_PINS; item++) begin
        write_list.push_back('{pos, REG_SKEW_HI + 16'(walk_pin(part, item)), 16'd0});
        write_list.push_back('{pos, REG_SKEW_LO + 16'(walk_pin(part, item)), 16'd0});
      end
    end
    write_batch();
  endtask

  // Every SKEW_HI entry written and read back. Pins 32 apart, whose addresses differ in bit 5 alone,
  // take values 4 apart, and every value lies in 1 to 8, so an entry that takes the writes of
  // another pin, or none, reads wrong. The tables keep these values, and the agent's flights follow
  // them so that the data stays aligned for the rest of the run.
  function automatic int skew_walk_value(int pin);
    return 1 + (pin % 8 + 4*((pin / 32) % 2)) % 8;
  endfunction

  task automatic walk_skew_hi(logic [7:0] parts);
    ring_read_t  items [$];
    ring_read_t  refused [$];
    logic [15:0] values [$];
    logic [15:0] again [$];
    bit          repeated [$];
    int          read_ids [$];
    int          fetch_ids [$];
    park(parts);
    for (int part = 0; part < NPART; part++) begin
      if (!parts[part]) begin
        continue;
      end
      for (int pin = 0; pin < NPIN; pin++) begin
        write_list.push_back('{part + 1, REG_SKEW_HI + 16'(pin), 16'(skew_walk_value(pin))});
        agent[part].datapath.skew[1][pin] = skew_walk_value(pin);
        agent[part].flight_ui[1][pin] = SKEW_MAX - skew_walk_value(pin);
      end
    end
    write_batch(1'b1);

    // Reads without a wait between pins: each node takes its read, then its fetch after the read's
    // time at the node, then the next pin's read. Refused pairs are read again in waves.
    for (int pin = 0; pin < NPIN; pin++) begin
      int count;
      count = 0;
      for (int part = 0; part < NPART; part++) begin
        if (parts[part]) begin
          items.push_back('{part + 1, REG_SKEW_HI + 16'(pin)});
          open_lanes(part, ring_cycle + host.tx_byte.size() + part + 3);
          read_ids.push_back(host.post(4'(part + 1), RING_OP_READ, REG_SKEW_HI + 16'(pin), 16'h0000));
          count++;
        end
      end
      if (RING_PACKET_BYTES*count < fetch_gap + RING_PACKET_BYTES) begin
        host.idle(fetch_gap + RING_PACKET_BYTES - RING_PACKET_BYTES*count);
      end
      for (int part = 0; part < NPART; part++) begin
        if (parts[part]) begin
          fetch_ids.push_back(host.post(4'(part + 1), RING_OP_FETCH, 16'h0000, 16'h3CC3));
        end
      end
      while (host.tx_byte.size() > 40) begin
        @(negedge ring_clk);
      end
    end
    foreach (items[item]) begin
      ring_wait(fetch_ids[item]);
      ring_wait(read_ids[item]);
      if (host.by_id[read_ids[item]].ack_back && host.by_id[fetch_ids[item]].ack_back
          && !host.by_id[read_ids[item]].lost && !host.by_id[fetch_ids[item]].lost) begin
        values.push_back(host.by_id[fetch_ids[item]].data_back);
        repeated.push_back(1'b0);
      end else begin
        values.push_back(16'h0000);
        repeated.push_back(1'b1);
        refused.push_back(items[item]);
      end
      host.forget(read_ids[item]);
      host.forget(fetch_ids[item]);
    end
    read_nodes(refused, again, 1'b1);
    wait_lanes_closed();
    foreach (items[item]) begin
      int pin;
      pin = int'(items[item].addr - REG_SKEW_HI);
      if (repeated[item]) begin
        values[item] = again.pop_front();
      end
      check_count++;
      if (values[item] !== 16'(skew_walk_value(pin))) begin
        tb_error($sformatf("p%0d SKEW_HI walk: pin %0d reads %0d, expected %0d", items[item].pos - 1, pin,
                           values[item], skew_walk_value(pin)));
      end
    end
    if (agent[0].verbose) begin
      tb_note($sformatf("SKEW_HI walk: %0d of %0d reads repeated", refused.size(), items.size()));
    end
  endtask

  // Lane clocks of one partition stopped after the lane cycle that its agent counts as last
  task automatic lane_hold_after(int part, int last);
    while (agent[part].cycle < last - 1) begin
      phy_cycle(part);
      #(0.05);
    end
    if (agent[part].cycle != last - 1) begin
      tb_error($sformatf("p%0d lane cycle %0d passed before the hold at %0d", part, agent[part].cycle, last));
    end
    part_clock_on[part] = 1'b0;
    phy_cycle(part);
    #(0.05);
  endtask

  task automatic ring_write_id(int id, string what);
    ring_wait(id);
    if (!host.by_id[id].ack_back || host.by_id[id].lost) begin
      tb_error($sformatf("%s refused", what));
    end
    host.forget(id);
  endtask

  // A code written in the lane cycle in which the scan pointer reads its pin for a pending update.
  // The update then carries the code read before the write, and the pin must stay pending, so that
  // the new code follows on the next pass (Drift and the code-update port). A first write makes the
  // pin pending early in a pass of the scan, and a second one lands near the scan's next visit of
  // the pin. The lane clocks stand while each write crosses the ring, so that it lands a fixed number
  // of cycles after they start again whatever the ring's phase, and the second write lands one lane
  // cycle later in each attempt, from 7 to 4 cycles before the cycle in which the update would leave.
  // Every attempt must end with the last code written sent. One pin per partition, spread over the
  // pin range.
  localparam int RACE_LEADS = 4;

  function automatic int race_pin(int part);
    return 4 + 19*part;
  endfunction

  task automatic code_race(int part);
    int          pin;
    bit          rate;
    logic [15:0] addr;
    int          visit;
    int          code;
    pin = race_pin(part);
    rate = agent[part].rate_in_use;
    addr = (rate ? REG_CODE_HI : REG_CODE_LO) + 16'(pin);

    // The scan's phase, from the first update of the pin
    code = 20 + part;
    agent[part].watch_pin = pin;
    agent[part].watch_cycle = -1;
    agent[part].drift.code[rate][pin] = code;
    agent[part].drift.pending[pin] = 1'b1;
    reg_write(part + 1, addr, 16'(code));
    while (agent[part].watch_cycle < 0) begin
      phy_cycle(part);
    end
    visit = agent[part].watch_cycle;

    for (int attempt = 0; attempt < RACE_LEADS; attempt++) begin
      int first_id;
      int second_id;
      int first_code;
      int second_code;
      int lead;
      first_code = 40 + 2*attempt + part;
      second_code = first_code + 60;
      lead = 7 - attempt;

      // The first write lands early in the next pass of the scan, whose visits of the pin follow
      // one another every 152 lane cycles
      while (agent[part].cycle >= visit - 1) begin
        visit += NPIN;
      end
      lane_hold_after(part, visit + 1);
      agent[part].drift.code[rate][pin] = first_code;
      agent[part].drift.pending[pin] = 1'b1;
      first_id = host.post(4'(part + 1), RING_OP_WRITE, addr, 16'(first_code));
      ring_write_id(first_id, $sformatf("p%0d first write of the race", part));
      part_clock_on[part] = 1'b1;

      // The second near the end of it
      if (agent[part].verbose) begin
        tb_note($sformatf("p%0d race %0d: code %0d, then %0d with a lead of %0d before the visit in cycle %0d",
                          part, attempt, first_code, second_code, lead, visit + NPIN));
      end
      lane_hold_after(part, visit + NPIN - lead);
      agent[part].code_overtaken[pin] = first_code;
      agent[part].drift.code[rate][pin] = second_code;
      second_id = host.post(4'(part + 1), RING_OP_WRITE, addr, 16'(second_code));
      ring_write_id(second_id, $sformatf("p%0d second write of the race", part));
      part_clock_on[part] = 1'b1;

      // The last code goes out on this visit or the next
      visit += 2*NPIN;
      while (agent[part].cycle < visit + 4 && agent[part].drift.pending[pin]) begin
        phy_cycle(part);
      end
      check_count++;
      if (agent[part].drift.pending[pin]) begin
        tb_error($sformatf("p%0d pin %0d: code %0d, written with the lane clocks stopped %0d cycles before the update's cycle, never sent",
                           part, pin, second_code, lead));
        agent[part].drift.pending[pin] = 1'b0;
      end
    end
    tb_note($sformatf("p%0d pin %0d: the earlier code went out first in %0d of %0d races", part, pin,
                      agent[part].overtaken_sent, RACE_LEADS));
    // The second write landed after the scan had read the pin in some attempts and before in others
    tb_check(agent[part].overtaken_sent > 0 && agent[part].overtaken_sent < RACE_LEADS,
             $sformatf("p%0d the earlier code went out in %0d of %0d races", part, agent[part].overtaken_sent,
                       RACE_LEADS));
    agent[part].watch_pin = -1;
  endtask

  task automatic code_races(logic [7:0] parts);
    int jobs;
    jobs = 0;
    for (int part = 0; part < NPART; part++) begin
      if (parts[part]) begin
        jobs++;
        fork
          automatic int p = part;
          begin
            code_race(p);
            if (p > 1) begin
              park(8'(1) << p);
            end
            jobs--;
          end
        join_none
      end
    end
    while (jobs > 0) begin
      @(negedge ring_clk);
    end
  endtask

  // Register ring: every register kind, pass-through, refusals
  task automatic test_ring();
    bit          ack;
    logic [15:0] data;
    int          first;
    int          second;
    logic [15:0] addrs [$];
    logic [15:0] values [$];
    logic [15:0] expected [$];
    release_resets();
    park(8'hFF);

    // Every register kind in three partitions, with the data path idle, one partition clocked at a
    // time
    foreach (agent[part]) begin
      int pos;
      if (part != 0 && part != 4 && part != 7) begin
        continue;
      end
      unpark(8'(1) << part);
      pos = part + 1;

      // Reset values
      addrs = '{REG_STATUS, REG_DWELL, REG_CODE_LO + 16'd151};
      expected = '{16'h0001, 16'd256, 16'd64};
      expect_list(pos, addrs, expected, $sformatf("p%0d at reset", part));

      // Every register and a pin of each table written once, with all bits set where it takes them,
      // then read back: widths, the DWELL floor, a read-only STATUS and unmapped addresses
      addrs = '{REG_CTRL, REG_DWELL, REG_LEAD, REG_DRIFT_K, REG_DRIFT_THR, REG_REPAIR0, REG_REPAIR1,
                REG_STATUS, REG_SKEW_HI + 16'd151, REG_SKEW_LO, REG_CODE_HI + 16'd37, REG_CODE_LO + 16'd37,
                16'h0008, 16'h00FF, 16'h0198, 16'h0500, 16'h7FFF, 16'hFFFF};
      values = '{16'hFFFE, 16'd100, 16'hFFF5, 16'hFFFF, 16'hFFFF, 16'h8A85, 16'h7FFF,
                 16'hFFFF, 16'hFFFF, 16'h0009, 16'hFFFF, 16'h0011,
                 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
      expected = '{16'h0002, 16'd256, 16'h0005, 16'h0007, 16'h0FFF, 16'h8A85, 16'h7FFF,
                   16'h0001, 16'h000F, 16'h0009, 16'h007F, 16'h0011,
                   16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
      agent[part].drift.code[1][37] = 127;
      agent[part].drift.pending[37] = 1'b1;
      agent[part].drift.code[0][37] = 'h11;
      foreach (addrs[item]) begin
        write_list.push_back('{pos, addrs[item], values[item]});
      end
      write_batch();
      expect_list(pos, addrs, expected, $sformatf("p%0d registers", part));
      if (agent[part].drift.pending[37]) begin
        tb_error($sformatf("p%0d a code write at the rate in use sent no update", part));
      end

      // DWELL above the floor and at its top
      for (int item = 0; item < 2; item++) begin
        reg_write(pos, REG_DWELL, (item == 0) ? (16'hFC00 | 16'd300) : 16'd1023);
        expect_read(pos, REG_DWELL, (item == 0) ? 16'd300 : 16'd1023, "DWELL");
      end

      // Back to the reset values that the scoreboard expects
      addrs = '{REG_CTRL, REG_DWELL, REG_LEAD, REG_DRIFT_K, REG_DRIFT_THR, REG_REPAIR0, REG_REPAIR1,
                REG_SKEW_HI + 16'd151};
      foreach (addrs[item]) begin
        write_list.push_back('{pos, addrs[item], (addrs[item] == REG_DWELL) ? 16'd256 : 16'd0});
      end
      write_batch();
      park(8'(1) << part);
    end

    // The register walk in every partition, two partitions clocked at a time, whose accesses take
    // turns on the ring. Partitions 3, 5 and 7 run at the low rate, where the local bus takes its
    // fields at other phases of the ring clock.
    for (int pair = 0; pair < NPART/2; pair++) begin
      logic [7:0] parts;
      parts = 8'b11 << (2*pair);
      unpark(parts);
      if (pair > 0) begin
        switch_rates(2*pair + 1, 1);
      end
      walk_registers(parts);
      if (pair == 0) begin
        walk_skew_hi(parts);
      end
      park(parts);
    end
    unpark(8'hFF);
    code_races(8'hFF);

    // A code update waits while its channel's write-parity flag is high, and the other channel's goes
    park(8'h02);
    agent[0].wperr_drive = 2'b01;
    wait_lane(0, 8);
    expect_read(1, REG_STATUS, 16'h0005, "STATUS while channel 0 is held");
    agent[0].drift.code[1][5] = 70;
    agent[0].drift.pending[5] = 1'b1;
    reg_write(1, REG_CODE_HI + 16'd5, 16'd70);
    agent[0].drift.code[1][100] = 33;
    agent[0].drift.pending[100] = 1'b1;
    reg_write(1, REG_CODE_HI + 16'd100, 16'd33);
    wait_lane(0, 2*NPIN);
    tb_check(agent[0].drift.pending[5] && !agent[0].drift.pending[100],
             "a code write did not wait for the write-parity flag of its own channel alone");
    agent[0].wperr_drive = 2'b00;
    wait_lane(0, 2*NPIN);
    tb_check(!agent[0].drift.pending[5], "a held code update never left after the flag fell");
    expect_read(1, REG_STATUS, 16'h0001, "STATUS after the hold");
    park(8'h01);

    // Top node, with every lane clock stopped
    expect_read(0, REG_HCLEAR, 16'h0000, "HCLEAR reads 0");
    clear_histograms(8'h80);
    hbin_write(7, 151, 15, 16'hBEEF);
    hbin_expect(7, 151, 15, 16'hBEEF, "HBIN");
    hbin_expect(7, 150, 15, 0, "HBIN after clear");
    expect_read(0, 16'h0002, 16'h0000, "unmapped top address");

    // Unaddressed positions pass unchanged
    for (int pos = 9; pos < 16; pos++) begin
      ring_op(pos, RING_OP_WRITE, 16'h0001, 16'h0100, ack, data);
      ring_op(pos, RING_OP_FETCH, 16'h0001, 16'h0203, ack, data);
    end
    ring_op(3, RING_OP_NONE, REG_DWELL, 16'h0000, ack, data);

    // Busy refusal: a second packet right behind the first
    first = host.post(4'd0, RING_OP_WRITE, REG_HBIN + 16'(7*HBIN_PART_STRIDE + 3), 16'd9);
    second = host.post(4'd0, RING_OP_WRITE, REG_HBIN + 16'(7*HBIN_PART_STRIDE + 3), 16'd10);
    ring_wait(second);
    if (!host.by_id[first].ack_back || host.by_id[second].ack_back) begin
      tb_error("a top packet right behind another was not refused");
    end
    host.forget(first);
    host.forget(second);
    agent[7].histogram.set(0, 3, 9);
    unpark(8'h02);
    first = host.post(4'd2, RING_OP_WRITE, REG_DRIFT_K, 16'd3);
    second = host.post(4'd2, RING_OP_WRITE, REG_DRIFT_K, 16'd4);
    ring_wait(second);
    if (!host.by_id[first].ack_back || host.by_id[second].ack_back) begin
      tb_error("a packet right behind another to one node was not refused");
    end
    host.forget(first);
    host.forget(second);
    expect_read(2, REG_DRIFT_K, 16'd3, "DRIFT_K after a refused write");

    // Fetch before the read completes
    first = host.post(4'd2, RING_OP_READ, REG_DRIFT_K, 16'h0000);
    second = host.post(4'd2, RING_OP_FETCH, 16'h0000, 16'h4321);
    ring_wait(second);
    if (!host.by_id[first].ack_back || host.by_id[second].ack_back || host.by_id[second].data_back != 16'h4321) begin
      tb_error("a fetch right behind its read was not refused unchanged");
    end
    host.forget(first);
    host.forget(second);
    repeat (30) @(negedge ring_clk);
    ring_op(2, RING_OP_FETCH, 16'h0000, 16'h0000, ack, data);
    ring_op(2, RING_OP_FETCH, 16'h0000, 16'h0000, ack, data);
    if (!ack || data != 16'd3) begin
      tb_error($sformatf("repeated fetch gave ack %0d data %h", ack, data));
    end
    park(8'h02);
    unpark(8'h01);

    // Overrun: a clear walk holds the flush link longer than one window
    all_traffic(TRAFFIC_CONTINUOUS);
    setup_sweep(0, 256, 2, 0, 0);
    write_batch();
    start_sweeps(8'h01, 1'b0);
    wait_locked(8'h01);
    wait_window_close(0);
    clear_histograms(8'h01);
    wait_lane(0, 300);
    reg_read(1, REG_STATUS, data);
    if (data[4] !== 1'b1 || data[1:0] !== 2'b11) begin
      tb_error($sformatf("STATUS %h during a sweep after an overrun", data));
    end
    reg_write(1, REG_STATUS, 16'h0010);
    reg_read(1, REG_STATUS, data);
    if (data[4] !== 1'b0) begin
      tb_error("STATUS.overrun not cleared by writing 1");
    end
    stop_sweeps(8'h01, -1, 0, 1'b0);
    agent[0].histogram.clear();
    check_histograms(8'h80, 1, 0);
    checks_required = 3000;
  endtask

  // Rate-change and sweep cases of the issue list

  // One lane cycle, after which the agent has ticked
  task automatic phy_tick(int part);
    phy_cycle(part);
    #(0.05);
  endtask

  // Waits, in ring cycles, for a PHY to run again at its request after a change
  localparam int RESUME_LIMIT = 3000;

  task automatic wait_running(int part, string what);
    int limit;
    limit = 0;
    while (!(agent[part].phy_state == PHY_RUN && agent[part].rate_in_use == rate_hi[part]
             && agent[part].phy_request == rate_hi[part]) && limit < RESUME_LIMIT) begin
      @(negedge ring_clk);
      limit++;
    end
    check_count++;
    if (limit == RESUME_LIMIT) begin
      tb_error($sformatf("p%0d %s: the PHY was not running at rate %0d after %0d ring cycles (state %0d, rate %0d, cu_rate %b)",
                         part, what, rate_hi[part], RESUME_LIMIT, agent[part].phy_state, agent[part].rate_in_use,
                         cu_rate[part]));
    end
  endtask

  // Low-rate codes that differ from the high-rate ones at every third pin, so that the code port shows
  // which rate a reload was for. At the high rate the writes queue no update.
  task automatic distinct_low_codes(int part);
    for (int pin = 0; pin < NPIN; pin += 3) begin
      int code;
      code = CODE_RESET - 1 - (pin + part) % 5;
      agent[part].drift.code[0][pin] = code;
      write_list.push_back('{part + 1, REG_CODE_LO + 16'(pin), 16'(code)});
    end
  endtask

  // A partition whose pins all arrive 8 UI after the earliest one, so that both skew tables stay at
  // their reset value of 0, also after a lane reset
  task automatic latest_pins(int part);
    for (int pin = 0; pin < NPIN; pin++) begin
      agent[part].set_latest(pin);
      agent[part].datapath.skew[0][pin] = 0;
      agent[part].datapath.skew[1][pin] = 0;
    end
  endtask

  // A request that returns to the rate in use once the drain may have ended. The return comes a
  // set number of old-leg cycles after phy_halted rises, plus a random part of a cycle, or, with a
  // point of 0, in the lane cycle in which cu_rate first shows the new rate.
  task automatic return_after_drain(int part, int point);
    int      returns;
    int      limit;
    bit      old_rate;
    realtime old_period;
    realtime start;
    wait_lane(part, agent[part].random.range(80, 240));
    #(real'(agent[part].random.range(0, 1500)) / 1000.0);
    returns = agent[part].late_returns;
    old_rate = rate_hi[part];
    old_period = old_rate ? 2.0*hi_half : 2.0*lo_half;
    rate_hi[part] = !old_rate;
    limit = 0;
    while (!agent[part].halted_out && limit < 400) begin
      phy_tick(part);
      limit++;
    end
    if (point > 0) begin
      start = halt_at[part] + real'(point)*old_period + real'(agent[part].random.range(0, 999))*old_period/1000.0;
      if (start > $realtime) begin
        #(start - $realtime);
      end
    end else begin
      limit = 0;
      while (cu_rate[part] !== !old_rate && limit < 2000) begin
        phy_tick(part);
        limit++;
      end
    end
    if (agent[part].verbose) begin
      tb_note($sformatf("p%0d request returns to rate %0d, %0.2f old-leg cycles after phy_halted", part, old_rate,
                        ($realtime - halt_at[part])/old_period));
    end
    rate_hi[part] = old_rate;
    wait_running(part, $sformatf("request returned at point %0d", point));
    check_count++;
    if (agent[part].late_returns != returns + 1 || cu_rate[part] !== old_rate) begin
      tb_error($sformatf("p%0d request returned at point %0d: %0d returns ended, cu_rate %b, requested %0d", part,
                         point, agent[part].late_returns - returns, cu_rate[part], old_rate));
    end
  endtask

  // Case 1: requests withdrawn after the drain, from 12 old-leg cycles after phy_halted (the
  // sequencer has left DRAIN) through RELOAD to the cycle of DONE, in changes to the low rate
  // (partitions 0 and 1) and to the high rate (2 and 3), under read traffic
  task automatic test_rate_return();
    int points [4][5];
    points = '{'{12, 14, 20, 60, 0}, '{13, 16, 40, 150, 0}, '{12, 14, 20, 40, 0}, '{13, 16, 30, 60, 0}};
    bring_up(24, 8, 1'b1);
    park(8'hF0);
    for (int part = 0; part < 4; part++) begin
      agent[part].beat_check = 1'b1;
      agent[part].parity_error_percent = 2;
      agent[part].returns_late = 1'b1;
      agent[part].resume_delay_min = 0;
      agent[part].resume_delay_max = 64;
      distinct_low_codes(part);
    end
    write_batch();
    agent[0].latency_armed = 1'b1;
    all_traffic(TRAFFIC_CONTINUOUS);
    for (int part = 0; part < 4; part++) begin
      switch_jobs++;
      fork
        automatic int p = part;
        begin
          if (p >= 2) begin
            switch_rates(p, 1);
          end
          for (int item = 0; item < 5; item++) begin
            return_after_drain(p, points[p][item]);
          end
          switch_jobs--;
        end
      join_none
    end
    while (switch_jobs > 0) begin
      @(negedge ring_clk);
    end
    quiesce(active);
    for (int part = 0; part < 4; part++) begin
      tb_check(agent[part].beat_queue.size() == 0,
               $sformatf("p%0d %0d beats never reached dq_", part, agent[part].beat_queue.size()));
      tb_check(agent[part].late_returns == 5, $sformatf("p%0d ended %0d of 5 returned requests", part,
                                                         agent[part].late_returns));
      tb_check(cu_rate[part] === rate_hi[part] && st_rate[part] === rate_hi[part],
               $sformatf("p%0d ends at cu_rate %b st_rate %b, requested %b", part, cu_rate[part], st_rate[part],
                         rate_hi[part]));
      tb_note($sformatf("p%0d %0d returned requests, %0d halts, %0d beats, %0d code updates", part,
                        agent[part].late_returns, agent[part].halts_raised, agent[part].beats_received,
                        agent[part].cu_updates));
    end
    tb_check(agent[0].latency_measured == 5, $sformatf("read latency %0d lane cycles at 8 UI of skew, expected 5",
                                                        agent[0].latency_measured));
    $display("FIGURE read_latency_cycles %0d", agent[0].latency_measured);
    checks_required = 40000;
  endtask

  // A change to the low rate and a request for the high rate a set number of lane cycles after
  // cu_rate has fallen. The PHY's request may move before it has counted its 8 cycles, so that it
  // never lowers phy_halted, or after, so that it resumes, lowers phy_halted and owes read data.
  task automatic request_after_done(int part, int delay_cycles);
    int limit;
    wait_lane(part, agent[part].random.range(40, 80));
    #(real'(agent[part].random.range(0, 700)) / 1000.0);
    rate_hi[part] = 1'b0;
    limit = 0;
    while (cu_rate[part] !== 1'b0 && limit < 2000) begin
      phy_tick(part);
      limit++;
    end
    repeat (delay_cycles) phy_tick(part);
    #(real'(agent[part].random.range(0, 1000)) / 1000.0);
    rate_hi[part] = 1'b1;
    wait_running(part, $sformatf("high rate asked %0d cycles after the change to the low rate", delay_cycles));
  endtask

  // A change to the low rate with a lane reset of the minimum length around its clock gap. The PHY
  // keeps phy_halted high for the low rate, the partition restarts at the high rate and changes to
  // the low rate again on that phy_halted (Resets, "Lane reset in a rate switch"). Every beat sent
  // after the reset is checked.
  task automatic reset_then_change(int part, int point);
    fork
      begin
        int limit;
        limit = 0;
        while (!agent[part].in_reset && limit < 20000) begin
          @(negedge ring_clk);
          limit++;
        end
        while (agent[part].in_reset) begin
          @(negedge ring_clk);
        end
        check_count++;
        if (agent[part].phy_state != PHY_HALTED && agent[part].phy_state != PHY_WAIT_RATE) begin
          tb_error($sformatf("p%0d the PHY was not halted at the release of the lane reset", part));
        end
        agent[part].beat_check = 1'b1;
      end
    join_none
    switch_with_reset(part, point);
    wait_running(part, "change to the low rate after a lane reset in the switch");
    switch_rates(part, 1);
  endtask

  // Case 2: a request 0 to 20 lane cycles after a change to the low rate completes. The PHY's delay
  // from its 8 cycles of agreement to lowering phy_halted is 7.5 ns in partition 0, 0 in 1, 64 lane
  // cycles in 2 and drawn from 0 to 64 in 3, and read data that it owes from a resume arrives 16
  // lane cycles after it. Then, in partitions 1 to 3, a lane reset inside a change to the low rate.
  task automatic test_halt_answer();
    int delay [4];
    release_resets();
    setup_skews(0, 24, 1'b1);
    for (int part = 1; part < NPART; part++) begin
      latest_pins(part);
    end
    park(8'hF0);
    delay[0] = $rtoi(7.5 / (2.0*lo_half) + 0.5);
    delay[1] = 0;
    delay[2] = 64;
    for (int part = 0; part < 4; part++) begin
      agent[part].beat_check = 1'b1;
      agent[part].parity_error_percent = 2;
      agent[part].returns_late = 1'b1;
      agent[part].owed_gap = 16;
      agent[part].owed_beats = 4;
      agent[part].resume_delay_min = (part == 3) ? 0 : delay[part];
      agent[part].resume_delay_max = (part == 3) ? 64 : delay[part];
      distinct_low_codes(part);
    end
    write_gated();
    all_traffic(TRAFFIC_CONTINUOUS);
    tb_note($sformatf("PHY delays after agreement: %0d, 0, 64 and 0 to 64 lane cycles", delay[0]));
    for (int part = 0; part < 4; part++) begin
      switch_jobs++;
      fork
        automatic int p = part;
        begin
          for (int cycles = 0; cycles <= 20; cycles++) begin
            request_after_done(p, cycles);
          end
          if (p > 0) begin
            reset_then_change(p, p + 1);
          end
          switch_jobs--;
        end
      join_none
    end
    while (switch_jobs > 0) begin
      @(negedge ring_clk);
    end
    quiesce(active);
    for (int part = 0; part < 4; part++) begin
      tb_check(agent[part].beat_queue.size() == 0,
               $sformatf("p%0d %0d beats never reached dq_", part, agent[part].beat_queue.size()));
      tb_check(cu_rate[part] === rate_hi[part], $sformatf("p%0d ends at cu_rate %b, requested %b", part,
                                                           cu_rate[part], rate_hi[part]));
      tb_note($sformatf("p%0d %0d changes, %0d requests that moved before the PHY resumed, %0d beats", part,
                        agent[part].switches_done, agent[part].late_returns, agent[part].beats_received));
    end
    tb_check(agent[0].late_returns > 0 && agent[0].switches_done > 21,
             $sformatf("p0 had %0d requests that moved before the PHY resumed and %0d changes", agent[0].late_returns,
                       agent[0].switches_done));
    checks_required = 40000;
  endtask

  // Case 3: drift on, every pin's eye one code off centre, and a request for the low rate about
  // three lane cycles after group 0's last window closes. The walk of the group is abandoned when
  // the sequencer leaves IDLE, so only its first pins may step. The write-parity flag holds both
  // channels from the last window until the PHY halts, so that no step goes out before the change.
  localparam int CUT_PART = 1;
  localparam int CUT_WALK_MAX = 10;

  task automatic test_drift_cut();
    int      part;
    int      close;
    int      limit;
    int      updates;
    int      last_stepped;
    realtime first_update;
    realtime rate_reported;
    realtime halted;
    realtime update_bound;
    realtime rate_bound;
    logic [15:0] addrs [$];
    logic [15:0] values [$];
    part = CUT_PART;
    bring_up(0, 0, 1'b0);
    park(8'hFF & ~(8'(1) << part));
    for (int pin = 0; pin < NPIN; pin++) begin
      agent[part].set_eye(1'b1, pin, 3, 12);
      agent[part].eye_shift[pin] = 1;
    end
    setup_sweep(part, 256, 2, 2, 150);
    agent[part].beat_check = 1'b1;
    write_batch();
    all_traffic(TRAFFIC_CONTINUOUS);
    start_sweeps(8'(1) << part, 1'b1);
    // The model takes no step, and the codes of the group are read back instead
    agent[part].drift.enable = 1'b0;
    wait_locked(8'(1) << part);

    limit = 0;
    while (!(agent[part].sweep.group == 0 && agent[part].sweep.offset == OFFSETS - 1
             && agent[part].sweep.count > 100) && limit < 40000) begin
      phy_tick(part);
      limit++;
    end
    agent[part].wperr_drive = 2'b11;
    while (agent[part].sweep.group == 0 && agent[part].sweep.offset == OFFSETS - 1 && limit < 40000) begin
      phy_tick(part);
      limit++;
    end
    close = agent[part].commit_queue[agent[part].commit_queue.size() - 1].close_cycle;
    while (agent[part].cycle < close + 6) begin
      phy_tick(part);
    end
    rate_hi[part] = 1'b0;
    tb_note($sformatf("p%0d low rate asked %0d lane cycles after the word that closed group 0", part,
                      agent[part].cycle - close));

    // Times from phy_halted: the first code update of the reload and the new rate on cu_rate
    limit = 0;
    while (!agent[part].halted_out && limit < 400) begin
      phy_tick(part);
      limit++;
    end
    agent[part].wperr_drive = 2'b00;
    halted = halt_at[part];
    updates = agent[part].cu_updates;
    while (agent[part].cu_updates == updates && limit < 4000) begin
      phy_tick(part);
      limit++;
    end
    first_update = $realtime;
    while (cu_rate[part] !== 1'b0 && limit < 4000) begin
      phy_tick(part);
      limit++;
    end
    rate_reported = $realtime;
    // Registering phy_halted, the drain and the old leg's last two cycles, then the clock gap, the
    // enable synchronizer, the scan pointer and the PHY's sampling on the new leg
    update_bound = 12.0*(2.0*hi_half) + 10.0*(2.0*lo_half);
    rate_bound = update_bound + real'(NPIN + 4)*(2.0*lo_half);
    $display("FIGURE first_reload_update_ns %0.1f", first_update - halted);
    $display("FIGURE rate_change_ns %0.1f", rate_reported - halted);
    tb_check(first_update - halted <= update_bound,
             $sformatf("p%0d first code update of the reload %0.1f ns after phy_halted, drain and switch take %0.1f ns",
                       part, first_update - halted, update_bound));
    tb_check(rate_reported - halted <= rate_bound && rate_reported - halted >= real'(NPIN)*2.0*lo_half,
             $sformatf("p%0d cu_rate shows the low rate %0.1f ns after phy_halted, expected %0.1f to %0.1f ns",
                       part, rate_reported - halted, real'(NPIN)*2.0*lo_half, rate_bound));
    wait_running(part, "change to the low rate after the group's close");

    // Pins of the group in walk order: no step beyond the first CUT_WALK_MAX
    for (int slice = 0; slice < MON_SLICES; slice++) begin
      if (slice < CUT_WALK_MAX + 6 || slice % 4 == 3) begin
        addrs.push_back(REG_CODE_HI + 16'(slice));
      end
    end
    read_list(part + 1, addrs, values);
    last_stepped = -1;
    foreach (addrs[item]) begin
      int slice;
      slice = int'(addrs[item] - REG_CODE_HI);
      check_count++;
      if (values[item] == 16'(CODE_RESET + 1)) begin
        last_stepped = slice;
      end
      if (values[item] != 16'(CODE_RESET) && (slice >= CUT_WALK_MAX || values[item] != 16'(CODE_RESET + 1))) begin
        tb_error($sformatf("p%0d CODE_HI[%0d] reads %0d after the change, a pin walked after the sequencer left IDLE keeps %0d",
                           part, slice, values[item], CODE_RESET));
      end
      agent[part].drift.code[1][slice] = int'(values[item]);
    end
    tb_note($sformatf("p%0d last pin of group 0 stepped: %0d", part, last_stepped));
    quiesce(8'(1) << part);
    checks_required = 20000;
  endtask

  // Case 4: LEAD 15 for a PHY offset latency of 13, DWELL 256 and every eye open at offsets 1 to 14.
  // In window 14 of each group a write of DWELL = 1023 lands 2 to 7 lane cycles after cu_shoff has
  // moved to 15, and in window 0 of the next group one of 256 after cu_shoff has moved to 1. The
  // lane clocks stand while each write crosses the ring (see code_race), from 1 to 4 cycles after the
  // move. Every bin of offsets 1 to 14 must stay at 0.
  task automatic dwell_write_after_send(int part, int group, int offset, int dwell, int hold);
    int limit;
    int id;
    limit = 0;
    while (!(agent[part].sweep_tracking && agent[part].sweep.group == group && agent[part].sweep.offset == offset
             && agent[part].sweep.next_sent
             && agent[part].shoff_history[agent[part].cycle_slot(agent[part].cycle)] == (offset + 1) % OFFSETS)
           && limit < 20000) begin
      phy_tick(part);
      limit++;
    end
    if (limit == 20000) begin
      tb_error($sformatf("p%0d sweep never reached window %0d/%0d with the next offset sent", part, group, offset));
      return;
    end
    lane_hold_after(part, agent[part].cycle + hold);
    agent[part].sweep.dwell = dwell;
    id = host.post(4'(part + 1), RING_OP_WRITE, REG_DWELL, 16'(dwell));
    ring_write_id(id, $sformatf("p%0d DWELL write in window %0d/%0d", part, group, offset));
    part_clock_on[part] = 1'b1;
  endtask

  task automatic test_dwell_write();
    int pins [NPART][$];
    int offsets [NPART][$];
    bring_up(12, 4, 1'b0);
    park(8'hF0);
    for (int part = 0; part < 4; part++) begin
      agent[part].offset_latency = 13;
      for (int pin = 0; pin < NPIN; pin++) begin
        agent[part].set_eye(1'b1, pin, 1, OFFSETS - 2);
      end
      setup_sweep(part, 256, 15, 2, 200);
    end
    write_batch();
    clear_histograms(8'h0F);
    all_traffic(TRAFFIC_CONTINUOUS);
    start_sweeps(8'h0F, 1'b0);
    wait_locked(8'h0F);
    for (int part = 0; part < 4; part++) begin
      switch_jobs++;
      fork
        automatic int p = part;
        begin
          for (int group = 0; group < NGROUP; group++) begin
            dwell_write_after_send(p, group, OFFSETS - 2, 1023, 1 + (2*group + p) % 4);
            dwell_write_after_send(p, (group + 1) % NGROUP, 0, 256, 1 + (2*group + p + 1) % 4);
          end
          switch_jobs--;
        end
      join_none
    end
    while (switch_jobs > 0) begin
      @(negedge ring_clk);
    end
    stop_sweeps(8'h0F, -1, 0, 1'b0);
    quiesce(8'h0F);

    // Offsets 1 and 14 of the first, middle and last slice of every group
    for (int part = 0; part < 4; part++) begin
      for (int pin = 0; pin < NPIN; pin++) begin
        for (int offset = 1; offset < OFFSETS - 1; offset++) begin
          tb_check(agent[part].histogram.expected(pin, offset) == 0,
                   $sformatf("p%0d model counts %0d at pin %0d offset %0d inside the eye", part,
                             agent[part].histogram.expected(pin, offset), pin, offset));
        end
        if (pin % MON_SLICES == 0 || pin % MON_SLICES == MON_SLICES/2 || pin % MON_SLICES == MON_SLICES - 1) begin
          pins[part].push_back(pin);
          offsets[part].push_back(1);
          pins[part].push_back(pin);
          offsets[part].push_back(OFFSETS - 2);
        end
      end
      tb_check(agent[part].windows_committed >= NGROUP*OFFSETS,
               $sformatf("p%0d closed %0d windows", part, agent[part].windows_committed));
    end
    // The open eye gives 0 whatever the model made of the windows
    lane_clocks_on = 1'b0;
    for (int part = 0; part < 4; part++) begin
      foreach (pins[part][item]) begin
        agent[part].histogram.set(pins[part][item], offsets[part][item], 0);
      end
      compare_bins(part, pins[part], offsets[part]);
    end
    lane_clocks_on = 1'b1;
    checks_required = 20000;
  endtask

  // A request that moves every 8 low-rate cycles. The first move comes a set number of low-rate
  // cycles after the request, plus a random part of one, so that over the cases it falls in every
  // state of the change. Each further move follows the last by 8 low-rate cycles plus a random part
  // of a high-rate cycle.
  localparam int TOGGLE_SPACING = 8;

  task automatic toggle_rate(int part, int first_hold, int moves, int delay);
    realtime low_cycle;
    low_cycle = 2.0*lo_half;
    wait_lane(part, agent[part].random.range(80, 240));
    agent[part].request_delay = delay;
    #(real'(agent[part].random.range(0, 1500)) / 1000.0);
    rate_hi[part] = ~rate_hi[part];
    #(real'(first_hold)*low_cycle + real'(agent[part].random.range(0, 999))*low_cycle/1000.0);
    for (int move = 0; move < moves; move++) begin
      rate_hi[part] = ~rate_hi[part];
      if (move < moves - 1) begin
        #(real'(TOGGLE_SPACING)*low_cycle + real'(agent[part].random.range(0, 999))*2.0*hi_half/1000.0);
      end
    end
    if (agent[part].verbose) begin
      tb_note($sformatf("p%0d %0d moves after %0d low-rate cycles, PHY delay %0d, request ends at %0d", part, moves,
                        first_hold, delay, rate_hi[part]));
    end
    wait_running(part, $sformatf("request moved %0d times from %0d low-rate cycles", moves, first_hold));
    check_count++;
    if (cu_rate[part] !== rate_hi[part] || st_rate[part] !== rate_hi[part]) begin
      tb_error($sformatf("p%0d after %0d moves from %0d low-rate cycles: cu_rate %b st_rate %b, requested %b", part,
                         moves, first_hold, cu_rate[part], st_rate[part], rate_hi[part]));
    end
  endtask

  // Requests that move every 8 low-rate cycles through every state of a change, in partitions 0 to 3
  // under read traffic, with the PHY's request synchronizer at 0 to 3 stages in turn (one number of
  // stages for all with +phy_request_delay).
  localparam int TOGGLE_CASES = 16;

  task automatic test_rate_toggle();
    int first_holds [TOGGLE_CASES];
    bit delay_fixed;
    delay_fixed = $test$plusargs("phy_request_delay=");
    first_holds = '{8, 9, 10, 11, 12, 13, 14, 16, 20, 30, 60, 100, 140, 155, 165, 175};
    bring_up(24, 8, 1'b1);
    park(8'hF0);
    for (int part = 0; part < 4; part++) begin
      agent[part].beat_check = 1'b1;
      agent[part].parity_error_percent = 2;
      agent[part].late_halt_percent = 40;
      agent[part].returns_late = 1'b1;
      agent[part].resume_delay_min = 0;
      agent[part].resume_delay_max = 64;
      distinct_low_codes(part);
    end
    write_batch();
    all_traffic(TRAFFIC_CONTINUOUS);
    for (int part = 0; part < 4; part++) begin
      switch_jobs++;
      fork
        automatic int p = part;
        begin
          for (int item = 0; item < TOGGLE_CASES; item++) begin
            toggle_rate(p, first_holds[(item + 4*p) % TOGGLE_CASES], agent[p].random.range(2, 22),
                        delay_fixed ? request_delay : (item + p) % 4);
          end
          switch_jobs--;
        end
      join_none
    end
    while (switch_jobs > 0) begin
      @(negedge ring_clk);
    end
    quiesce(active);
    for (int part = 0; part < 4; part++) begin
      tb_check(agent[part].beat_queue.size() == 0,
               $sformatf("p%0d %0d beats never reached dq_", part, agent[part].beat_queue.size()));
      tb_check(cu_rate[part] === rate_hi[part] && st_rate[part] === rate_hi[part],
               $sformatf("p%0d ends at cu_rate %b st_rate %b, requested %b", part, cu_rate[part], st_rate[part],
                         rate_hi[part]));
      tb_note($sformatf("p%0d %0d changes, %0d returned requests, %0d withdrawn, %0d halts, %0d beats, %0d code updates",
                        part, agent[part].switches_done, agent[part].late_returns, agent[part].withdrawals,
                        agent[part].halts_raised, agent[part].beats_received, agent[part].cu_updates));
      tb_note($sformatf("p%0d longest agreement of the PHY that cu_rate ended: %0.3f of the count that commits", part,
                        agent[part].agree_broken_peak));
    end
    checks_required = 40000;
  endtask

  // A request in partition 0 that moves FLUTTER_MOVES times at the shortest hold that the
  // controller may give it, RATE_HOLD_HI high-rate cycles plus a random part of one (+flutter_hold
  // sets another hold in high-rate cycles, to see the bench's hold check fail), from the rise of
  // phy_halted or from 12 old-leg cycles after it (SWITCH), and then rests at the old or the new rate
  localparam int FLUTTER_MOVES = 40;

  int flutter_hold = RATE_HOLD_HI;

  task automatic flutter_rate(bit from_switch, bit settle_new);
    bit      old_rate;
    realtime old_period;
    realtime start;
    int      limit;
    wait_lane(0, agent[0].random.range(80, 240));
    old_rate = rate_hi[0];
    old_period = old_rate ? 2.0*hi_half : 2.0*lo_half;
    rate_hi[0] = !old_rate;
    limit = 0;
    while (!agent[0].halted_out && limit < 400) begin
      phy_tick(0);
      limit++;
    end
    if (from_switch) begin
      start = halt_at[0] + 12.0*old_period;
      if (start > $realtime) begin
        #(start - $realtime);
      end
    end
    for (int move = 0; move < FLUTTER_MOVES; move++) begin
      rate_hi[0] = ~rate_hi[0];
      #(real'(flutter_hold)*2.0*hi_half + real'(agent[0].random.range(0, 999))*2.0*hi_half/1000.0);
    end
    if (rate_hi[0] != (old_rate ^ settle_new)) begin
      rate_hi[0] = old_rate ^ settle_new;
    end
    if (agent[0].verbose) begin
      tb_note($sformatf("p0 request rests at rate %0d after %0d moves", rate_hi[0], FLUTTER_MOVES));
    end
    wait_running(0, $sformatf("request moved at the shortest hold from %s", from_switch ? "SWITCH" : "the halt"));
    check_count++;
    if (cu_rate[0] !== rate_hi[0] || st_rate[0] !== rate_hi[0]) begin
      tb_error($sformatf("p0 after a request that moved at the shortest hold: cu_rate %b st_rate %b, requested %b",
                         cu_rate[0], st_rate[0], rate_hi[0]));
    end
  endtask

  // Requests that move at the shortest hold through SWITCH and RELOAD, in partition 0 under read
  // traffic
  localparam int FLUTTER_CHANGES = 8;

  task automatic test_rate_flutter();
    void'($value$plusargs("flutter_hold=%d", flutter_hold));
    bring_up(24, 8, 1'b1);
    park(8'hFE);
    agent[0].beat_check = 1'b1;
    agent[0].parity_error_percent = 2;
    agent[0].returns_late = 1'b1;
    distinct_low_codes(0);
    write_batch();
    all_traffic(TRAFFIC_CONTINUOUS);
    for (int change = 0; change < FLUTTER_CHANGES; change++) begin
      flutter_rate(change < FLUTTER_CHANGES/2, change % 2 == 0);
    end
    quiesce(active);
    tb_check(agent[0].beat_queue.size() == 0, $sformatf("p0 %0d beats never reached dq_", agent[0].beat_queue.size()));
    tb_note($sformatf("p0 %0d changes, %0d returned requests, %0d withdrawn, %0d halts, %0d beats, %0d code updates",
                      agent[0].switches_done, agent[0].late_returns, agent[0].withdrawals, agent[0].halts_raised,
                      agent[0].beats_received, agent[0].cu_updates));
    tb_note($sformatf("p0 longest agreement of the PHY that cu_rate ended: %0.3f of the count that commits",
                      agent[0].agree_broken_peak));
    checks_required = 100000;
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 3, " ns", 12);
    #(0.01);
    tb_note($sformatf("test %s, seed %0d", test_name, seed));
    case (test_name)
      "workload": test_workload();
      "rate_switch": test_rate_switch();
      "reset_lane": test_reset_lane();
      "reset_ctl": test_reset_ctl();
      "reset_ring": test_reset_ring();
      "reset_all": test_reset_all();
      "sram_model": test_sram_model();
      "offset_lead": test_offset_lead();
      "drift": test_drift();
      "dwell_max": test_dwell_max();
      "repair_skew": test_repair_skew();
      "ring": test_ring();
      "rate_return": test_rate_return();
      "halt_answer": test_halt_answer();
      "drift_cut": test_drift_cut();
      "dwell_write": test_dwell_write();
      "rate_toggle": test_rate_toggle();
      "rate_flutter": test_rate_flutter();
      default: tb_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    for (int part = 0; part < NPART; part++) begin
      if (agent[part].beat_check && agent[part].beat_queue.size() > 2) begin
        tb_error($sformatf("p%0d %0d beats sent but never seen at dq_", part, agent[part].beat_queue.size()));
      end
    end
    tb_note($sformatf("%0d checks, at least %0d needed", check_count, checks_required));
    if (check_count < checks_required) begin
      tb_error($sformatf("only %0d checks ran, the run needs %0d", check_count, checks_required));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    realtime limit;
    if (!$value$plusargs("watchdog_us=%f", limit)) begin
      limit = 150.0;
    end
    #(limit * 1000.0);
    for (int part = 0; part < NPART; part++) begin
      tb_note($sformatf("p%0d cycle %0d, sweep model state %0d group %0d offset %0d count %0d, cu_shoff %0d, st_busy %b",
                        part, agent[part].cycle, agent[part].sweep.state, agent[part].sweep.group,
                        agent[part].sweep.offset, agent[part].sweep.count, cu_shoff[part], st_busy[part]));
    end
    tb_error($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit));
    $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
