`timescale 1ns/1ps

// Scan shift through every chain of the routed partition netlist, with both lane clocks held low and
// the functional inputs redrawn every cycle. A random sequence goes into all 16 chains after a flush,
// and each scan_out must repeat it after exactly one delay, inverted when the delay is odd because a
// scan flop drives only QN.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2000;
  localparam int FLUSH_CYCLES = MAX_LENGTH;
  localparam int WINDOW_CYCLES = 2 * MAX_LENGTH;
  localparam int CYCLES = FLUSH_CYCLES + WINDOW_CYCLES;

  logic               scan_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic [607:0]       phy_main;
  logic [607:0]       phy_shdw;
  logic               phy_vld;
  logic [1:0]         phy_wperr;
  logic               phy_halted;
  logic               rate_hi;
  logic [3:0]         fl_rptr;
  logic               fl_crst;
  logic [7:0]         ring_din;
  logic               ring_din_frm;

  logic [CHAINS-1:0]  sent [CYCLES];
  logic [CHAINS-1:0]  seen [CYCLES];

  int unknown_chains = 0;
  int failures = 0;
  int checked = 0;
  int flops = 0;
  int fits;
  int length;
  int netlist_flops;

  dsk_part dut (
    .lclk_hi       (1'b0),
    .lclk_lo       (1'b0),
    .lane_rst_n    (1'b1),
    .phy_main      (phy_main),
    .phy_shdw      (phy_shdw),
    .phy_vld       (phy_vld),
    .phy_wperr     (phy_wperr),
    .phy_halted    (phy_halted),
    .cu_vld        (),
    .cu_pin        (),
    .cu_code       (),
    .cu_shoff      (),
    .cu_rate       (),
    .dq_data       (),
    .dq_vld        (),
    .st_rate       (),
    .st_perr       (),
    .st_hold       (),
    .st_busy       (),
    .rate_hi       (rate_hi),
    .fl_data       (),
    .fl_wptr       (),
    .fl_lrst       (),
    .fl_rptr       (fl_rptr),
    .fl_crst       (fl_crst),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .ring_din      (ring_din),
    .ring_din_frm  (ring_din_frm),
    .ring_dout     (),
    .ring_dout_frm (),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  function automatic logic [607:0] random_sample();
    logic [607:0] sample;
    for (int word = 0; word < 19; word++) begin
      sample[word*32 +: 32] = $urandom;
    end
    return sample;
  endfunction

  task automatic draw_inputs();
    phy_main     = random_sample();
    phy_shdw     = random_sample();
    phy_vld      = 1'($urandom);
    phy_wperr    = 2'($urandom);
    phy_halted   = 1'($urandom);
    rate_hi      = 1'($urandom);
    fl_rptr      = 4'($urandom);
    fl_crst      = 1'($urandom);
    ring_din     = 8'($urandom);
    ring_din_frm = 1'($urandom);
  endtask

  function automatic bit delay_fits(int chain, int delay);
    for (int cycle = FLUSH_CYCLES; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ delay[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
    end

    // Shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
      draw_inputs();
      #10 scan_clk = 1'b1;
      #10 scan_clk = 1'b0;
    end

    // Unknown outputs after the flush
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = FLUSH_CYCLES; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[cycle][chain])) begin
          $error("chain %0d: scan_out unknown at cycle %0d after a flush of %0d cycles", chain, cycle,
                 FLUSH_CYCLES);
          unknown_chains++;
          break;
        end
      end
    end

    // Delay of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      fits = 0;
      length = 0;
      for (int delay = 1; delay <= MAX_LENGTH; delay++) begin
        if (delay_fits(chain, delay)) begin
          fits++;
          length = delay;
        end
      end
      if (fits == 0) begin
        $error("chain %0d: no consistent delay from 1 to %0d over %0d cycles", chain, MAX_LENGTH,
               WINDOW_CYCLES);
        failures++;
      end else if (fits > 1) begin
        $error("chain %0d: %0d delays fit over %0d cycles", chain, fits, WINDOW_CYCLES);
        failures++;
      end else begin
        $display("chain %0d: length %0d, scan_out %s", chain, length,
                 length % 2 == 1 ? "inverted" : "true");
        flops += length;
        checked++;
      end
    end

    $display("chains checked %0d of %0d, %0d scan flops in all", checked, CHAINS, flops);
    if ($value$plusargs("scan_flops=%d", netlist_flops) && flops != netlist_flops) begin
      $error("the chains hold %0d scan flops and the netlist %0d", flops, netlist_flops);
      failures++;
    end
    if (checked != CHAINS || failures != 0 || unknown_chains != 0) begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
