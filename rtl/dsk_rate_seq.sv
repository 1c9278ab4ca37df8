// Rate change sequencer on the lane clock. A new request on rate_hi first holds drift updates and
// waits for the PHY to halt and for the pipeline and the code-update port to stay quiet for eight
// cycles; a request that returns to the rate in use before the switch ends the change there. Only
// then is the clock mux switched, and once the new leg alone is running the tables move to the new
// rate, every pin's code is sent again, and the new rate is reported. From the switch on the change
// always runs through, and a request that has returned meanwhile is served by a change back.
module dsk_rate_seq
  import dsk_pkg::*;
#(
  parameter int RELOAD_WAIT = 1,
  parameter int AGREE_CYCLES = 4,
  parameter int HALT_WAIT = 96
) (
  input  logic clk,
  input  logic rst,
  input  logic rate_hi,
  input  logic halted_q,
  input  logic vld_q,
  input  logic cu_vld,
  input  logic pending_any,
  input  logic en_hi,
  input  logic en_lo,
  output logic sel_hi,
  output logic rate_cur,
  output logic rate_out,
  output logic rate_status,
  output logic busy,
  output logic hold_cu,
  output logic reload_req
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_HALT,
    DRAIN,
    SWITCH,
    RELOAD,
    DONE
  } state_t;

  state_t     state_q;
  state_t     state_next;
  logic       request_hi;
  logic       enable_hi;
  logic       enable_lo;
  logic       quiet;
  logic       leg_switched;
  logic       reload_waited;
  logic [2:0] count_q;
  logic       halted_new;

  // Synchronizers
  dsk_sync #(
    .RESET_VALUE (1'b1)
  ) u_request (
    .clk (clk),
    .rst (rst),
    .d   (rate_hi),
    .q   (request_hi)
  );

  dsk_sync #(
    .WIDTH (2)
  ) u_enable (
    .clk (clk),
    .rst (rst),
    .d   ({en_hi, en_lo}),
    .q   ({enable_hi, enable_lo})
  );

  // Conditions
  assign quiet = ~vld_q & ~cu_vld;
  assign leg_switched = sel_hi ? (enable_hi & ~enable_lo) : (enable_lo & ~enable_hi);
  assign reload_waited = count_q >= 3'(RELOAD_WAIT);

  // Next state
  always_comb begin
    state_next = state_q;
    unique case (state_q)
      IDLE: begin
        if (request_hi != rate_cur) begin
          state_next = WAIT_HALT;
        end
      end
      WAIT_HALT: begin
        if (request_hi == rate_cur) begin
          state_next = IDLE;
        end else if (halted_new) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (request_hi == rate_cur) begin
          state_next = IDLE;
        end else if (quiet && count_q == 3'(DRAIN_CYCLES - 1)) begin
          state_next = SWITCH;
        end
      end
      SWITCH: begin
        if (leg_switched) begin
          state_next = RELOAD;
        end
      end
      RELOAD: begin
        if (reload_waited && !pending_any) begin
          state_next = DONE;
        end
      end
      DONE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // State and cycle count
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      count_q <= '0;
    end else begin
      state_q <= state_next;
      if (state_next != state_q) begin
        count_q <= '0;
      end else if (state_q == DRAIN && !quiet) begin
        count_q <= '0;
      end else if (count_q != 3'd7) begin
        count_q <= count_q + 3'd1;
      end
    end
  end

  // Leg select and rates. The rate in use is held twice, once for the code-update port on the south
  // edge and once for the status on the north edge, so neither port waits for a wire across the
  // partition. From SWITCH to DONE cu_rate shows the rate other than the request, so a request that
  // returns to the old rate never finds cu_rate equal to it for the eight cycles after which the PHY
  // would resume on a clock that is being switched.
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_hi     <= 1'b1;
      rate_cur   <= 1'b1;
      rate_out   <= 1'b1;
      rate_status <= 1'b1;
      reload_req <= 1'b0;
    end else begin
      if (state_q == DRAIN && state_next == SWITCH) begin
        sel_hi <= ~rate_cur;
      end
      if (state_q == SWITCH && state_next == RELOAD) begin
        rate_cur <= sel_hi;
      end
      if (state_next == SWITCH || state_next == RELOAD) begin
        rate_out <= ~request_hi;
      end else if (state_q == RELOAD) begin
        rate_out <= rate_cur;
      end
      if (state_q == RELOAD && state_next == DONE) begin
        rate_status <= rate_cur;
      end
      reload_req <= state_q == SWITCH && state_next == RELOAD;
    end
  end

  // Old and new phy_halted
  // The PHY resumes once cu_rate has equalled its request for eight cycles, and its count can run up
  // to four cycles ahead of ours. A phy_halted that is high once our count has reached four may
  // therefore be about to fall, so it answers no later request until it has been seen low, or until
  // it has stayed high for HALT_WAIT cycles, which a PHY that had counted its eight would not do.
  localparam int AGREE_BITS = $clog2(AGREE_CYCLES);
  localparam int WAIT_BITS = $clog2(HALT_WAIT);

  logic                  agree;
  logic                  agreed;
  logic [AGREE_BITS-1:0] agree_count;
  logic                  halted_old;
  logic [WAIT_BITS-1:0]  old_count;

  assign agree = rate_out == request_hi;
  assign agreed = agree && agree_count == AGREE_BITS'(AGREE_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      agree_count <= '0;
      halted_old <= 1'b0;
      old_count <= '0;
    end else begin
      if (!agree) begin
        agree_count <= '0;
      end else if (!agreed) begin
        agree_count <= agree_count + AGREE_BITS'(1);
      end

      if (agreed && halted_q) begin
        halted_old <= 1'b1;
        old_count <= '0;
      end else if (halted_old) begin
        old_count <= old_count + WAIT_BITS'(1);
        if (!halted_q || old_count == WAIT_BITS'(HALT_WAIT - 1)) begin
          halted_old <= 1'b0;
        end
      end
    end
  end

  assign halted_new = halted_q && !halted_old;

  // Status
  assign busy = state_q != IDLE;
  assign hold_cu = state_q == WAIT_HALT || state_q == DRAIN || state_q == SWITCH;

endmodule
