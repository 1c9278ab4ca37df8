// Shadow offset sweep over every pin group and offsets 0 to 15, one count window of DWELL valid cycles
// per offset, back to back. The next offset leaves on cu_shoff LEAD valid cycles before its window opens,
// so a gap in that stretch corrupts the closing window, which is discarded and repeated after a fresh
// lead. A rate change discards the open window and repeats it at the new rate, and the group is tainted
// so that it gives no drift step.
module dsk_sweep
  import dsk_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep_run,
  input  logic [9:0]  dwell,
  input  logic [3:0]  lead,
  input  logic [2:0]  drift_k,
  input  logic        mon_vld,
  input  logic        rate_busy,
  output logic [3:0]  shadow_offset,
  output logic        count_en,
  output logic        snap,
  output logic        discard,
  output logic        side_early,
  output logic        side_late,
  output logic [1:0]  pin_group,
  output logic [1:0]  pin_group_next,
  output logic [1:0]  window_group,
  output logic [3:0]  window_offset,
  output logic        group_done,
  output logic        group_tainted,
  output logic [1:0]  done_group,
  output logic        busy
);

  // The monitor takes a word two cycles ahead of its count, so the pin select must change two
  // valid cycles before the close of a group's last window. A lead of at least 2 keeps that point
  // after the offset is sent, where a gap discards the window anyway.
  localparam logic [3:0] LEAD_MIN = 4'd2;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    OPEN,
    GAP,
    RATE_WAIT
  } state_t;

  state_t     state;
  logic [3:0] lead_used;
  logic [9:0] send_point;
  logic [9:0] switch_point;
  logic [9:0] close_point;
  logic [9:0] valid_count;
  logic [3:0] lead_count;
  logic       sent;
  logic       tainted;

  logic       last_offset;
  logic       last_group;
  logic [3:0] next_offset;
  logic [1:0] next_group;
  logic       send_now;
  logic       switch_now;

  // Window points
  // The points hold from the send of the next offset to the close, so the close stays T valid cycles
  // after the send whatever DWELL and LEAD do meanwhile. A write then applies from the next window.
  logic points_held;

  assign points_held = (state == OPEN) && (sent || send_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_used <= LEAD_MIN;
      send_point <= 10'(DWELL_MIN) - 10'(LEAD_MIN) - 10'd1;
      switch_point <= 10'(DWELL_MIN) - 10'd3;
      close_point <= 10'(DWELL_MIN) - 10'd1;
    end else begin
      lead_used <= (lead < LEAD_MIN) ? LEAD_MIN : lead;
      if (!points_held) begin
        send_point <= dwell - 10'(lead_used) - 10'd1;
        switch_point <= dwell - 10'd3;
        close_point <= dwell - 10'd1;
      end
    end
  end

  // Next window
  assign last_offset = (window_offset == 4'd15);
  assign last_group = (window_group == 2'(NGROUP - 1));
  assign next_offset = window_offset + 4'd1;

  always_comb begin
    next_group = window_group;
    if (last_offset) begin
      next_group = last_group ? 2'd0 : window_group + 2'd1;
    end
  end

  // Window decisions for the word judged this cycle
  assign count_en = (state == OPEN) && mon_vld && !rate_busy;
  assign snap = count_en && (valid_count >= close_point);
  assign discard = (state == OPEN) && (rate_busy || (sent && !mon_vld));
  assign send_now = count_en && !sent && sweep_run && (valid_count == send_point);
  assign switch_now = count_en && (sent || send_now) && (valid_count >= switch_point);
  assign side_early = (window_offset == {1'b0, drift_k});
  assign side_late = (window_offset == ~{1'b0, drift_k});

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      window_group <= 2'd0;
      window_offset <= 4'd0;
      shadow_offset <= 4'd0;
      valid_count <= 10'd0;
      lead_count <= 4'd0;
      sent <= 1'b0;
      tainted <= 1'b0;
      busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (sweep_run && !rate_busy) begin
            state <= LEAD;
            window_group <= 2'd0;
            window_offset <= 4'd0;
            shadow_offset <= 4'd0;
            lead_count <= lead_used - 4'd1;
            tainted <= 1'b0;
          end
        end

        LEAD: begin
          if (!sweep_run) begin
            state <= IDLE;
            busy <= 1'b0;
          end else if (rate_busy) begin
            state <= RATE_WAIT;
            tainted <= 1'b1;
          end else if (lead_count == 4'd0) begin
            state <= OPEN;
            valid_count <= 10'd0;
            sent <= 1'b0;
            if ((window_group == 2'd0) && (window_offset == 4'd0)) begin
              busy <= 1'b1;
            end
          end else begin
            lead_count <= lead_count - 4'd1;
          end
        end

        OPEN: begin
          if (rate_busy) begin
            state <= RATE_WAIT;
            tainted <= 1'b1;
            sent <= 1'b0;
          end else if (discard) begin
            state <= LEAD;
            shadow_offset <= window_offset;
            lead_count <= lead_used - 4'd1;
            sent <= 1'b0;
          end else if (snap) begin
            window_group <= next_group;
            window_offset <= next_offset;
            valid_count <= 10'd0;
            sent <= 1'b0;
            if (last_offset) begin
              tainted <= 1'b0;
            end
            if (!sweep_run) begin
              state <= IDLE;
              busy <= 1'b0;
            end else if (!sent) begin
              // The next offset missed its send point while sweep_run was low, so it goes out now
              // and its window follows a full lead.
              state <= LEAD;
              shadow_offset <= next_offset;
              lead_count <= lead_used - 4'd1;
              if (last_offset && last_group) begin
                busy <= 1'b0;
              end
            end else if (last_offset && last_group) begin
              state <= GAP;
              busy <= 1'b0;
            end
          end else if (count_en) begin
            valid_count <= valid_count + 10'd1;
            if (send_now) begin
              sent <= 1'b1;
              shadow_offset <= next_offset;
            end
          end
        end

        GAP: begin
          if (!sweep_run) begin
            state <= IDLE;
          end else if (rate_busy) begin
            state <= RATE_WAIT;
            tainted <= 1'b1;
          end else begin
            state <= OPEN;
            busy <= 1'b1;
          end
        end

        default: begin
          if (!sweep_run) begin
            state <= IDLE;
            busy <= 1'b0;
          end else if (!rate_busy) begin
            state <= LEAD;
            shadow_offset <= window_offset;
            lead_count <= lead_used - 4'd1;
          end
        end
      endcase
    end
  end

  // Pin select for the monitor
  // pin_group_next applies to the word captured in the next cycle and pin_group to the current one.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_group_next <= 2'd0;
      pin_group <= 2'd0;
    end else begin
      pin_group <= pin_group_next;
      if (state == IDLE) begin
        pin_group_next <= 2'd0;
      end else if ((state != OPEN) || discard) begin
        pin_group_next <= window_group;
      end else if (switch_now || snap) begin
        pin_group_next <= next_group;
      end
    end
  end

  // Group completion
  always_ff @(posedge clk) begin
    if (rst) begin
      group_done <= 1'b0;
      group_tainted <= 1'b0;
      done_group <= 2'd0;
    end else begin
      group_done <= snap && last_offset;
      if (snap && last_offset) begin
        group_tainted <= tainted;
        done_group <= window_group;
      end
    end
  end

endmodule
