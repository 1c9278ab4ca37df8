// Testbench classes: PHY and controller model of one partition, ring host, error log
package dsk_tb_pkg;

  import dsk_pkg::*;
  import dsk_model_pkg::*;

  // Register addresses of the ring nodes
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_DWELL = 16'h0001;
  localparam logic [15:0] REG_LEAD = 16'h0002;
  localparam logic [15:0] REG_DRIFT_K = 16'h0003;
  localparam logic [15:0] REG_DRIFT_THR = 16'h0004;
  localparam logic [15:0] REG_REPAIR0 = 16'h0005;
  localparam logic [15:0] REG_REPAIR1 = 16'h0006;
  localparam logic [15:0] REG_STATUS = 16'h0007;
  localparam logic [15:0] REG_SKEW_HI = 16'h0100;
  localparam logic [15:0] REG_SKEW_LO = 16'h0200;
  localparam logic [15:0] REG_CODE_HI = 16'h0300;
  localparam logic [15:0] REG_CODE_LO = 16'h0400;
  localparam logic [15:0] REG_HCLEAR = 16'h0000;
  localparam logic [15:0] REG_HSTAT = 16'h0001;
  localparam logic [15:0] REG_HBIN = 16'h8000;

  // Error log and check count
  int    error_count = 0;
  int    error_limit = 20;
  int    check_count = 0;
  string first_error = "";

  // Every mismatch goes through $error, so the run exits nonzero even if it is cut short.
  function automatic void tb_error(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= error_limit) begin
      $error("%s", message);
    end
    if (error_count >= 4*error_limit) begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic void tb_check(bit ok, string message);
    check_count++;
    if (!ok) begin
      tb_error(message);
    end
  endfunction

  function automatic void tb_note(string message);
    $display("NOTE  %0t: %s", $time, message);
  endfunction

  // Seeded generator, so that a run repeats exactly whatever the simulator seeds
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [31:0] next32();
      longint unsigned value;
      value = next64();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next32() % (high - low + 1));
    endfunction

    // Sixteen nibbles from one draw
    longint unsigned nibble_store;
    int              nibbles_left = 0;

    function logic [3:0] nibble();
      if (nibbles_left == 0) begin
        nibble_store = next64();
        nibbles_left = 16;
      end
      nibble = nibble_store[3:0];
      nibble_store >>= 4;
      nibbles_left--;
    endfunction

    // The next count nibbles in a vector, first in the lowest bits, as that many calls of nibble()
    // would give them
    function logic [SAMPLE_BITS-1:0] nibbles(int count);
      logic [SAMPLE_BITS-1:0] vector;
      int                     item;
      vector = '0;
      item = 0;
      while (item < count) begin
        if (nibbles_left == 0 && count - item >= 16) begin
          vector[4*item +: 64] = next64();
          item += 16;
        end else begin
          if (nibbles_left == 0) begin
            nibble_store = next64();
            nibbles_left = 16;
          end
          vector[4*item +: 4] = nibble_store[3:0];
          nibble_store >>= 4;
          nibbles_left--;
          item++;
        end
      end
      return vector;
    endfunction

    function bit chance(int percent);
      if (percent <= 0) begin
        return 1'b0;
      end
      return range(0, 99) < percent;
    endfunction
  endclass

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_CONTINUOUS,
    TRAFFIC_BURST
  } traffic_t;

  typedef enum int {
    PHY_RUN,
    PHY_STOPPING,
    PHY_HALTED,
    PHY_WAIT_RATE,
    PHY_RESUMING
  } phy_state_t;

  // Acceptance of a sample word by the block
  typedef enum int {
    ACCEPT_YES,
    ACCEPT_NO,
    ACCEPT_EITHER
  } accept_t;

  // PHY, controller and scoreboard of one partition
  class lane_agent;
    int    index;
    prng   random;
    string name;

    // Reference model
    datapath_model datapath;
    monitor_judge  judge;
    sweep_model    sweep;
    drift_model    drift;
    bin_model      histogram;

    // PHY view of its own pins
    int          flight_ps [NPIN];
    int          flight_ui [2][NPIN];
    repair_map   phy_map;
    int          eye_low [2][NPIN];
    int          eye_high [2][NPIN];
    int          eye_shift [NPIN];
    int          phy_code [2][NPIN];
    bit          shadow_invert;
    int          inject_count [NPIN][OFFSETS];
    bit          injecting;
    int          inject_margin;
    int          offset_latency;
    int          parity_error_percent;
    logic [1:0]  wperr_drive;

    // Traffic
    traffic_t    traffic;
    bit          pause;
    bit          pause_for_switch;
    bit          in_reset_drive;
    int          burst_min;
    int          burst_max;
    int          gap_min;
    int          gap_max;
    int          burst_left;
    int          gap_left;
    int          beats_sent;

    // Rate change, PHY side
    phy_state_t  phy_state;
    bit          phy_on_hi;
    bit          rate_in_use;
    bit          rate_target;
    logic [3:0]  request_sync;
    // Stages of the PHY's own request synchronizer, 0 to 3. The agent takes rate_hi at its own clock
    // edge, so 0 and 1 stage behave alike.
    int          request_delay;
    bit          phy_request;
    int          react_left;
    int          react_max;
    int          late_halt_percent;
    int          late_gap_left;
    int          late_burst_left;
    int          late_halts;
    int          halt_count;
    int          resume_left;
    int          last_beat_cycle;
    int          switches_done;
    int          switch_cycle;
    bit          vld_window_check;
    bit          change_withdrawn;
    int          withdrawals;
    bit          shoff_hold_armed;
    int          shoff_hold_value;
    int          shoff_holds_checked;
    bit          pending_saved [NPIN];
    int          agree_count;
    real         agree_broken_peak;
    bit          report_waits;
    int          halts_raised;
    int          resume_delay_min;
    int          resume_delay_max;
    int          owed_gap;
    int          owed_beats;
    int          owed_left;
    bit          returns_late;
    bit          change_loose;
    int          late_returns;
    int          loose_updates;
    int          loose_last [NPIN];
    bit          loose_prev_vld;
    logic [7:0]  loose_prev_pin;

    // Stream state: source UIs of each pin, newest nibble at the top
    logic [31:0] stream [NPIN];
    bit          next_vld;
    sample_t     next_source;
    logic [31:0] next_beat;

    // Port histories by cycle, modulo HISTORY
    localparam int HISTORY = 16;
    sample_t     main_history [HISTORY];
    sample_t     shdw_history [HISTORY];
    bit          vld_history [HISTORY];
    accept_t     accept_history [HISTORY];
    logic [1:0]  wperr_history [HISTORY];
    int          shoff_history [HISTORY];
    int          cycle;

    // Outputs driven this cycle
    sample_t     main_out;
    sample_t     shdw_out;
    bit          vld_out;
    logic [1:0]  wperr_out;
    bit          halted_out;

    // End-to-end beat order
    bit          beat_check;
    dq_t         beat_queue [$];
    logic [3:0]  beat_perr_queue [$];
    int          beats_received;
    int          words_checked;

    // Sweep tracking. An armed agent keeps the judged words until the first offset step shows
    // where the first window began.
    localparam int JUDGED = 2048;
    bit          sweep_armed;
    bit          armed_zero_seen;
    int          armed_at;
    sample_t     judged_mismatch [JUDGED];
    sample_t     judged_early [JUDGED];
    sample_t     judged_late [JUDGED];
    bit          judged_vld [JUDGED];
    bit          sweep_tracking;
    int          shoff_expected;
    int          shoff_delay;
    bit          shoff_learning;
    int          shoff_learn_value;
    int          shoff_learn_cause;
    int          shoff_first_cycle;
    bit          shoff_loose;
    int          busy_cycles;
    int          busy_last_run;
    bit          busy_prev;
    int          sweeps_seen;
    int          windows_committed;
    window_record last_record;
    int          groups_tainted;
    int          windows_repeated;
    bit          verbose;
    window_record commit_queue [$];
    int          commit_delay;
    int          uncertain_from [$];
    int          uncertain_to [$];

    // Rate change tracking of the sweep model
    sweep_model  sweep_before_change;
    int          closed_before_change;
    int          groups_before_change;
    bit          change_open;

    // Code-update port
    int          pointer_pin;
    int          pointer_cycle;
    bit          pointer_known;
    int          cu_updates;
    int          pin_updates [NPIN];
    int          cu_steps_seen;
    int          code_old_rate_until;
    int          code_overtaken [NPIN];
    int          watch_pin;
    int          watch_cycle;
    int          overtaken_sent;
    bit          cu_hold_check;

    // Reset tracking
    bit          in_reset;
    int          reset_seen_at;
    int          release_seen_at;
    bit          rst_prev;
    bit          reset_mid_run;
    int          reset_window_checks;

    // Lane reset inside a rate change
    bit          switch_reset;
    bit          switch_reset_known;
    bit          switch_reset_held;
    bit          held_busy;
    logic [3:0]  held_shoff;
    bit          held_cu_rate;
    bit          held_st_rate;
    logic [1:0]  held_hold;
    int          switch_resets;
    int          held_resets [2];
    int          fifo_pins [$];
    int          fifo_offsets [$];

    // Figures
    int          latency_marker_cycle;
    logic [31:0] latency_beat;
    int          latency_measured;
    bit          latency_armed;
    int          latency_pin;

    function new(int part_index, longint unsigned seed);
      index = part_index;
      name = $sformatf("p%0d", part_index);
      random = new(seed + 64'(part_index)*64'h1_0000_0001);
      datapath = new();
      judge = new();
      sweep = new();
      drift = new();
      histogram = new();
      phy_map = new();
      for (int pin = 0; pin < NPIN; pin++) begin
        flight_ps[pin] = 8*179;
        flight_ui[0][pin] = 4;
        flight_ui[1][pin] = 8;
        eye_low[0][pin] = 0;
        eye_high[0][pin] = OFFSETS - 1;
        eye_low[1][pin] = 0;
        eye_high[1][pin] = OFFSETS - 1;
        eye_shift[pin] = 0;
        phy_code[0][pin] = CODE_RESET;
        phy_code[1][pin] = CODE_RESET;
        stream[pin] = random.next32();
        for (int offset = 0; offset < OFFSETS; offset++) begin
          inject_count[pin][offset] = 0;
        end
      end
      shadow_invert = 1'b0;
      injecting = 1'b0;
      inject_margin = 24;
      offset_latency = 0;
      parity_error_percent = 0;
      wperr_drive = '0;
      traffic = TRAFFIC_IDLE;
      pause = 1'b0;
      pause_for_switch = 1'b0;
      in_reset_drive = 1'b0;
      burst_min = 4;
      burst_max = 16;
      gap_min = 0;
      gap_max = 4;
      burst_left = 0;
      gap_left = 0;
      beats_sent = 0;
      phy_state = PHY_RUN;
      phy_on_hi = 1'b1;
      rate_in_use = 1'b1;
      rate_target = 1'b1;
      request_sync = 4'b1111;
      request_delay = 2;
      phy_request = 1'b1;
      react_max = 5;
      late_halt_percent = 0;
      late_gap_left = 0;
      late_burst_left = 0;
      late_halts = 0;
      agree_count = 0;
      report_waits = 1'b0;
      halts_raised = 0;
      resume_delay_min = 0;
      resume_delay_max = -1;
      owed_gap = 0;
      owed_beats = 4;
      owed_left = 0;
      returns_late = 1'b0;
      change_loose = 1'b0;
      late_returns = 0;
      loose_updates = 0;
      loose_prev_vld = 1'b0;
      switches_done = 0;
      switch_cycle = -1;
      change_withdrawn = 1'b0;
      withdrawals = 0;
      shoff_hold_armed = 1'b0;
      shoff_hold_value = -1;
      shoff_holds_checked = 0;
      vld_window_check = 1'b0;
      next_vld = 1'b0;
      next_beat = '0;
      for (int slot = 0; slot < HISTORY; slot++) begin
        main_history[slot] = '0;
        shdw_history[slot] = '0;
        vld_history[slot] = 1'b0;
        accept_history[slot] = ACCEPT_EITHER;
        wperr_history[slot] = '0;
        shoff_history[slot] = 0;
      end
      next_source = '0;
      cycle = 0;
      main_out = '0;
      shdw_out = '0;
      vld_out = 1'b0;
      wperr_out = '0;
      halted_out = 1'b0;
      beat_check = 1'b0;
      beats_received = 0;
      words_checked = 0;
      sweep_tracking = 1'b0;
      sweep_armed = 1'b0;
      armed_at = 0;
      shoff_expected = -1;
      shoff_delay = -1;
      shoff_learning = 1'b0;
      shoff_loose = 1'b0;
      busy_cycles = 0;
      busy_last_run = 0;
      busy_prev = 1'b0;
      sweeps_seen = 0;
      windows_committed = 0;
      groups_tainted = 0;
      windows_repeated = 0;
      commit_delay = 400;
      change_open = 1'b0;
      pointer_known = 1'b0;
      pointer_pin = 0;
      pointer_cycle = 0;
      cu_updates = 0;
      foreach (pin_updates[pin]) begin
        pin_updates[pin] = 0;
      end
      cu_steps_seen = 0;
      code_old_rate_until = -1;
      foreach (code_overtaken[pin]) begin
        code_overtaken[pin] = -1;
      end
      watch_pin = -1;
      watch_cycle = -1;
      overtaken_sent = 0;
      cu_hold_check = 1'b1;
      in_reset = 1'b1;
      reset_seen_at = 0;
      release_seen_at = 1 << 30;
      rst_prev = 1'b0;
      reset_mid_run = 1'b0;
      reset_window_checks = 0;
      switch_reset = 1'b0;
      switch_reset_known = 1'b0;
      switch_reset_held = 1'b0;
      switch_resets = 0;
      held_resets[0] = 0;
      held_resets[1] = 0;
      latency_marker_cycle = -1;
      latency_measured = -1;
      latency_armed = 1'b0;
      latency_pin = 0;
    endfunction

    // Configuration helpers

    function void set_flight(int pin, int picoseconds);
      flight_ps[pin] = picoseconds;
      // 178.5 ps per UI at the high rate, 357 ps at the low rate
      flight_ui[1][pin] = (2*picoseconds + 178) / 357;
      flight_ui[0][pin] = (picoseconds + 178) / 357;
      if (flight_ui[1][pin] > SKEW_MAX) begin
        flight_ui[1][pin] = SKEW_MAX;
      end
      if (flight_ui[0][pin] > SKEW_MAX) begin
        flight_ui[0][pin] = SKEW_MAX;
      end
    endfunction

    // The latest arrival that the aligner covers, at both rates
    function void set_latest(int pin);
      flight_ps[pin] = -1;
      flight_ui[0][pin] = SKEW_MAX;
      flight_ui[1][pin] = SKEW_MAX;
    endfunction

    // Table value that lines the pin up with the earliest one
    function int skew_for(bit rate_hi, int pin);
      return SKEW_MAX - flight_ui[rate_hi][pin];
    endfunction

    function void set_eye(bit rate_hi, int pin, int low, int high);
      eye_low[rate_hi][pin] = low;
      eye_high[rate_hi][pin] = high;
    endfunction

    function void set_traffic(traffic_t mode);
      traffic = mode;
      burst_left = 0;
      gap_left = 0;
    endfunction

    function int cycle_slot(int at);
      return at & (HISTORY - 1);
    endfunction

    // Helpers for the scoreboard

    function bit vld_at(int at);
      return vld_history[cycle_slot(at)];
    endfunction

    function bit mon_vld_at(int at);
      return vld_at(at - 2) && vld_at(at - 1) && vld_at(at) && vld_at(at + 1);
    endfunction

    function int applied_offset();
      return shoff_history[cycle_slot(cycle - offset_latency)];
    endfunction

    // Traffic decision for the cycle after this one
    function bit decide_vld();
      if (pause || pause_for_switch || in_reset_drive) begin
        return 1'b0;
      end
      if (phy_state != PHY_RUN && phy_state != PHY_STOPPING) begin
        return 1'b0;
      end
      case (traffic)
        TRAFFIC_CONTINUOUS: return 1'b1;
        TRAFFIC_BURST: begin
          if (burst_left > 0) begin
            burst_left--;
            return 1'b1;
          end
          if (gap_left > 0) begin
            gap_left--;
            return 1'b0;
          end
          burst_left = random.range(burst_min, burst_max) - 1;
          gap_left = random.range(gap_min, gap_max);
          return 1'b1;
        end
        default: return 1'b0;
      endcase
    endfunction

    // Even parity of 32 lanes, one nibble each
    function logic [3:0] parity32(logic [127:0] lanes);
      logic [63:0] fold64;
      logic [31:0] fold32;
      logic [15:0] fold16;
      logic [7:0]  fold8;
      fold64 = lanes[127:64] ^ lanes[63:0];
      fold32 = fold64[63:32] ^ fold64[31:0];
      fold16 = fold32[31:16] ^ fold32[15:0];
      fold8 = fold16[15:8] ^ fold16[7:0];
      return fold8[7:4] ^ fold8[3:0];
    endfunction

    // Lane data of one beat, mapped onto the pins the PHY uses
    function void make_beat(output dq_t word, output logic [3:0] perr);
      logic [UI*CHANNEL_LANES-1:0] lane_data [NCHANNEL];
      int                          lane_pin [NCHANNEL][CHANNEL_LANES];
      sample_t                     source;
      perr = '0;
      for (int channel = 0; channel < NCHANNEL; channel++) begin
        lane_data[channel] = (UI*CHANNEL_LANES)'(random.nibbles(CHANNEL_LANES));
        for (int half = 0; half < DPAR_LANES; half++) begin
          logic [3:0] sum;
          sum = parity32(lane_data[channel][128*half +: 128]);
          if (random.chance(parity_error_percent)) begin
            sum ^= 4'(1 << random.range(0, 3));
            perr[DPAR_LANES*channel + half] = 1'b1;
          end
          lane_data[channel][UI*(DPAR_FIRST + half) +: UI] = sum;
        end
      end

      // Beat number in channel 0, lanes 0 to 7
      lane_data[0][31:0] = next_beat;
      for (int half = 0; half < DPAR_LANES; half++) begin
        logic [3:0] sum;
        sum = parity32(lane_data[0][128*half +: 128]);
        if (perr[half]) begin
          sum ^= 4'b0001;
        end
        lane_data[0][UI*(DPAR_FIRST + half) +: UI] = sum;
      end

      source = random.nibbles(NPIN);
      lane_pin = phy_map.lane_pin;
      for (int channel = 0; channel < NCHANNEL; channel++) begin
        for (int lane = 0; lane < CHANNEL_LANES; lane++) begin
          source[UI*(CHANNEL_PINS*channel + lane_pin[channel][lane]) +: UI] = lane_data[channel][UI*lane +: UI];
        end
        word[UI*CHANNEL_DATA_LANES*channel +: UI*CHANNEL_DATA_LANES] = lane_data[channel][UI*CHANNEL_DATA_LANES-1:0];
      end
      next_source = source;
    endfunction

    // Drive the port for this cycle and record it. The shadow sampler sees a hard-edged eye that one
    // code moves by one offset.
    function void drive(bit rate_hi);
      bit         vld_now;
      bit         inject_now;
      int         offset;
      dq_t        beat_word;
      logic [3:0] beat_perr;

      // The beat decided last cycle is on the earliest pin now
      vld_now = next_vld;
      next_vld = decide_vld();
      if (next_vld) begin
        make_beat(beat_word, beat_perr);
        if (beat_check) begin
          beat_queue.push_back(beat_word);
          beat_perr_queue.push_back(beat_perr);
        end
        next_beat++;
        beats_sent++;
      end else begin
        next_source = random.nibbles(NPIN);
      end

      offset = applied_offset();
      inject_now = injecting && busy_cycles >= 16 && vld_now && next_vld && vld_at(cycle - 1) && vld_at(cycle - 2)
                   && shoff_stable_cycles() >= inject_margin;
      for (int pin = 0; pin < NPIN; pin++) begin
        int          flight;
        int          shift;
        logic [31:0] history;
        logic [3:0]  main_nibble;
        logic [3:0]  shdw_nibble;
        history = (stream[pin] >> 4) | (32'(next_source[UI*pin +: UI]) << 28);
        stream[pin] = history;
        flight = flight_ui[rate_hi][pin];
        main_nibble = 4'(history >> (24 - flight));
        shift = eye_shift[pin] - (phy_code[rate_hi][pin] - CODE_RESET);
        if (shadow_invert) begin
          shdw_nibble = ~main_nibble;
        end else if (offset < eye_low[rate_hi][pin] + shift) begin
          shdw_nibble = 4'(history >> (23 - flight));
        end else if (offset > eye_high[rate_hi][pin] + shift) begin
          shdw_nibble = 4'(history >> (25 - flight));
        end else begin
          shdw_nibble = main_nibble;
        end
        if (inject_now && inject_count[pin][offset] > 0) begin
          shdw_nibble[0] = ~main_nibble[0];
          inject_count[pin][offset]--;
        end
        main_out[UI*pin +: UI] = main_nibble;
        shdw_out[UI*pin +: UI] = shdw_nibble;
      end
      vld_out = vld_now;
      wperr_out = halted_out ? 2'b00 : wperr_drive;

      // Latency marker: the beat now on the earliest pins
      if (latency_armed && vld_now) begin
        latency_marker_cycle = cycle;
        latency_beat = next_beat - (next_vld ? 2 : 1);
        latency_armed = 1'b0;
      end

      main_history[cycle_slot(cycle)] = main_out;
      shdw_history[cycle_slot(cycle)] = shdw_out;
      vld_history[cycle_slot(cycle)] = vld_out;
      wperr_history[cycle_slot(cycle)] = wperr_out;
      if (in_reset_drive) begin
        accept_history[cycle_slot(cycle)] = ACCEPT_NO;
      end else begin
        accept_history[cycle_slot(cycle)] = accept_for(cycle);
      end
      if (vld_now) begin
        last_beat_cycle = cycle;
      end
    endfunction

    function int shoff_stable_cycles();
      int stable;
      stable = 0;
      for (int back = 0; back < HISTORY - 1; back++) begin
        if (shoff_history[cycle_slot(cycle - offset_latency - back)]
            != shoff_history[cycle_slot(cycle - offset_latency)]) begin
          return stable;
        end
        stable++;
      end
      return 1000;
    endfunction

    // Whether a sample word of this cycle must reach the output, given the lane reset
    function accept_t accept_for(int at);
      if (in_reset) begin
        if (at <= reset_seen_at - 4) begin
          return ACCEPT_YES;
        end
        if (at <= reset_seen_at + 1) begin
          return ACCEPT_EITHER;
        end
        return ACCEPT_NO;
      end
      if (at <= release_seen_at + 2) begin
        return ACCEPT_NO;
      end
      if (at == release_seen_at + 3) begin
        return ACCEPT_EITHER;
      end
      return ACCEPT_YES;
    endfunction

    // Lane outputs are judged only between the settling after a release and the next assertion of
    // lane_rst_n. At power-up the lane clock may stand through the whole reset with every flop at its
    // start value, so nothing is defined before the lane domain runs again, within 20 ns of the
    // release (Resets). Thirty cycles are at least 21 ns at either rate.
    localparam int SETTLE_CYCLES = 30;

    function bit outputs_defined();
      return !in_reset && cycle >= release_seen_at + SETTLE_CYCLES;
    endfunction

    // One lane cycle: sample the outputs, check them, then drive the next inputs.
    // Called at the falling edge of the lane clock that the PHY uses.
    function void tick(bit rate_hi, bit lane_rst_n, bit rate_request,
                       dq_t dq_data, bit dq_vld, logic [3:0] st_perr, logic [1:0] st_hold,
                       bit st_rate, bit st_busy, bit cu_vld, logic [7:0] cu_pin,
                       logic [6:0] cu_code, logic [3:0] cu_shoff, bit cu_rate);
      cycle++;
      track_reset(lane_rst_n);
      shoff_history[cycle_slot(cycle)] = int'(cu_shoff);

      if (outputs_defined()) begin
        check_data(dq_data, dq_vld, st_perr);
        check_status(st_hold, st_rate, cu_rate);
        check_code_port(cu_vld, cu_pin, cu_code);
      end else begin
        // After a reset inside a rate change the change that follows may send its codes before the
        // settling ends, so the data and code ports are judged from the release on
        if (switch_reset && !in_reset) begin
          check_data(dq_data, dq_vld, st_perr);
          check_code_port(cu_vld, cu_pin, cu_code);
        end
        check_reset_outputs(dq_vld, st_perr, st_hold, st_rate, st_busy, cu_vld, cu_shoff, cu_rate);
        check_switch_reset(dq_vld, st_perr, st_hold, st_rate, st_busy, cu_vld, cu_shoff, cu_rate);
      end
      track_sweep(st_busy, int'(cu_shoff));
      phy_rate_control(rate_request, cu_rate);
      drive(rate_hi);
      halted_out = (phy_state == PHY_HALTED || phy_state == PHY_WAIT_RATE || phy_state == PHY_RESUMING);
    endfunction

    // Lane reset as the PHY side sees it
    function void track_reset(bit lane_rst_n);
      if (!lane_rst_n && !in_reset) begin
        // Only a reset that meets a running, defined lane domain outside a rate switch is judged
        // while it lasts (see check_reset_outputs)
        reset_mid_run = outputs_defined() && phy_state == PHY_RUN;
        // A reset after the PHY has halted for a switch may meet the stopped lane clock
        switch_reset = outputs_defined() && !change_withdrawn
                       && (phy_state == PHY_HALTED || phy_state == PHY_WAIT_RATE);
        switch_reset_known = 1'b0;
        in_reset = 1'b1;
        reset_seen_at = cycle;
        tb_note($sformatf("%s lane reset seen in cycle %0d%s", name, cycle,
                          switch_reset ? $sformatf(", in a change to rate %0d", rate_target) : ""));
        lane_reset_effects();
      end else if (lane_rst_n && in_reset) begin
        in_reset = 1'b0;
        release_seen_at = cycle;
        // The tables went back to their reset values while the clock stood
        datapath.reset();
        // The partition restarts at the high rate, and a change to the low rate that the reset cut
        // follows as a normal one, with all 152 low-rate codes at their reset value
        if (switch_reset && rate_target == 1'b0) begin
          drift.reload_all();
        end
      end
      in_reset_drive = in_reset || cycle <= release_seen_at + (phy_on_hi ? 29 : 15);
    endfunction

    function void lane_reset_effects();
      // Words still in the pipeline when the reset lands may be dropped
      for (int back = 0; back <= 3; back++) begin
        if (accept_history[cycle_slot(cycle - back)] == ACCEPT_YES) begin
          accept_history[cycle_slot(cycle - back)] = ACCEPT_EITHER;
        end
      end
      // Words of recent windows may or may not have reached the bins. Inside a rate change no window
      // has closed since the change began, so only those that closed within a flush span are in doubt.
      mark_uncertain(cycle - 4, cycle + 8);
      flush_commits(!switch_reset);
      if (switch_reset) begin
        switch_resets++;
        // The last eight words of the last window are still in FIFO storage
        if (last_record != null) begin
          for (int slice = MON_SLICES - FLUSH_DEPTH; slice < MON_SLICES; slice++) begin
            fifo_pins.push_back(last_record.pin(slice));
            fifo_offsets.push_back(last_record.offset);
          end
        end
        change_open = 1'b0;
        shoff_loose = 1'b0;
      end
      sweep.state = sweep_model::OFF;
      sweep_tracking = 1'b0;
      sweep_armed = 1'b0;
      shoff_learning = 1'b0;
      drift.reset();
      foreach (code_overtaken[pin]) begin
        code_overtaken[pin] = -1;
      end
      pointer_known = 1'b0;
      beat_queue.delete();
      beat_perr_queue.delete();
      beat_check = 1'b0;
      rate_in_use = 1'b1;
      // The PHY keeps the request for which it halted
      if (!switch_reset) begin
        rate_target = 1'b1;
      end
    endfunction

    // Lane outputs through a lane reset that meets a running lane domain (Resets, "What a reset of
    // one domain alone does"): the reset reaches the logic two to three cycles after the input falls,
    // and the logic takes it on the third edge, so from the fifth cycle of the reset on every lane
    // output sits at its reset value while the clock stands. dq_vld and cu_vld are low, cu_rate and
    // st_rate show the high rate, the sweep is idle at offset 0 and nothing is held. After the
    // release dq_vld stays low until the first burst, which the PHY sends 20 ns after the release at
    // the earliest, can reach dq_ (dq_vld marks the words of a burst and no others), cu_vld stays low
    // with no update pending, and the sweep stays idle until CTRL is written again. A reset at
    // power-up, or one that meets the clock gap of a rate switch, is not judged: the lane logic then
    // takes it only when the clock returns.
    localparam int RESET_REACH_CYCLES = 5;

    function void check_reset_outputs(bit dq_vld, logic [3:0] st_perr, logic [1:0] st_hold, bit st_rate,
                                      bit st_busy, bit cu_vld, logic [3:0] cu_shoff, bit cu_rate);
      if (!reset_mid_run) begin
        return;
      end
      if (in_reset && cycle < reset_seen_at + RESET_REACH_CYCLES) begin
        return;
      end
      if (!in_reset && cycle >= release_seen_at + SETTLE_CYCLES) begin
        return;
      end
      check_count++;
      reset_window_checks++;
      if (dq_vld !== 1'b0 || st_perr !== 4'b0000 || cu_vld !== 1'b0 || st_busy !== 1'b0) begin
        tb_error($sformatf("%s %s lane reset: dq_vld %b st_perr %b cu_vld %b st_busy %b, all expected low",
                           name, in_reset ? "during a" : "after a", dq_vld, st_perr, cu_vld, st_busy));
        reset_mid_run = 1'b0;
        return;
      end
      if (cu_rate !== 1'b1 || st_rate !== 1'b1) begin
        tb_error($sformatf("%s %s lane reset: cu_rate %b st_rate %b, the high rate expected", name,
                           in_reset ? "during a" : "after a", cu_rate, st_rate));
        reset_mid_run = 1'b0;
        return;
      end
      if (in_reset && (cu_shoff !== 4'd0 || st_hold !== 2'b00)) begin
        tb_error($sformatf("%s during a lane reset: cu_shoff %0d st_hold %b, reset values 0 expected", name,
                           cu_shoff, st_hold));
        reset_mid_run = 1'b0;
      end
    endfunction

    // The reach in cycles of the old leg. A PHY that ticks at the high rate in a change from the low
    // rate counts two of its cycles for each cycle of the old leg.
    function int switch_reach();
      return (phy_on_hi && rate_target) ? 2*RESET_REACH_CYCLES : RESET_REACH_CYCLES;
    endfunction

    // Lane outputs through a lane reset that meets a rate change after the PHY has halted (Resets).
    // If the lane logic takes the reset while a leg runs, the outputs sit at their reset values from
    // the fifth cycle of the old leg on, as in mid-run. If the clock stops, or stays stopped, before
    // the logic has taken it, the outputs keep the values that the old leg left until the clock
    // returns after the release. In both cases dq_vld, st_perr and cu_vld are low, and from 20 ns
    // after the release to the end of the settling every output shows its reset value. Where the
    // values that the old leg left equal the reset values, the two cases look alike.
    function void check_switch_reset(bit dq_vld, logic [3:0] st_perr, logic [1:0] st_hold, bit st_rate,
                                     bit st_busy, bit cu_vld, logic [3:0] cu_shoff, bit cu_rate);
      bit at_reset;
      bit at_held;
      if (!switch_reset) begin
        return;
      end
      at_reset = st_busy === 1'b0 && cu_shoff === 4'd0 && st_hold === 2'b00 && cu_rate === 1'b1
                 && st_rate === 1'b1;
      at_held = st_busy === held_busy && cu_shoff === held_shoff && st_hold === held_hold
                && cu_rate === held_cu_rate && st_rate === held_st_rate;

      // Values as the old leg left them
      if (in_reset && cycle == reset_seen_at) begin
        held_busy = st_busy;
        held_shoff = cu_shoff;
        held_hold = st_hold;
        held_cu_rate = cu_rate;
        held_st_rate = st_rate;
        return;
      end
      if (in_reset && cycle < reset_seen_at + switch_reach()) begin
        return;
      end

      if (in_reset) begin
        check_count++;
        reset_window_checks++;
        if (dq_vld !== 1'b0 || st_perr !== 4'b0000 || cu_vld !== 1'b0) begin
          tb_error($sformatf("%s during a lane reset in a rate change: dq_vld %b st_perr %b cu_vld %b, all expected low",
                             name, dq_vld, st_perr, cu_vld));
          switch_reset = 1'b0;
          return;
        end
        if (cycle == reset_seen_at + switch_reach()) begin
          switch_reset_known = at_held != at_reset;
          switch_reset_held = at_held && !at_reset;
          if (!at_held && !at_reset) begin
            tb_error($sformatf("%s during a lane reset in a rate change: st_busy %b cu_shoff %0d st_hold %b cu_rate %b st_rate %b, neither the values before it nor the reset values",
                               name, st_busy, cu_shoff, st_hold, cu_rate, st_rate));
            switch_reset = 1'b0;
          end else if (switch_reset_held) begin
            held_resets[rate_target]++;
          end
          if (verbose) begin
            tb_note($sformatf("%s lane reset in a rate change %s", name,
                              !switch_reset_known ? "with reset values held" :
                              switch_reset_held ? "met the stopped clock" : "met the running clock"));
          end
          return;
        end
        if (switch_reset_known ? (switch_reset_held ? !at_held : !at_reset) : !(at_held && at_reset)) begin
          tb_error($sformatf("%s during a lane reset in a rate change: st_busy %b cu_shoff %0d st_hold %b cu_rate %b st_rate %b moved from the %s values",
                             name, st_busy, cu_shoff, st_hold, cu_rate, st_rate,
                             (switch_reset_known && switch_reset_held) ? "held" : "reset"));
          switch_reset = 1'b0;
        end
        return;
      end

      // The new leg opens, and the logic takes the reset, within 20 ns of the release
      if (cycle < release_seen_at + (phy_on_hi ? 29 : 15) || cycle >= release_seen_at + SETTLE_CYCLES) begin
        return;
      end
      check_count++;
      reset_window_checks++;
      if (!at_reset) begin
        tb_error($sformatf("%s after a lane reset in a rate change: st_busy %b cu_shoff %0d st_hold %b cu_rate %b st_rate %b, reset values expected",
                           name, st_busy, cu_shoff, st_hold, cu_rate, st_rate));
        switch_reset = 1'b0;
      end
    endfunction

    // Data path against the model, and the beat order
    function void check_data(dq_t dq_data, bit dq_vld, logic [3:0] st_perr);
      accept_t    accept;
      bit         vld_expected;
      dq_t        word;
      logic [3:0] perr;
      int         source;

      source = cycle - 5;
      accept = accept_history[cycle_slot(source)];
      vld_expected = vld_at(source);
      if (accept == ACCEPT_NO) begin
        vld_expected = 1'b0;
      end
      if (accept != ACCEPT_EITHER || !vld_expected) begin
        check_count++;
        if (dq_vld !== vld_expected) begin
          tb_error($sformatf("%s dq_vld %b, expected %b (sample of cycle %0d)", name, dq_vld,
                             vld_expected, source));
        end
      end
      if (dq_vld !== 1'b1) begin
        if (st_perr !== 4'b0000) begin
          tb_error($sformatf("%s st_perr %b while dq_vld is low", name, st_perr));
        end
        return;
      end

      datapath.predict(main_history[cycle_slot(source)], main_history[cycle_slot(source + 1)],
                       main_history[cycle_slot(source + 2)], rate_in_use, word, perr);
      check_count += 2;
      words_checked++;
      if (dq_data !== word) begin
        int first_bad;
        first_bad = -1;
        for (int position = 0; position < DQ_BITS; position++) begin
          if (dq_data[position] !== word[position] && first_bad < 0) begin
            first_bad = position;
          end
        end
        tb_error($sformatf("%s dq_data differs from the model at bit %0d (lane %0d of channel %0d, UI %0d), sample of cycle %0d",
                           name, first_bad, (first_bad/UI) % CHANNEL_DATA_LANES,
                           (first_bad/UI) / CHANNEL_DATA_LANES, first_bad % UI, source));
      end
      if (st_perr !== perr) begin
        tb_error($sformatf("%s st_perr %b, expected %b (sample of cycle %0d)", name, st_perr, perr, source));
      end

      // Latency figure: the marked beat found at the output by its number
      if (latency_marker_cycle >= 0 && dq_data[31:0] == latency_beat) begin
        latency_measured = cycle - latency_marker_cycle;
        latency_marker_cycle = -1;
      end

      if (beat_check) begin
        if (beat_queue.size() == 0) begin
          tb_error($sformatf("%s dq_vld with no beat outstanding (repeat)", name));
        end else begin
          dq_t        expected;
          logic [3:0] expected_perr;
          expected = beat_queue.pop_front();
          expected_perr = beat_perr_queue.pop_front();
          if (dq_data !== expected) begin
            tb_error($sformatf("%s beat %0d out of order or lost: got beat number %0d",
                               name, beats_received, dq_data[31:0]));
          end else if (st_perr !== expected_perr) begin
            tb_error($sformatf("%s beat %0d parity flags %b, sent %b", name, beats_received, st_perr,
                               expected_perr));
          end
          beats_received++;
        end
      end
    endfunction

    // Status outputs
    function void check_status(logic [1:0] st_hold, bit st_rate, bit cu_rate);
      check_count++;
      if (st_hold !== wperr_history[cycle_slot(cycle - 2)]) begin
        tb_error($sformatf("%s st_hold %b, expected %b", name, st_hold, wperr_history[cycle_slot(cycle - 2)]));
      end
      if (st_rate !== cu_rate && phy_state == PHY_RUN) begin
        tb_error($sformatf("%s st_rate %b differs from cu_rate %b", name, st_rate, cu_rate));
      end
      if (phy_state == PHY_RUN && cu_rate !== rate_in_use) begin
        tb_error($sformatf("%s cu_rate %b, rate in use is %b", name, cu_rate, rate_in_use));
      end
    endfunction

    // Code-update port against the drift model
    function void check_code_port(bit cu_vld, logic [7:0] cu_pin, logic [6:0] cu_code);
      int pin;
      int channel;
      if (change_loose) begin
        check_loose_update(cu_vld, cu_pin, cu_code);
        return;
      end
      if (cu_vld !== 1'b1) begin
        if (cu_vld !== 1'b0) begin
          tb_error($sformatf("%s cu_vld is unknown", name));
        end
        return;
      end
      pin = int'(cu_pin);
      cu_updates++;
      check_count++;
      if (pin >= NPIN) begin
        tb_error($sformatf("%s cu_pin %0d out of range", name, pin));
        return;
      end
      pin_updates[pin]++;
      channel = pin / CHANNEL_PINS;

      // Hold: nothing for a channel whose write-parity flag has been high for two cycles
      if (cu_hold_check && wperr_history[cycle_slot(cycle - 2)][channel]
          && wperr_history[cycle_slot(cycle - 3)][channel]) begin
        tb_error($sformatf("%s code update of pin %0d while channel %0d is held", name, pin, channel));
      end

      // Scan pointer: at most one pin per lane cycle, in order. The pointer may rest while a drift
      // walk holds the code table, so only its speed and direction are checked.
      if (pointer_known && cycle - pointer_cycle < NPIN) begin
        int advance;
        advance = ((pin - pointer_pin) % NPIN + NPIN) % NPIN;
        if (advance == 0 || advance > cycle - pointer_cycle) begin
          tb_error($sformatf("%s code update of pin %0d out of scan order (pin %0d was %0d cycles before)",
                             name, pin, pointer_pin, cycle - pointer_cycle));
        end
      end
      pointer_pin = pin;
      pointer_cycle = cycle;
      pointer_known = 1'b1;
      if (pin == watch_pin) begin
        watch_cycle = cycle;
      end

      // A code overwritten while its update was under way may still go out once, and the pin stays
      // pending for the code that replaced it
      if (drift.pending[pin] && code_overtaken[pin] >= 0 && int'(cu_code) == code_overtaken[pin]
          && int'(cu_code) != drift.code[rate_target][pin]) begin
        code_overtaken[pin] = -1;
        overtaken_sent++;
        return;
      end
      code_overtaken[pin] = -1;

      if (!drift.pending[pin]) begin
        if (cycle <= code_old_rate_until && int'(cu_code) == drift.code[!rate_target][pin]) begin
          return;
        end
        tb_error($sformatf("%s unexpected code update: pin %0d code %0d", name, pin, cu_code));
        return;
      end
      if (int'(cu_code) != drift.code[rate_target][pin]) begin
        tb_error($sformatf("%s code update of pin %0d carries %0d, expected %0d", name, pin, cu_code,
                           drift.code[rate_target][pin]));
      end
      drift.pending[pin] = 1'b0;
      if (returns_late) begin
        loose_updates++;
        loose_last[pin] = int'(cu_code);
      end
      phy_code[rate_target][pin] = int'(cu_code);
    endfunction

    // Code-update port while a returned request leaves open whether the block switched. Each update
    // must carry one of the pin's two codes. The PHY may tick at twice the rate of the leg that sends,
    // so an update seen in two ticks in a row is taken once.
    function void check_loose_update(bit cu_vld, logic [7:0] cu_pin, logic [6:0] cu_code);
      int pin;
      bit repeated;
      repeated = loose_prev_vld && cu_vld === 1'b1 && cu_pin == loose_prev_pin;
      loose_prev_vld = cu_vld === 1'b1;
      loose_prev_pin = cu_pin;
      if (cu_vld !== 1'b1) begin
        if (cu_vld !== 1'b0) begin
          tb_error($sformatf("%s cu_vld is unknown", name));
        end
        return;
      end
      if (repeated) begin
        return;
      end
      pin = int'(cu_pin);
      check_count++;
      if (pin >= NPIN) begin
        tb_error($sformatf("%s cu_pin %0d out of range", name, pin));
        return;
      end
      cu_updates++;
      pin_updates[pin]++;
      loose_updates++;
      loose_last[pin] = int'(cu_code);
      if (int'(cu_code) != drift.code[0][pin] && int'(cu_code) != drift.code[1][pin]) begin
        tb_error($sformatf("%s code update of pin %0d carries %0d, which is neither rate's code (%0d, %0d)",
                           name, pin, cu_code, drift.code[0][pin], drift.code[1][pin]));
      end
    endfunction

    // The PHY must take every update that the block sends. While it waits at the low rate in a
    // loose change the block may be reloading at the high one, so the bench also samples the port
    // on the high-rate edges between the PHY's own (an update seen twice in a row counts once).
    function void observe_loose(bit cu_vld, logic [7:0] cu_pin, logic [6:0] cu_code);
      if (change_loose && !phy_on_hi && outputs_defined()
          && (phy_state == PHY_HALTED || phy_state == PHY_WAIT_RATE)) begin
        check_loose_update(cu_vld, cu_pin, cu_code);
      end
    endfunction

    // Sweep: shadow offset, busy and window bookkeeping
    function void track_sweep(bit st_busy, int cu_shoff);
      int word;
      sample_t mismatch;
      sample_t early;
      sample_t late;

      // Length of the last full sweep
      if (!outputs_defined()) begin
        busy_cycles = 0;
        busy_prev = 1'b0;
      end else if (st_busy === 1'b1) begin
        busy_cycles++;
        busy_prev = 1'b1;
      end else if (busy_prev) begin
        busy_last_run = busy_cycles;
        busy_cycles = 0;
        busy_prev = 1'b0;
        sweeps_seen++;
      end

      // Word two cycles back has both neighbours now
      word = cycle - 2;
      if (sweep_tracking || sweep_armed) begin
        judge.judge(main_history[cycle_slot(word - 1)], main_history[cycle_slot(word)],
                    main_history[cycle_slot(word + 1)], shdw_history[cycle_slot(word)],
                    mismatch, early, late);
      end
      if (sweep_tracking) begin
        sweep.step(word, mon_vld_at(word), mismatch, early, late);
        collect_windows();
      end else if (sweep_armed) begin
        judged_mismatch[word % JUDGED] = mismatch;
        judged_early[word % JUDGED] = early;
        judged_late[word % JUDGED] = late;
        judged_vld[word % JUDGED] = mon_vld_at(word);
        try_lock(cu_shoff);
      end
      check_shoff(cu_shoff);
      release_commits();
    endfunction

    // Arm the model for a sweep that starts under traffic
    function void arm_sweep();
      shoff_loose = 1'b0;
      shoff_expected = -1;
      sweep.state = sweep_model::OFF;
      sweep_armed = 1'b1;
      armed_zero_seen = 1'b0;
      sweep_tracking = 1'b0;
      armed_at = cycle;
      shoff_delay = LEAD_OWN_CYCLES + 1;
    endfunction

    // The first step from offset 0 to 1 follows the word that made D - T by the lead relation
    function void try_lock(int cu_shoff);
      int cause;
      int first;
      int counted;
      // The offset left over from an earlier sweep does not count
      if (cu_shoff == 0) begin
        armed_zero_seen = 1'b1;
      end
      if (cu_shoff != 1 || !armed_zero_seen) begin
        if (cycle - armed_at > JUDGED - 64) begin
          tb_error($sformatf("%s no offset step within %0d cycles of the sweep start", name, JUDGED - 64));
          sweep_armed = 1'b0;
        end
        return;
      end
      cause = cycle - shoff_delay;
      counted = 0;
      first = cause;
      while (first > armed_at && counted < sweep.dwell - sweep.lead) begin
        if (judged_vld[first % JUDGED]) begin
          counted++;
        end
        first--;
      end
      first++;
      if (counted != sweep.dwell - sweep.lead || !judged_vld[cause % JUDGED]) begin
        tb_error($sformatf("%s first offset step at cycle %0d does not follow %0d valid words", name, cycle,
                           sweep.dwell - sweep.lead));
        sweep_armed = 1'b0;
        return;
      end
      sweep_armed = 1'b0;
      sweep_tracking = 1'b1;
      sweep.start();
      shoff_expected = 0;
      for (int word = first; word <= cycle - 2; word++) begin
        sweep.step(word, judged_vld[word % JUDGED], judged_mismatch[word % JUDGED],
                   judged_early[word % JUDGED], judged_late[word % JUDGED]);
      end
      collect_windows();
    endfunction

    function void collect_windows();
      while (sweep.closed.size() > 0) begin
        window_record record;
        record = sweep.closed.pop_front();
        drift.window_closed(record);
        commit_queue.push_back(record);
      end
      while (sweep.groups_done.size() > 0) begin
        int group;
        bit tainted;
        group = sweep.groups_done.pop_front();
        tainted = sweep.groups_tainted.pop_front();
        groups_tainted += int'(tainted);
        if (verbose) begin
          for (int slice = 0; slice < MON_SLICES; slice++) begin
            int pin;
            pin = group*MON_SLICES + slice;
            tb_note($sformatf("%s group %0d%s pin %0d early %0d late %0d", name, group, tainted ? " tainted" : "",
                              pin, drift.early_k[pin], drift.late_k[pin]));
          end
        end
        void'(drift.group_done(group, tainted, rate_target, datapath.map.failed));
      end
    endfunction

    // Words go to the histogram once no reset can have touched them
    function void release_commits();
      while (commit_queue.size() > 0 && commit_queue[0].close_cycle < cycle - commit_delay) begin
        commit_window(commit_queue.pop_front(), 1'b0);
      end
    endfunction

    function void flush_commits(bit uncertain);
      while (commit_queue.size() > 0) begin
        commit_window(commit_queue.pop_front(), uncertain);
      end
    endfunction

    // A snapshot is written and read within this many lane cycles of its window's close: its
    // MON_SLICES words at one read a ctl_clk cycle (0.952 ns, up to 1.6 high-rate cycles at
    // 0.625 ns) and 40 cycles for the snapshot's start and the synchronizers, and never less than
    // 200. At 152 slices the words of a snapshot were seen still unsent 213 cycles after its close.
    localparam int FLUSH_SPAN = (MON_SLICES * 8 / 5 + 40 > 200) ? MON_SLICES * 8 / 5 + 40 : 200;

    function bit window_uncertain(window_record record);
      for (int item = 0; item < uncertain_from.size(); item++) begin
        if (record.close_cycle <= uncertain_to[item] && record.close_cycle + FLUSH_SPAN >= uncertain_from[item]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void commit_window(window_record record, bit uncertain);
      uncertain |= window_uncertain(record);
      for (int slice = 0; slice < MON_SLICES; slice++) begin
        if (uncertain) begin
          histogram.add_optional(record.pin(slice), record.offset, record.mismatch[slice]);
        end else begin
          histogram.add(record.pin(slice), record.offset, record.mismatch[slice]);
        end
      end
      last_record = record;
      windows_committed++;
    endfunction

    // A ctl_clk reset drops the words of windows that close around it
    int ctl_reset_from;

    function void ctl_reset_begin();
      ctl_reset_from = cycle - 2;
    endfunction

    function void ctl_reset_end();
      mark_uncertain(ctl_reset_from, cycle + 60);
    endfunction

    function void mark_uncertain(int from_cycle, int to_cycle);
      uncertain_from.push_back(from_cycle);
      uncertain_to.push_back(to_cycle);
    endfunction

    // Predicted offset changes against the port; the output delay is learnt on the first one
    function void check_shoff(int cu_shoff);
      if (!sweep_tracking) begin
        return;
      end
      if (shoff_delay < 0) begin
        if (sweep.shoff_cause.size() > 0) begin
          int cause;
          int value;
          cause = sweep.shoff_cause[0];
          value = sweep.shoff_value[0];
          for (int back = HISTORY - 2; back >= 0; back--) begin
            int at;
            at = cycle - back;
            if (at > cause && shoff_history[cycle_slot(at)] == value
                && shoff_history[cycle_slot(at - 1)] != value && shoff_delay < 0) begin
              shoff_delay = at - cause;
            end
          end
          if (shoff_delay < 0 && cycle > cause + 10) begin
            tb_error($sformatf("%s cu_shoff never showed offset %0d", name, value));
            shoff_delay = 2;
          end
          if (shoff_delay >= 0 && shoff_delay != LEAD_OWN_CYCLES + 1) begin
            tb_error($sformatf("%s cu_shoff follows the counted word by %0d cycles, the lead time allows %0d",
                               name, shoff_delay, LEAD_OWN_CYCLES + 1));
          end
        end
        return;
      end
      while (sweep.shoff_cause.size() > 0 && sweep.shoff_cause[0] + shoff_delay <= cycle) begin
        void'(sweep.shoff_cause.pop_front());
        shoff_expected = sweep.shoff_value.pop_front();
      end
      if (shoff_expected >= 0 && !shoff_loose) begin
        check_count++;
      end
      if (shoff_expected >= 0 && !shoff_loose && cu_shoff != shoff_expected) begin
        tb_error($sformatf("%s cu_shoff %0d, expected %0d", name, cu_shoff, shoff_expected));
        shoff_expected = cu_shoff;
      end
    endfunction

    // PHY side of a rate change (PHY black-box view). While halted the PHY follows its own
    // synchronized request, and it resumes only after cu_rate has equalled that request for
    // AGREE_LOW_CYCLES cycles of the low-rate lane clock in a row, that is as long again in cycles
    // of the high-rate clock, on which the model runs while its request is the high rate. A move of
    // its request starts the count again. Once it has counted them it is committed: it lowers
    // phy_halted after a delay of its own and resumes at that rate even if the request has moved
    // again, and then halts for the new request.
    localparam int AGREE_LOW_CYCLES = 8;

    function int agree_cycles();
      return phy_on_hi ? 2*AGREE_LOW_CYCLES : AGREE_LOW_CYCLES;
    endfunction

    function void phy_rate_control(bit rate_request, bit cu_rate);
      request_sync = {request_sync[2:0], rate_request};
      phy_request = (request_delay == 0) ? rate_request : request_sync[request_delay - 1];
      if ((phy_state == PHY_STOPPING || phy_state == PHY_HALTED || phy_state == PHY_WAIT_RATE)
          && phy_request != rate_target) begin
        retarget();
      end
      case (phy_state)
        PHY_RUN: begin
          if (owed_left > 0) begin
            owed_left--;
            if (owed_left == 0) begin
              pause_for_switch = 1'b0;
            end
          end
          if (phy_request != rate_target && !in_reset) begin
            rate_target = phy_request;
            react_left = random.range(0, react_max);
            phy_state = PHY_STOPPING;
            rate_change_begin();
            // Read data owed from the last resume is delivered before the halt
            if (owed_left > 0) begin
              react_left = 0;
              late_gap_left = owed_left;
              late_burst_left = owed_beats;
              owed_left = 0;
            end
          end
        end
        // A late halt pauses longer than the drain count and then sends a few more beats
        PHY_STOPPING: begin
          if (react_left > 0) begin
            react_left--;
          end else if (late_gap_left > 0) begin
            pause_for_switch = 1'b1;
            late_gap_left--;
          end else if (late_burst_left > 0) begin
            pause_for_switch = 1'b0;
            late_burst_left--;
          end else begin
            pause_for_switch = 1'b1;
            if (!next_vld && cycle > last_beat_cycle + 2) begin
              phy_state = PHY_HALTED;
              halt_count = 0;
              halts_raised++;
            end
          end
        end
        PHY_HALTED: begin
          halt_count++;
          if (halt_count == 3) begin
            vld_window_check = 1'b1;
          end
          if (halt_count == 5) begin
            phy_on_hi = rate_target;
            phy_state = PHY_WAIT_RATE;
            agree_count = 0;
          end
        end
        PHY_WAIT_RATE: begin
          // The longest agreement that a move of cu_rate ended, as a share of the count that commits
          if (cu_rate !== rate_target && real'(agree_count) / real'(agree_cycles()) > agree_broken_peak) begin
            agree_broken_peak = real'(agree_count) / real'(agree_cycles());
          end
          agree_count = (cu_rate === rate_target) ? agree_count + 1 : 0;
          if (agree_count == 1) begin
            report_waits = 1'b1;
            resume_left = resume_delay();
          end
          // A move of rate_hi that the PHY has not yet taken in can meet a cu_rate that already shows
          // the rate other than the block's newer request, which is the PHY's older one. The new rate
          // counts as reported only once the PHY's request has caught up with its input.
          if (agree_count > 0 && report_waits && rate_request == rate_target) begin
            report_waits = 1'b0;
            if (shoff_hold_armed) begin
              // The sequencer is idle only from the cycle after DONE, so cu_shoff still shows the
              // offset that it showed when the change began
              shoff_hold_armed = 1'b0;
              shoff_holds_checked++;
              check_count++;
              if (shoff_history[cycle_slot(cycle)] != shoff_hold_value) begin
                tb_error($sformatf("%s cu_shoff %0d when the new rate is reported, %0d when the change began",
                                   name, shoff_history[cycle_slot(cycle)], shoff_hold_value));
              end
            end
            rate_change_reported();
          end
          if (agree_count == agree_cycles()) begin
            phy_state = PHY_RESUMING;
            rate_change_done();
            if (resume_left == 0) begin
              resume();
            end
          end
        end
        PHY_RESUMING: begin
          resume_left--;
          if (resume_left <= 0) begin
            resume();
          end
        end
        default: ;
      endcase
    endfunction

    // phy_halted falls in the lane cycle after this one
    function void resume();
      rate_change_resolve();
      phy_state = PHY_RUN;
      if (owed_gap > 0) begin
        owed_left = owed_gap;
      end else begin
        pause_for_switch = 1'b0;
      end
      if (change_loose) begin
        late_returns++;
      end else if (change_withdrawn) begin
        withdrawals++;
      end else begin
        switches_done++;
      end
      change_withdrawn = 1'b0;
      change_loose = 1'b0;
      vld_window_check = 1'b0;
    endfunction

    // The PHY's own time, in lane cycles, from its eighth cycle of agreement to lowering phy_halted.
    // By default it waits out the sweep's lead and a little more, because the bench's sweep model
    // takes the first words after a resume as counted.
    function int resume_delay();
      if (resume_delay_max >= 0) begin
        return random.range(resume_delay_min, resume_delay_max);
      end
      return sweep.lead + 2 + random.range(0, react_max);
    endfunction

    function void rate_change_begin();
      if (verbose) begin
        tb_note($sformatf("%s rate change to %0d begins in cycle %0d", name, rate_target, cycle));
      end
      switch_cycle = cycle;
      change_withdrawn = 1'b0;
      shoff_hold_value = shoff_history[cycle_slot(cycle)];
      foreach (pending_saved[pin]) begin
        pending_saved[pin] = drift.pending[pin];
      end
      if (random.chance(late_halt_percent)) begin
        late_gap_left = random.range(10, 14);
        late_burst_left = random.range(3, 8);
        late_halts++;
      end
      code_old_rate_until = cycle + 8;
      drift.reload_all();
      // The reload that a returned request ends on may have begun before the return
      if (returns_late) begin
        loose_updates = 0;
        foreach (loose_last[pin]) begin
          loose_last[pin] = -1;
        end
      end
      if (sweep_tracking) begin
        sweep_before_change = new();
        sweep_before_change.copy_from(sweep);
        closed_before_change = windows_committed + commit_queue.size();
        change_open = 1'b1;
        shoff_loose = 1'b1;
      end
    endfunction

    // The PHY's request moved before it was committed
    function void retarget();
      if (phy_request == rate_in_use) begin
        withdraw_change();
      end else begin
        // The request left the rate in use again
        if (verbose) begin
          tb_note($sformatf("%s rate request renewed in cycle %0d", name, cycle));
        end
        rate_target = phy_request;
        change_withdrawn = 1'b0;
        if (!change_loose) begin
          drift.reload_all();
        end
      end
      agree_count = 0;
      if (phy_state == PHY_WAIT_RATE) begin
        phy_on_hi = rate_target;
      end
    endfunction

    // A request that returns to the rate in use in WAIT_HALT or DRAIN ends the change: the sequencer
    // goes back to IDLE without touching the clocks or reloading the codes, so the updates pending
    // before the request are still pending, and no others. One that returns later, once the change
    // may have been committed, leaves the bench unsure which of the two the block did, and the code
    // port is then judged loosely until the PHY resumes (see check_loose_update).
    function void withdraw_change();
      if (verbose) begin
        tb_note($sformatf("%s rate request withdrawn in cycle %0d", name, cycle));
      end
      change_withdrawn = 1'b1;
      rate_target = rate_in_use;
      phy_on_hi = rate_in_use;
      if (returns_late && !change_loose) begin
        change_loose = 1'b1;
        loose_prev_vld = 1'b0;
        pointer_known = 1'b0;
      end
      if (!change_loose) begin
        foreach (pending_saved[pin]) begin
          drift.pending[pin] = pending_saved[pin];
        end
      end
    endfunction

    // Every code of the new rate has gone out before the new rate is reported
    function void rate_change_reported();
      if (!change_withdrawn && !change_loose && drift.pending_count() != 0) begin
        tb_error($sformatf("%s new rate reported with %0d code updates still due", name, drift.pending_count()));
      end
    endfunction

    function void rate_change_done();
      if (change_loose) begin
        loose_change_done();
      end
      rate_in_use = rate_target;
      pointer_known = 1'b0;
      vld_window_check = 1'b0;
    endfunction

    // After a loose change either no update went out (the change ended before the switch, and the
    // updates pending before the request are still due) or the last update of every pin carried the
    // code of the rate in which the PHY resumes, so the last reload was that rate's
    function void loose_change_done();
      int wrong;
      int first_wrong;
      if (loose_updates == 0) begin
        foreach (pending_saved[pin]) begin
          drift.pending[pin] = pending_saved[pin];
        end
        return;
      end
      wrong = 0;
      first_wrong = -1;
      foreach (loose_last[pin]) begin
        if (loose_last[pin] != drift.code[rate_target][pin]) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = pin;
          end
        end
        drift.pending[pin] = 1'b0;
      end
      check_count++;
      if (wrong > 0) begin
        tb_error($sformatf("%s rate %0d reported after a returned request with %0d pins whose last update is not that rate's code (first pin %0d: %0d, expected %0d)",
                           name, rate_target, wrong, first_wrong, loose_last[first_wrong],
                           drift.code[rate_target][first_wrong]));
      end
    endfunction

    function void rate_change_resolve();
      int observed;
      observed = shoff_history[cycle_slot(cycle)];
      if (!change_open) begin
        return;
      end
      change_open = 1'b0;
      shoff_loose = 1'b0;
      windows_repeated++;
      if (observed == sweep.offset) begin
        // The open window (or the one after a close during the request) is repeated
        sweep.discard_open();
      end else if (observed == sweep_before_change.offset) begin
        // The block dropped a window that closed in the model while the request was synchronized
        while (commit_queue.size() > 0 && commit_queue.size() + windows_committed > closed_before_change) begin
          void'(commit_queue.pop_back());
        end
        sweep.copy_from(sweep_before_change);
        sweep.discard_open();
      end else begin
        tb_error($sformatf("%s after the rate change cu_shoff is %0d, expected %0d or %0d", name, observed,
                           sweep.offset, sweep_before_change.offset));
        sweep.discard_open();
      end
      sweep.shoff_cause.delete();
      sweep.shoff_value.delete();
      shoff_expected = observed;
      if (sweep.state == sweep_model::WAIT_OPEN) begin
        sweep.state = sweep_model::OPEN;
      end
    endfunction

  endclass

  // Ring packet as sent and as it came back
  class ring_packet;
    int          id;
    logic [3:0]  pos;
    logic [1:0]  op;
    bit          ack;
    logic [15:0] addr;
    logic [15:0] data;
    bit          returned;
    bit          lost;
    logic [15:0] data_back;
    bit          ack_back;
    logic [3:0]  pos_back;
  endclass

  // Ring host: sends packets back to back and matches what returns, in order
  class ring_host;
    logic [7:0]  tx_byte [$];
    bit          tx_frame [$];
    ring_packet  in_flight [$];
    ring_packet  by_id [int];
    int          next_id;
    logic [7:0]  rx_bytes [RING_PACKET_BYTES];
    int          rx_count;
    int          packets_back;

    function new();
      next_id = 0;
      rx_count = RING_PACKET_BYTES;
      packets_back = 0;
    endfunction

    function int post(logic [3:0] pos, logic [1:0] op, logic [15:0] addr, logic [15:0] data);
      ring_packet packet;
      packet = new();
      packet.id = next_id++;
      packet.pos = pos;
      packet.op = op;
      packet.ack = 1'b0;
      packet.addr = addr;
      packet.data = data;
      packet.returned = 1'b0;
      packet.lost = 1'b0;
      tx_byte.push_back({pos, op, 1'b0, 1'b0});
      tx_frame.push_back(1'b1);
      tx_byte.push_back(addr[15:8]);
      tx_frame.push_back(1'b0);
      tx_byte.push_back(addr[7:0]);
      tx_frame.push_back(1'b0);
      tx_byte.push_back(data[15:8]);
      tx_frame.push_back(1'b0);
      tx_byte.push_back(data[7:0]);
      tx_frame.push_back(1'b0);
      in_flight.push_back(packet);
      by_id[packet.id] = packet;
      return packet.id;
    endfunction

    function void idle(int cycles);
      for (int count = 0; count < cycles; count++) begin
        tx_byte.push_back(8'h00);
        tx_frame.push_back(1'b0);
      end
    endfunction

    function void tx(output logic [7:0] value, output bit frame);
      if (tx_byte.size() > 0) begin
        value = tx_byte.pop_front();
        frame = tx_frame.pop_front();
      end else begin
        value = 8'h00;
        frame = 1'b0;
      end
    endfunction

    function logic [3:0] pos_after(logic [3:0] pos);
      if (pos <= 4'd8) begin
        return RING_POS_CONSUMED;
      end
      if (pos == 4'hF) begin
        return pos;
      end
      return pos - 4'd9;
    endfunction

    // Nothing is judged while the ring reset is asserted: at power-up the output registers hold
    // their start values until the reset has reached them, up to four ring cycles after the assertion
    // (Minimum reset lengths). From the release on they are defined, at their reset values for the
    // four cycles until the nodes leave reset.
    function void rx(logic [7:0] value, bit frame, bit in_reset);
      if (in_reset) begin
        rx_count = RING_PACKET_BYTES;
        return;
      end
      if (frame === 1'b1) begin
        if (rx_count != RING_PACKET_BYTES) begin
          tb_error($sformatf("ring: frame after %0d bytes of a packet", rx_count));
        end
        rx_count = 0;
      end
      if (rx_count >= RING_PACKET_BYTES) begin
        return;
      end
      rx_bytes[rx_count] = value;
      rx_count++;
      if (rx_count == RING_PACKET_BYTES) begin
        packet_back();
      end
    endfunction

    function void packet_back();
      ring_packet packet;
      logic [3:0] pos;
      logic [1:0] op;
      bit         ack;
      logic [15:0] addr;
      logic [15:0] data;
      pos = rx_bytes[0][7:4];
      op = rx_bytes[0][3:2];
      ack = rx_bytes[0][1];
      addr = {rx_bytes[1], rx_bytes[2]};
      data = {rx_bytes[3], rx_bytes[4]};
      packets_back++;
      check_count++;
      if (in_flight.size() == 0) begin
        tb_error($sformatf("ring: packet returned that was never sent (B0 %h)", rx_bytes[0]));
        return;
      end
      packet = in_flight.pop_front();
      if (pos !== pos_after(packet.pos) || op !== packet.op || addr !== packet.addr || rx_bytes[0][0] !== 1'b0) begin
        tb_error($sformatf("ring: packet %0d came back as pos %h op %0d addr %h, sent pos %h op %0d addr %h",
                           packet.id, pos, op, addr, packet.pos, packet.op, packet.addr));
      end
      if (packet.pos > 4'd8 && (ack !== 1'b0 || data !== packet.data)) begin
        tb_error($sformatf("ring: unaddressed packet %0d changed", packet.id));
      end
      if (!(packet.op == RING_OP_FETCH && ack) && data !== packet.data) begin
        tb_error($sformatf("ring: packet %0d data changed to %h without a fetch", packet.id, data));
      end
      if (packet.op == RING_OP_NONE && ack) begin
        tb_error($sformatf("ring: packet %0d with no operation acknowledged", packet.id));
      end
      packet.returned = 1'b1;
      packet.ack_back = ack;
      packet.data_back = data;
      packet.pos_back = pos;
    endfunction

    // A ring reset loses whatever is on the ring
    function void abort();
      tx_byte.delete();
      tx_frame.delete();
      while (in_flight.size() > 0) begin
        ring_packet packet;
        packet = in_flight.pop_front();
        packet.lost = 1'b1;
      end
      rx_count = RING_PACKET_BYTES;
    endfunction

    function bit done(int id);
      return by_id[id].returned || by_id[id].lost;
    endfunction

    function void forget(int id);
      by_id.delete(id);
    endfunction
  endclass

endpackage
