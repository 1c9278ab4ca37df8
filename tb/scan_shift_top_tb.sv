`timescale 1ns/1ps

// Scan shift through all 136 chains of the block from the top's pins: the top's final netlist with the
// partition's final netlist under it, the top's 8 chains from scan_in to scan_out and each partition's
// 16 from scan_in_pN to scan_out_pN. test_mode and scan_en are high, every functional clock (lclk_hi_pN,
// lclk_lo_pN, ctl_clk, ring_clk) is held low, the resets are inactive, and every functional input of
// the top is redrawn every cycle. A random sequence goes into every chain after a flush, and each scan
// output must repeat its own scan input after exactly one delay, inverted when the delay is odd
// because a scan flop drives only QN. That
// delay must be the chain's length in the stitching's report (+top_lengths and +part_lengths, one
// length a line in chain order, the partition's for every instance), and the chains together must
// hold every scan flop of the netlists (+scan_flops). The lengths set the run: delays are searched up
// to the longest reported chain plus a margin, the flush is that long so that every delay searched
// has a sent bit behind it, and the window that is judged lasts the longest chain.
module scan_shift_top_tb;

  localparam int TOP_CHAINS = 8;
  localparam int PARTS = 8;
  localparam int PART_CHAINS = 16;
  localparam int CHAINS = TOP_CHAINS + PARTS * PART_CHAINS;
  // The delay search reaches this far beyond the longest reported chain
  localparam int SEARCH_MARGIN = 32;

  logic               scan_clk = 1'b0;
  // Chain c: the top's chain c for c < 8, else chain k of partition p for c = 8 + 16 p + k
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic [607:0]       phy_main [PARTS];
  logic [607:0]       phy_shdw [PARTS];
  logic [PARTS-1:0]   phy_vld;
  logic [1:0]         phy_wperr [PARTS];
  logic [PARTS-1:0]   phy_halted;
  logic [PARTS-1:0]   rate_hi;
  logic [7:0]         ring_din;
  logic               ring_din_frm;

  logic [CHAINS-1:0]  sent [];
  logic [CHAINS-1:0]  seen [];

  int expected [CHAINS];
  int measured [CHAINS];
  int longest = 0;
  int max_delay;
  int flush_cycles;
  int window_cycles;
  int cycles;
  int unknown_chains = 0;
  int failures = 0;
  int checked = 0;
  int flops = 0;
  int fits;
  int length;
  int netlist_flops;
  string line;

`define DSK_PART_PORTS(N) \
    .lclk_hi_p``N       (1'b0), \
    .lclk_lo_p``N       (1'b0), \
    .lane_rst_n_p``N    (1'b1), \
    .phy_main_p``N      (phy_main[N]), \
    .phy_shdw_p``N      (phy_shdw[N]), \
    .phy_vld_p``N       (phy_vld[N]), \
    .phy_wperr_p``N     (phy_wperr[N]), \
    .phy_halted_p``N    (phy_halted[N]), \
    .rate_hi_p``N       (rate_hi[N]), \
    .cu_vld_p``N        (), \
    .cu_pin_p``N        (), \
    .cu_code_p``N       (), \
    .cu_shoff_p``N      (), \
    .cu_rate_p``N       (), \
    .dq_data_p``N       (), \
    .dq_vld_p``N        (), \
    .st_rate_p``N       (), \
    .st_perr_p``N       (), \
    .st_hold_p``N       (), \
    .st_busy_p``N       (), \
    .scan_in_p``N       (scan_in[TOP_CHAINS + PART_CHAINS * N +: PART_CHAINS]), \
    .scan_out_p``N      (scan_out[TOP_CHAINS + PART_CHAINS * N +: PART_CHAINS])

  dsk_top dut (
    .ctl_clk       (1'b0),
    .ctl_rst_n     (1'b1),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .ring_din      (ring_din),
    .ring_din_frm  (ring_din_frm),
    .ring_dout     (),
    .ring_dout_frm (),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in[TOP_CHAINS-1:0]),
    .scan_out      (scan_out[TOP_CHAINS-1:0]),
    `DSK_PART_PORTS(0),
    `DSK_PART_PORTS(1),
    `DSK_PART_PORTS(2),
    `DSK_PART_PORTS(3),
    `DSK_PART_PORTS(4),
    `DSK_PART_PORTS(5),
    `DSK_PART_PORTS(6),
    `DSK_PART_PORTS(7)
  );

`undef DSK_PART_PORTS

  function automatic string chain_name(int chain);
    if (chain < TOP_CHAINS) begin
      return $sformatf("top.%0d", chain);
    end
    return $sformatf("p%0d.%0d", (chain - TOP_CHAINS) / PART_CHAINS, (chain - TOP_CHAINS) % PART_CHAINS);
  endfunction

  function automatic string port_name(string direction, int chain);
    if (chain < TOP_CHAINS) begin
      return $sformatf("scan_%s[%0d]", direction, chain);
    end
    return $sformatf("scan_%s_p%0d[%0d]", direction, (chain - TOP_CHAINS) / PART_CHAINS,
                     (chain - TOP_CHAINS) % PART_CHAINS);
  endfunction

  // The lengths of one level's chains from the report, one a line
  task automatic read_lengths(string plusarg, int first, int count, int copies);
    string file;
    int fd;
    int value;
    int read = 0;
    if (!$value$plusargs({plusarg, "=%s"}, file)) begin
      $fatal(1, "no +%s=FILE with the stitched lengths", plusarg);
    end
    fd = $fopen(file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot read %s", file);
    end
    while ($fscanf(fd, "%d", value) == 1) begin
      if (read < count) begin
        for (int copy = 0; copy < copies; copy++) begin
          expected[first + copy * count + read] = value;
        end
      end
      read++;
      longest = value > longest ? value : longest;
    end
    $fclose(fd);
    if (read != count) begin
      $fatal(1, "%s holds %0d lengths, not %0d", file, read, count);
    end
  endtask

  function automatic logic [607:0] random_sample();
    logic [607:0] sample;
    for (int word = 0; word < 19; word++) begin
      sample[word*32 +: 32] = $urandom;
    end
    return sample;
  endfunction

  task automatic draw_inputs();
    for (int part = 0; part < PARTS; part++) begin
      phy_main[part]  = random_sample();
      phy_shdw[part]  = random_sample();
      phy_wperr[part] = 2'($urandom);
    end
    phy_vld      = PARTS'($urandom);
    phy_halted   = PARTS'($urandom);
    rate_hi      = PARTS'($urandom);
    ring_din     = 8'($urandom);
    ring_din_frm = 1'($urandom);
  endtask

  // Whether scan output `chain` repeats scan input `source` after `delay` cycles over the window
  function automatic bit delay_fits(int chain, int source, int delay);
    for (int cycle = flush_cycles; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][source] ^ delay[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // What a scan output without a consistent delay shows instead
  task automatic explain(int chain);
    logic first;
    bit constant = 1'b1;
    first = seen[flush_cycles][chain];
    for (int cycle = flush_cycles; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== first) begin
        constant = 1'b0;
      end
    end
    if (constant) begin
      $display("chain %s: %s stays at %b through the window", chain_name(chain), port_name("out", chain),
               first);
      return;
    end
    for (int source = 0; source < CHAINS; source++) begin
      if (source == chain) begin
        continue;
      end
      for (int delay = 1; delay <= max_delay; delay++) begin
        if (delay_fits(chain, source, delay)) begin
          $display("chain %s: %s repeats %s after %0d cycles, not %s", chain_name(chain),
                   port_name("out", chain), port_name("in", source), delay, port_name("in", chain));
          return;
        end
      end
    end
  endtask

  initial begin
    read_lengths("top_lengths", 0, TOP_CHAINS, 1);
    read_lengths("part_lengths", TOP_CHAINS, PART_CHAINS, PARTS);
    max_delay = longest + SEARCH_MARGIN;
    flush_cycles = max_delay;
    window_cycles = longest;
    cycles = flush_cycles + window_cycles;
    sent = new[cycles];
    seen = new[cycles];
    $display("shift cycles %0d: flush %0d, window %0d, delays searched 1 to %0d, longest stitched chain %0d",
             cycles, flush_cycles, window_cycles, max_delay, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int word = 0; word < (CHAINS + 31) / 32; word++) begin
        sent[cycle][word*32 +: 32] = $urandom;
      end
    end

    // Shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
      draw_inputs();
      #10 scan_clk = 1'b1;
      #10 scan_clk = 1'b0;
    end

    // Unknown outputs after the flush
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = flush_cycles; cycle < cycles; cycle++) begin
        if ($isunknown(seen[cycle][chain])) begin
          $error("chain %s: %s unknown at cycle %0d after a flush of %0d cycles", chain_name(chain),
                 port_name("out", chain), cycle, flush_cycles);
          unknown_chains++;
          break;
        end
      end
    end

    // Delay of each chain against its stitched length
    for (int chain = 0; chain < CHAINS; chain++) begin
      fits = 0;
      length = 0;
      measured[chain] = 0;
      for (int delay = 1; delay <= max_delay; delay++) begin
        if (delay_fits(chain, chain, delay)) begin
          fits++;
          length = delay;
        end
      end
      if (fits == 0) begin
        $error("chain %s (%s to %s): no consistent delay from 1 to %0d over %0d cycles", chain_name(chain),
               port_name("in", chain), port_name("out", chain), max_delay, window_cycles);
        explain(chain);
        failures++;
      end else if (fits > 1) begin
        $error("chain %s: %0d delays fit over %0d cycles", chain_name(chain), fits, window_cycles);
        failures++;
      end else if (length != expected[chain]) begin
        $error("chain %s (%s to %s): length %0d, but stitched with %0d", chain_name(chain),
               port_name("in", chain), port_name("out", chain), length, expected[chain]);
        measured[chain] = length;
        flops += length;
        failures++;
      end else begin
        $display("chain %s (%s to %s): length %0d as stitched, scan_out %s", chain_name(chain),
                 port_name("in", chain), port_name("out", chain), length,
                 length % 2 == 1 ? "inverted" : "true");
        measured[chain] = length;
        flops += length;
        checked++;
      end
    end

    // One line for the top and each instance: the measured lengths in chain order, 0 for a chain with
    // no single consistent delay
    line = "top lengths:";
    for (int chain = 0; chain < TOP_CHAINS; chain++) begin
      line = {line, $sformatf(" %0d", measured[chain])};
    end
    $display("%s", line);
    for (int part = 0; part < PARTS; part++) begin
      line = $sformatf("u_part%0d lengths:", part);
      for (int chain = 0; chain < PART_CHAINS; chain++) begin
        line = {line, $sformatf(" %0d", measured[TOP_CHAINS + PART_CHAINS * part + chain])};
      end
      $display("%s", line);
    end

    $display("chains checked %0d of %0d, %0d scan flops in all", checked, CHAINS, flops);
    if (!$value$plusargs("scan_flops=%d", netlist_flops)) begin
      $error("no +scan_flops=N with the netlists' count of scan flops");
      failures++;
    end else if (flops != netlist_flops) begin
      $error("the chains hold %0d scan flops and the netlists %0d", flops, netlist_flops);
      failures++;
    end
    if (checked != CHAINS || failures != 0 || unknown_chains != 0) begin
      $fatal(1, "SCAN SHIFT TOP FAIL");
    end
    $display("SCAN SHIFT TOP PASS");
    $finish;
  end

endmodule
