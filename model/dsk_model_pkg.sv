// Reference model of the deskew partition and the histogram top, at lane-cycle level
package dsk_model_pkg;

  import dsk_pkg::*;

  typedef logic [SAMPLE_BITS-1:0] sample_t;
  typedef logic [LANE_BITS-1:0]   lanes_t;
  typedef logic [DQ_BITS-1:0]     dq_t;

  // Lead beyond the PHY offset latency: our own registers
  localparam int LEAD_OWN_CYCLES = 2;

  // Flush word as the bin engine sees it
  typedef struct {
    int pin;
    int offset;
    int count;
  } flush_word_t;

  // Per-UI bit masks of a sample word
  function automatic sample_t ui_mask(int ui);
    sample_t mask;
    mask = '0;
    for (int pin = 0; pin < NPIN; pin++) begin
      mask[UI*pin + ui] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int popcount4(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // Repair map decode: lane l of a channel takes the l-th pin that is not failed
  class repair_map;
    logic [15:0] value [NCHANNEL];
    bit          failed [NPIN];
    int          lane_pin [NCHANNEL][CHANNEL_LANES];

    function new();
      value[0] = '0;
      value[1] = '0;
      decode();
    endfunction

    function void set(int channel, logic [15:0] map);
      value[channel] = map;
      decode();
    endfunction

    function void decode();
      for (int pin = 0; pin < NPIN; pin++) begin
        failed[pin] = 1'b0;
      end
      for (int channel = 0; channel < NCHANNEL; channel++) begin
        int lane;
        if (value[channel][7] && value[channel][6:0] < CHANNEL_PINS) begin
          failed[CHANNEL_PINS*channel + value[channel][6:0]] = 1'b1;
        end
        if (value[channel][15] && value[channel][14:8] < CHANNEL_PINS) begin
          failed[CHANNEL_PINS*channel + value[channel][14:8]] = 1'b1;
        end
        lane = 0;
        for (int pin = 0; pin < CHANNEL_PINS; pin++) begin
          if (!failed[CHANNEL_PINS*channel + pin] && lane < CHANNEL_LANES) begin
            lane_pin[channel][lane] = pin;
            lane++;
          end
        end
        // Three or more failed pins leave the top lanes without a pin; they read pin 75.
        while (lane < CHANNEL_LANES) begin
          lane_pin[channel][lane] = CHANNEL_PINS - 1;
          lane++;
        end
      end
    endfunction
  endclass

  // Data path: alignment, repair, output word and parity
  class datapath_model;
    int        skew [2][NPIN];
    repair_map map;

    function new();
      map = new();
      reset();
    endfunction

    function void reset();
      for (int rate = 0; rate < 2; rate++) begin
        for (int pin = 0; pin < NPIN; pin++) begin
          skew[rate][pin] = 0;
        end
      end
      map.set(0, '0);
      map.set(1, '0);
    endfunction

    function int used_skew(bit rate_hi, int pin);
      int value;
      value = skew[rate_hi][pin];
      return (value > SKEW_MAX) ? SKEW_MAX : value;
    endfunction

    // w2 is the oldest of three consecutive captured words
    function sample_t align(sample_t w2, sample_t w1, sample_t w0, bit rate_hi);
      sample_t aligned;
      for (int pin = 0; pin < NPIN; pin++) begin
        logic [11:0] history;
        logic [11:0] shifted;
        history = {w0[UI*pin +: UI], w1[UI*pin +: UI], w2[UI*pin +: UI]};
        shifted = history >> (SKEW_MAX - used_skew(rate_hi, pin));
        aligned[UI*pin +: UI] = shifted[3:0];
      end
      return aligned;
    endfunction

    function lanes_t repair(sample_t aligned);
      lanes_t lanes;
      for (int channel = 0; channel < NCHANNEL; channel++) begin
        for (int lane = 0; lane < CHANNEL_LANES; lane++) begin
          int pin;
          pin = CHANNEL_PINS*channel + map.lane_pin[channel][lane];
          lanes[UI*(CHANNEL_LANES*channel + lane) +: UI] = aligned[UI*pin +: UI];
        end
      end
      return lanes;
    endfunction

    function dq_t dq_word(lanes_t lanes);
      dq_t word;
      for (int channel = 0; channel < NCHANNEL; channel++) begin
        for (int lane = 0; lane < CHANNEL_DATA_LANES; lane++) begin
          word[UI*(CHANNEL_DATA_LANES*channel + lane) +: UI] =
            lanes[UI*(CHANNEL_LANES*channel + lane) +: UI];
        end
      end
      return word;
    endfunction

    // Even parity: DPAR lane 72 over DQ 0..31, lane 73 over DQ 32..63
    function logic [3:0] parity_errors(lanes_t lanes);
      logic [3:0] errors;
      errors = '0;
      for (int channel = 0; channel < NCHANNEL; channel++) begin
        for (int half = 0; half < DPAR_LANES; half++) begin
          logic [3:0] sum;
          sum = lanes[UI*(CHANNEL_LANES*channel + DPAR_FIRST + half) +: UI];
          for (int lane = 32*half; lane < 32*half + 32; lane++) begin
            sum ^= lanes[UI*(CHANNEL_LANES*channel + lane) +: UI];
          end
          errors[DPAR_LANES*channel + half] = |sum;
        end
      end
      return errors;
    endfunction

    // Full path from three captured words to the output word and its parity flags
    function void predict(sample_t w2, sample_t w1, sample_t w0, bit rate_hi,
                          output dq_t word, output logic [3:0] perr);
      lanes_t lanes;
      lanes = repair(align(w2, w1, w0, rate_hi));
      word = dq_word(lanes);
      perr = parity_errors(lanes);
    endfunction
  endclass

  // Shadow against main for one captured word, with its neighbours in the pin's stream
  class monitor_judge;
    sample_t first_ui;
    sample_t last_ui;

    function new();
      first_ui = ui_mask(0);
      last_ui = ui_mask(UI - 1);
    endfunction

    function void judge(sample_t main_prev, sample_t main_cur, sample_t main_next, sample_t shdw,
                        output sample_t mismatch, output sample_t early, output sample_t late);
      sample_t main_before;
      sample_t main_after;
      main_before = ((main_cur << 1) & ~first_ui) | ((main_prev >> (UI - 1)) & first_ui);
      main_after = ((main_cur >> 1) & ~last_ui) | ((main_next << (UI - 1)) & last_ui);
      mismatch = shdw ^ main_cur;
      early = mismatch & ~(shdw ^ main_before);
      late = mismatch & ~(shdw ^ main_after);
    endfunction
  endclass

  // One closed count window
  class window_record;
    int group;
    int offset;
    int mismatch [];
    int early [];
    int late [];
    int close_cycle;

    function new(int group_index, int offset_index, int close_at);
      group = group_index;
      offset = offset_index;
      close_cycle = close_at;
      mismatch = new[MON_SLICES];
      early = new[MON_SLICES];
      late = new[MON_SLICES];
    endfunction

    function int pin(int slice);
      return group*MON_SLICES + slice;
    endfunction
  endclass

  // Sweep engine and monitor counts, cycle by cycle in captured-word order.
  // The model is started in a traffic pause after the block's window has opened, so the first
  // window starts at the first qualified word that follows.
  class sweep_model;
    typedef enum int {
      OFF,
      OPEN,
      WAIT_OPEN,
      STOPPED
    } state_t;

    // Settings
    int  dwell;
    int  lead;
    bit  run;

    // State
    state_t state;
    int     group;
    int     offset;
    int     count;
    bit     next_sent;
    int     close_at;
    int     wait_left;
    bit     stop_at_close;
    bit     tainted;
    int     counts_mismatch [NPIN];
    int     counts_early [NPIN];
    int     counts_late [NPIN];

    // Predicted shadow offset changes: the cycle of the counted word that caused each one
    int     shoff_value [$];
    int     shoff_cause [$];

    // Closed windows and finished groups, for the bench to collect
    window_record closed [$];
    int           groups_done [$];
    bit           groups_tainted [$];
    int           discards;

    function new();
      dwell = DWELL_MIN;
      lead = 0;
      run = 1'b0;
      state = OFF;
      discards = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      for (int pin = 0; pin < NPIN; pin++) begin
        counts_mismatch[pin] = 0;
        counts_early[pin] = 0;
        counts_late[pin] = 0;
      end
    endfunction

    function void start();
      state = OPEN;
      group = 0;
      offset = 0;
      count = 0;
      next_sent = 1'b0;
      stop_at_close = 1'b0;
      tainted = 1'b0;
      clear_counts();
      shoff_value.delete();
      shoff_cause.delete();
    endfunction

    function void copy_from(sweep_model other);
      dwell = other.dwell;
      lead = other.lead;
      run = other.run;
      state = other.state;
      group = other.group;
      offset = other.offset;
      count = other.count;
      next_sent = other.next_sent;
      close_at = other.close_at;
      wait_left = other.wait_left;
      stop_at_close = other.stop_at_close;
      tainted = other.tainted;
      counts_mismatch = other.counts_mismatch;
      counts_early = other.counts_early;
      counts_late = other.counts_late;
      shoff_value = other.shoff_value;
      shoff_cause = other.shoff_cause;
      discards = other.discards;
    endfunction

    function void stop_after_window();
      stop_at_close = 1'b1;
    endfunction

    function int next_offset();
      return (offset + 1) % OFFSETS;
    endfunction

    // Drop the open window, as a rate change or reset does
    function void discard_open();
      count = 0;
      next_sent = 1'b0;
      clear_counts();
      tainted = 1'b1;
    endfunction

    // One captured word; mon_vld is the word's qualifier
    function void step(int cycle, bit mon_vld, const ref sample_t mismatch, const ref sample_t early,
                       const ref sample_t late);
      case (state)
        WAIT_OPEN: begin
          if (wait_left == 0) begin
            state = OPEN;
          end else begin
            wait_left--;
            return;
          end
        end
        default: ;
      endcase
      if (state != OPEN) begin
        return;
      end

      // Lead guard: a gap after the next offset left spoils the window
      if (next_sent && !mon_vld && lead > 0) begin
        discards++;
        next_sent = 1'b0;
        count = 0;
        clear_counts();
        shoff_value.push_back(offset);
        shoff_cause.push_back(cycle);
        state = WAIT_OPEN;
        wait_left = lead;
        return;
      end
      if (!mon_vld) begin
        return;
      end

      // Count the group's pins
      for (int slice = 0; slice < MON_SLICES; slice++) begin
        int pin;
        pin = group*MON_SLICES + slice;
        counts_mismatch[pin] += popcount4(mismatch[UI*pin +: UI]);
        counts_early[pin] += popcount4(early[UI*pin +: UI]);
        counts_late[pin] += popcount4(late[UI*pin +: UI]);
      end
      count++;

      // DWELL takes effect at once, but once the next offset has gone out the close stays where the
      // lead protects it, T valid cycles later
      if (!next_sent && count >= dwell - lead) begin
        next_sent = 1'b1;
        close_at = count + lead;
        shoff_value.push_back(next_offset());
        shoff_cause.push_back(cycle);
      end
      if (next_sent && count >= close_at) begin
        close_window(cycle);
      end
    endfunction

    function void close_window(int cycle);
      window_record record;
      record = new(group, offset, cycle);
      for (int slice = 0; slice < MON_SLICES; slice++) begin
        int pin;
        pin = group*MON_SLICES + slice;
        record.mismatch[slice] = (counts_mismatch[pin] > COUNT_MAX) ? COUNT_MAX : counts_mismatch[pin];
        record.early[slice] = (counts_early[pin] > COUNT_MAX) ? COUNT_MAX : counts_early[pin];
        record.late[slice] = (counts_late[pin] > COUNT_MAX) ? COUNT_MAX : counts_late[pin];
      end
      closed.push_back(record);
      clear_counts();
      count = 0;
      next_sent = 1'b0;
      if (offset == OFFSETS - 1) begin
        groups_done.push_back(group);
        groups_tainted.push_back(tainted);
        tainted = 1'b0;
        // One lane cycle with no window open lies between full sweeps
        if (group == NGROUP - 1) begin
          state = WAIT_OPEN;
          wait_left = 1;
        end
        group = (group + 1) % NGROUP;
      end
      offset = next_offset();
      if (stop_at_close) begin
        state = STOPPED;
      end
    endfunction
  endclass

  // Delay codes, pending updates and the drift decision of one partition
  class drift_model;
    int code [2][NPIN];
    bit pending [NPIN];
    int early_k [NPIN];
    int late_k [NPIN];
    int k;
    int threshold;
    bit enable;
    int steps;

    function new();
      reset();
    endfunction

    function void reset();
      for (int pin = 0; pin < NPIN; pin++) begin
        code[0][pin] = CODE_RESET;
        code[1][pin] = CODE_RESET;
        pending[pin] = 1'b0;
        early_k[pin] = 0;
        late_k[pin] = 0;
      end
      k = 0;
      threshold = 0;
      enable = 1'b0;
      steps = 0;
    endfunction

    function void window_closed(window_record record);
      for (int slice = 0; slice < MON_SLICES; slice++) begin
        if (record.offset == k) begin
          early_k[record.pin(slice)] = record.early[slice];
        end
        if (record.offset == OFFSETS - 1 - k) begin
          late_k[record.pin(slice)] = record.late[slice];
        end
      end
    endfunction

    // Returns the number of pins stepped
    function int group_done(int group, bit tainted, bit rate_hi, const ref bit failed [NPIN]);
      int stepped;
      stepped = 0;
      if (tainted || !enable) begin
        return 0;
      end
      for (int slice = 0; slice < MON_SLICES; slice++) begin
        int pin;
        int diff;
        pin = group*MON_SLICES + slice;
        diff = early_k[pin] - late_k[pin];
        if (failed[pin]) begin
          continue;
        end
        if (diff > threshold && code[rate_hi][pin] < (1 << CODE_BITS) - 1) begin
          code[rate_hi][pin]++;
          pending[pin] = 1'b1;
          stepped++;
        end else if (-diff > threshold && code[rate_hi][pin] > 0) begin
          code[rate_hi][pin]--;
          pending[pin] = 1'b1;
          stepped++;
        end
      end
      steps += stepped;
      return stepped;
    endfunction

    function void reload_all();
      for (int pin = 0; pin < NPIN; pin++) begin
        pending[pin] = 1'b1;
      end
    endfunction

    function int pending_count();
      int total;
      total = 0;
      for (int pin = 0; pin < NPIN; pin++) begin
        total += int'(pending[pin]);
      end
      return total;
    endfunction
  endclass

  // Histogram bins of one partition, with words whose arrival is uncertain
  class bin_model;
    localparam int MAX_OPTIONAL = 10;
    int base [NPIN][OFFSETS];
    int optional_value [NPIN][OFFSETS][MAX_OPTIONAL];
    int optional_count [NPIN][OFFSETS];
    int touched [NPIN][OFFSETS];
    int unknown [NPIN][OFFSETS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int pin = 0; pin < NPIN; pin++) begin
        for (int offset = 0; offset < OFFSETS; offset++) begin
          base[pin][offset] = 0;
          optional_count[pin][offset] = 0;
          touched[pin][offset] = 0;
          unknown[pin][offset] = 0;
        end
      end
    endfunction

    function void set(int pin, int offset, int value);
      touched[pin][offset] = 1;
      unknown[pin][offset] = 0;
      base[pin][offset] = value;
      optional_count[pin][offset] = 0;
    endfunction

    function void add(int pin, int offset, int count);
      touched[pin][offset] = 1;
      base[pin][offset] += count;
      if (base[pin][offset] > BIN_MAX) begin
        base[pin][offset] = BIN_MAX;
      end
    endfunction

    // Too many uncertain words on one bin leave it unknown until it is read
    function void add_optional(int pin, int offset, int count);
      touched[pin][offset] = 1;
      if (optional_count[pin][offset] == MAX_OPTIONAL) begin
        unknown[pin][offset] = 1;
        return;
      end
      optional_value[pin][offset][optional_count[pin][offset]] = count;
      optional_count[pin][offset]++;
    endfunction

    // Whether a read value fits the definite sum plus some subset of the uncertain words
    function bit allows(int pin, int offset, int value);
      int options;
      if (unknown[pin][offset]) begin
        return 1'b1;
      end
      options = optional_count[pin][offset];
      for (int subset = 0; subset < (1 << options); subset++) begin
        int sum;
        sum = base[pin][offset];
        for (int bit_index = 0; bit_index < options; bit_index++) begin
          if (subset[bit_index]) begin
            sum += optional_value[pin][offset][bit_index];
          end
        end
        if (sum > BIN_MAX) begin
          sum = BIN_MAX;
        end
        if (sum == value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Once a read shows which uncertain words arrived, they become definite
    function void resolve(int pin, int offset, int value);
      base[pin][offset] = value;
      optional_count[pin][offset] = 0;
      unknown[pin][offset] = 0;
    endfunction

    function int expected(int pin, int offset);
      return base[pin][offset];
    endfunction
  endclass

endpackage
