// Read deskew and margin monitor for one HBM3 stack, with eight lane partitions and the shared histogram logic
module dsk_top (
  // Partition 0
  input  logic         lclk_hi_p0,
  input  logic         lclk_lo_p0,
  input  logic         lane_rst_n_p0,
  input  logic [607:0] phy_main_p0,
  input  logic [607:0] phy_shdw_p0,
  input  logic         phy_vld_p0,
  input  logic [1:0]   phy_wperr_p0,
  input  logic         phy_halted_p0,
  output logic         cu_vld_p0,
  output logic [7:0]   cu_pin_p0,
  output logic [6:0]   cu_code_p0,
  output logic [3:0]   cu_shoff_p0,
  output logic         cu_rate_p0,
  output logic [575:0] dq_data_p0,
  output logic         dq_vld_p0,
  output logic         st_rate_p0,
  output logic [3:0]   st_perr_p0,
  output logic [1:0]   st_hold_p0,
  output logic         st_busy_p0,
  input  logic         rate_hi_p0,
  input  logic [15:0]  scan_in_p0,
  output logic [15:0]  scan_out_p0,

  // Partition 1
  input  logic         lclk_hi_p1,
  input  logic         lclk_lo_p1,
  input  logic         lane_rst_n_p1,
  input  logic [607:0] phy_main_p1,
  input  logic [607:0] phy_shdw_p1,
  input  logic         phy_vld_p1,
  input  logic [1:0]   phy_wperr_p1,
  input  logic         phy_halted_p1,
  output logic         cu_vld_p1,
  output logic [7:0]   cu_pin_p1,
  output logic [6:0]   cu_code_p1,
  output logic [3:0]   cu_shoff_p1,
  output logic         cu_rate_p1,
  output logic [575:0] dq_data_p1,
  output logic         dq_vld_p1,
  output logic         st_rate_p1,
  output logic [3:0]   st_perr_p1,
  output logic [1:0]   st_hold_p1,
  output logic         st_busy_p1,
  input  logic         rate_hi_p1,
  input  logic [15:0]  scan_in_p1,
  output logic [15:0]  scan_out_p1,

  // Partition 2
  input  logic         lclk_hi_p2,
  input  logic         lclk_lo_p2,
  input  logic         lane_rst_n_p2,
  input  logic [607:0] phy_main_p2,
  input  logic [607:0] phy_shdw_p2,
  input  logic         phy_vld_p2,
  input  logic [1:0]   phy_wperr_p2,
  input  logic         phy_halted_p2,
  output logic         cu_vld_p2,
  output logic [7:0]   cu_pin_p2,
  output logic [6:0]   cu_code_p2,
  output logic [3:0]   cu_shoff_p2,
  output logic         cu_rate_p2,
  output logic [575:0] dq_data_p2,
  output logic         dq_vld_p2,
  output logic         st_rate_p2,
  output logic [3:0]   st_perr_p2,
  output logic [1:0]   st_hold_p2,
  output logic         st_busy_p2,
  input  logic         rate_hi_p2,
  input  logic [15:0]  scan_in_p2,
  output logic [15:0]  scan_out_p2,

  // Partition 3
  input  logic         lclk_hi_p3,
  input  logic         lclk_lo_p3,
  input  logic         lane_rst_n_p3,
  input  logic [607:0] phy_main_p3,
  input  logic [607:0] phy_shdw_p3,
  input  logic         phy_vld_p3,
  input  logic [1:0]   phy_wperr_p3,
  input  logic         phy_halted_p3,
  output logic         cu_vld_p3,
  output logic [7:0]   cu_pin_p3,
  output logic [6:0]   cu_code_p3,
  output logic [3:0]   cu_shoff_p3,
  output logic         cu_rate_p3,
  output logic [575:0] dq_data_p3,
  output logic         dq_vld_p3,
  output logic         st_rate_p3,
  output logic [3:0]   st_perr_p3,
  output logic [1:0]   st_hold_p3,
  output logic         st_busy_p3,
  input  logic         rate_hi_p3,
  input  logic [15:0]  scan_in_p3,
  output logic [15:0]  scan_out_p3,

  // Partition 4
  input  logic         lclk_hi_p4,
  input  logic         lclk_lo_p4,
  input  logic         lane_rst_n_p4,
  input  logic [607:0] phy_main_p4,
  input  logic [607:0] phy_shdw_p4,
  input  logic         phy_vld_p4,
  input  logic [1:0]   phy_wperr_p4,
  input  logic         phy_halted_p4,
  output logic         cu_vld_p4,
  output logic [7:0]   cu_pin_p4,
  output logic [6:0]   cu_code_p4,
  output logic [3:0]   cu_shoff_p4,
  output logic         cu_rate_p4,
  output logic [575:0] dq_data_p4,
  output logic         dq_vld_p4,
  output logic         st_rate_p4,
  output logic [3:0]   st_perr_p4,
  output logic [1:0]   st_hold_p4,
  output logic         st_busy_p4,
  input  logic         rate_hi_p4,
  input  logic [15:0]  scan_in_p4,
  output logic [15:0]  scan_out_p4,

  // Partition 5
  input  logic         lclk_hi_p5,
  input  logic         lclk_lo_p5,
  input  logic         lane_rst_n_p5,
  input  logic [607:0] phy_main_p5,
  input  logic [607:0] phy_shdw_p5,
  input  logic         phy_vld_p5,
  input  logic [1:0]   phy_wperr_p5,
  input  logic         phy_halted_p5,
  output logic         cu_vld_p5,
  output logic [7:0]   cu_pin_p5,
  output logic [6:0]   cu_code_p5,
  output logic [3:0]   cu_shoff_p5,
  output logic         cu_rate_p5,
  output logic [575:0] dq_data_p5,
  output logic         dq_vld_p5,
  output logic         st_rate_p5,
  output logic [3:0]   st_perr_p5,
  output logic [1:0]   st_hold_p5,
  output logic         st_busy_p5,
  input  logic         rate_hi_p5,
  input  logic [15:0]  scan_in_p5,
  output logic [15:0]  scan_out_p5,

  // Partition 6
  input  logic         lclk_hi_p6,
  input  logic         lclk_lo_p6,
  input  logic         lane_rst_n_p6,
  input  logic [607:0] phy_main_p6,
  input  logic [607:0] phy_shdw_p6,
  input  logic         phy_vld_p6,
  input  logic [1:0]   phy_wperr_p6,
  input  logic         phy_halted_p6,
  output logic         cu_vld_p6,
  output logic [7:0]   cu_pin_p6,
  output logic [6:0]   cu_code_p6,
  output logic [3:0]   cu_shoff_p6,
  output logic         cu_rate_p6,
  output logic [575:0] dq_data_p6,
  output logic         dq_vld_p6,
  output logic         st_rate_p6,
  output logic [3:0]   st_perr_p6,
  output logic [1:0]   st_hold_p6,
  output logic         st_busy_p6,
  input  logic         rate_hi_p6,
  input  logic [15:0]  scan_in_p6,
  output logic [15:0]  scan_out_p6,

  // Partition 7
  input  logic         lclk_hi_p7,
  input  logic         lclk_lo_p7,
  input  logic         lane_rst_n_p7,
  input  logic [607:0] phy_main_p7,
  input  logic [607:0] phy_shdw_p7,
  input  logic         phy_vld_p7,
  input  logic [1:0]   phy_wperr_p7,
  input  logic         phy_halted_p7,
  output logic         cu_vld_p7,
  output logic [7:0]   cu_pin_p7,
  output logic [6:0]   cu_code_p7,
  output logic [3:0]   cu_shoff_p7,
  output logic         cu_rate_p7,
  output logic [575:0] dq_data_p7,
  output logic         dq_vld_p7,
  output logic         st_rate_p7,
  output logic [3:0]   st_perr_p7,
  output logic [1:0]   st_hold_p7,
  output logic         st_busy_p7,
  input  logic         rate_hi_p7,
  input  logic [15:0]  scan_in_p7,
  output logic [15:0]  scan_out_p7,

  // Shared
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_din,
  input  logic         ring_din_frm,
  output logic [7:0]   ring_dout,
  output logic         ring_dout_frm,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // Top chains are stitched after placement, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic ctl_clock;
  logic ring_clock;
  logic ctl_rst;
  logic ring_rst;

  dsk_clk_tmux u_ctl_tmux (
    .test_mode (test_mode),
    .clk_func  (ctl_clk),
    .clk_test  (scan_clk),
    .clk_out   (ctl_clock)
  );

  dsk_clk_tmux u_ring_tmux (
    .test_mode (test_mode),
    .clk_func  (ring_clk),
    .clk_test  (scan_clk),
    .clk_out   (ring_clock)
  );

  dsk_rst_sync u_ctl_rst_sync (
    .clk         (ctl_clock),
    .rst_n_async (ctl_rst_n),
    .test_mode   (test_mode),
    .rst         (ctl_rst)
  );

  dsk_rst_sync u_ring_rst_sync (
    .clk         (ring_clock),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst         (ring_rst)
  );

  // Scan outputs until the chains are stitched
  assign scan_out = 8'd0;

  // Flush links
  logic [7:0][23:0] fl_data;
  logic [7:0][3:0]  fl_wptr;
  logic [7:0]       fl_lrst;
  logic [7:0][3:0]  fl_rptr;
  logic [7:0]       flush_vld;
  logic [7:0][23:0] flush_word;
  logic [7:0]       flush_take;

  // Ring, from the top node through partitions 0 to 7
  logic [8:0][7:0]  ring_byte;
  logic [8:0]       ring_frame;
  logic [7:0]       bin_req;
  logic             bin_we;
  logic [7:0]       bin_pin;
  logic [3:0]       bin_offset;
  logic [15:0]      bin_wdata;
  logic [7:0]       bin_done;
  logic [7:0][15:0] bin_rdata;
  logic [7:0]       clear_start;
  logic [7:0]       clear_busy;

  assign ring_dout = ring_byte[8];
  assign ring_dout_frm = ring_frame[8];

  // Histogram SRAM ports
  logic [7:0][2:0]       sram_ce;
  logic [7:0][2:0]       sram_we;
  logic [7:0][2:0][7:0]  sram_addr;
  logic [7:0][63:0]      sram_wdata;
  logic [7:0][2:0][63:0] sram_rdata;

  // Top ring node
  dsk_ring_top u_ring (
    .ring_clk    (ring_clock),
    .ring_rst    (ring_rst),
    .ctl_clk     (ctl_clock),
    .ctl_rst     (ctl_rst),
    .din         (ring_din),
    .din_frm     (ring_din_frm),
    .dout        (ring_byte[0]),
    .dout_frm    (ring_frame[0]),
    .bin_req     (bin_req),
    .bin_we      (bin_we),
    .bin_pin     (bin_pin),
    .bin_offset  (bin_offset),
    .bin_wdata   (bin_wdata),
    .bin_done    (bin_done),
    .bin_rdata   (bin_rdata),
    .clear_start (clear_start),
    .clear_busy  (clear_busy)
  );

  // Partition 0
  dsk_part u_part0 (
    .lclk_hi       (lclk_hi_p0),
    .lclk_lo       (lclk_lo_p0),
    .lane_rst_n    (lane_rst_n_p0),
    .phy_main      (phy_main_p0),
    .phy_shdw      (phy_shdw_p0),
    .phy_vld       (phy_vld_p0),
    .phy_wperr     (phy_wperr_p0),
    .phy_halted    (phy_halted_p0),
    .cu_vld        (cu_vld_p0),
    .cu_pin        (cu_pin_p0),
    .cu_code       (cu_code_p0),
    .cu_shoff      (cu_shoff_p0),
    .cu_rate       (cu_rate_p0),
    .dq_data       (dq_data_p0),
    .dq_vld        (dq_vld_p0),
    .st_rate       (st_rate_p0),
    .st_perr       (st_perr_p0),
    .st_hold       (st_hold_p0),
    .st_busy       (st_busy_p0),
    .rate_hi       (rate_hi_p0),
    .fl_data       (fl_data[0]),
    .fl_wptr       (fl_wptr[0]),
    .fl_lrst       (fl_lrst[0]),
    .fl_rptr       (fl_rptr[0]),
    .fl_crst       (ctl_rst),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_byte[0]),
    .ring_din_frm  (ring_frame[0]),
    .ring_dout     (ring_byte[1]),
    .ring_dout_frm (ring_frame[1]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in_p0),
    .scan_out      (scan_out_p0)
  );

  dsk_flush_rx u_rx0 (
    .clk       (ctl_clock),
    .rst       (ctl_rst),
    .fl_data   (fl_data[0]),
    .fl_wptr   (fl_wptr[0]),
    .fl_lrst   (fl_lrst[0]),
    .fl_rptr   (fl_rptr[0]),
    .word_vld  (flush_vld[0]),
    .word      (flush_word[0]),
    .word_take (flush_take[0])
  );

  dsk_bin_engine u_bin0 (
    .clk         (ctl_clock),
    .rst         (ctl_rst),
    .flush_vld   (flush_vld[0]),
    .flush_word  (flush_word[0]),
    .flush_take  (flush_take[0]),
    .ring_req    (bin_req[0]),
    .ring_we     (bin_we),
    .ring_pin    (bin_pin),
    .ring_offset (bin_offset),
    .ring_wdata  (bin_wdata),
    .ring_done   (bin_done[0]),
    .ring_rdata  (bin_rdata[0]),
    .clear_start (clear_start[0]),
    .clear_busy  (clear_busy[0]),
    .sram_ce     (sram_ce[0]),
    .sram_we     (sram_we[0]),
    .sram_addr   (sram_addr[0]),
    .sram_wdata  (sram_wdata[0]),
    .sram_rdata  (sram_rdata[0])
  );

  dsk_sram u_sram0_0 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[0][0]),
    .we      (sram_we[0][0]),
    .addr    (sram_addr[0][0]),
    .wdata   (sram_wdata[0]),
    .rdata   (sram_rdata[0][0])
  );

  dsk_sram u_sram0_1 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[0][1]),
    .we      (sram_we[0][1]),
    .addr    (sram_addr[0][1]),
    .wdata   (sram_wdata[0]),
    .rdata   (sram_rdata[0][1])
  );

  dsk_sram u_sram0_2 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[0][2]),
    .we      (sram_we[0][2]),
    .addr    (sram_addr[0][2]),
    .wdata   (sram_wdata[0]),
    .rdata   (sram_rdata[0][2])
  );

  // Partition 1
  dsk_part u_part1 (
    .lclk_hi       (lclk_hi_p1),
    .lclk_lo       (lclk_lo_p1),
    .lane_rst_n    (lane_rst_n_p1),
    .phy_main      (phy_main_p1),
    .phy_shdw      (phy_shdw_p1),
    .phy_vld       (phy_vld_p1),
    .phy_wperr     (phy_wperr_p1),
    .phy_halted    (phy_halted_p1),
    .cu_vld        (cu_vld_p1),
    .cu_pin        (cu_pin_p1),
    .cu_code       (cu_code_p1),
    .cu_shoff      (cu_shoff_p1),
    .cu_rate       (cu_rate_p1),
    .dq_data       (dq_data_p1),
    .dq_vld        (dq_vld_p1),
    .st_rate       (st_rate_p1),
    .st_perr       (st_perr_p1),
    .st_hold       (st_hold_p1),
    .st_busy       (st_busy_p1),
    .rate_hi       (rate_hi_p1),
    .fl_data       (fl_data[1]),
    .fl_wptr       (fl_wptr[1]),
    .fl_lrst       (fl_lrst[1]),
    .fl_rptr       (fl_rptr[1]),
    .fl_crst       (ctl_rst),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_byte[1]),
    .ring_din_frm  (ring_frame[1]),
    .ring_dout     (ring_byte[2]),
    .ring_dout_frm (ring_frame[2]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in_p1),
    .scan_out      (scan_out_p1)
  );

  dsk_flush_rx u_rx1 (
    .clk       (ctl_clock),
    .rst       (ctl_rst),
    .fl_data   (fl_data[1]),
    .fl_wptr   (fl_wptr[1]),
    .fl_lrst   (fl_lrst[1]),
    .fl_rptr   (fl_rptr[1]),
    .word_vld  (flush_vld[1]),
    .word      (flush_word[1]),
    .word_take (flush_take[1])
  );

  dsk_bin_engine u_bin1 (
    .clk         (ctl_clock),
    .rst         (ctl_rst),
    .flush_vld   (flush_vld[1]),
    .flush_word  (flush_word[1]),
    .flush_take  (flush_take[1]),
    .ring_req    (bin_req[1]),
    .ring_we     (bin_we),
    .ring_pin    (bin_pin),
    .ring_offset (bin_offset),
    .ring_wdata  (bin_wdata),
    .ring_done   (bin_done[1]),
    .ring_rdata  (bin_rdata[1]),
    .clear_start (clear_start[1]),
    .clear_busy  (clear_busy[1]),
    .sram_ce     (sram_ce[1]),
    .sram_we     (sram_we[1]),
    .sram_addr   (sram_addr[1]),
    .sram_wdata  (sram_wdata[1]),
    .sram_rdata  (sram_rdata[1])
  );

  dsk_sram u_sram1_0 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[1][0]),
    .we      (sram_we[1][0]),
    .addr    (sram_addr[1][0]),
    .wdata   (sram_wdata[1]),
    .rdata   (sram_rdata[1][0])
  );

  dsk_sram u_sram1_1 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[1][1]),
    .we      (sram_we[1][1]),
    .addr    (sram_addr[1][1]),
    .wdata   (sram_wdata[1]),
    .rdata   (sram_rdata[1][1])
  );

  dsk_sram u_sram1_2 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[1][2]),
    .we      (sram_we[1][2]),
    .addr    (sram_addr[1][2]),
    .wdata   (sram_wdata[1]),
    .rdata   (sram_rdata[1][2])
  );

  // Partition 2
  dsk_part u_part2 (
    .lclk_hi       (lclk_hi_p2),
    .lclk_lo       (lclk_lo_p2),
    .lane_rst_n    (lane_rst_n_p2),
    .phy_main      (phy_main_p2),
    .phy_shdw      (phy_shdw_p2),
    .phy_vld       (phy_vld_p2),
    .phy_wperr     (phy_wperr_p2),
    .phy_halted    (phy_halted_p2),
    .cu_vld        (cu_vld_p2),
    .cu_pin        (cu_pin_p2),
    .cu_code       (cu_code_p2),
    .cu_shoff      (cu_shoff_p2),
    .cu_rate       (cu_rate_p2),
    .dq_data       (dq_data_p2),
    .dq_vld        (dq_vld_p2),
    .st_rate       (st_rate_p2),
    .st_perr       (st_perr_p2),
    .st_hold       (st_hold_p2),
    .st_busy       (st_busy_p2),
    .rate_hi       (rate_hi_p2),
    .fl_data       (fl_data[2]),
    .fl_wptr       (fl_wptr[2]),
    .fl_lrst       (fl_lrst[2]),
    .fl_rptr       (fl_rptr[2]),
    .fl_crst       (ctl_rst),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_byte[2]),
    .ring_din_frm  (ring_frame[2]),
    .ring_dout     (ring_byte[3]),
    .ring_dout_frm (ring_frame[3]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in_p2),
    .scan_out      (scan_out_p2)
  );

  dsk_flush_rx u_rx2 (
    .clk       (ctl_clock),
    .rst       (ctl_rst),
    .fl_data   (fl_data[2]),
    .fl_wptr   (fl_wptr[2]),
    .fl_lrst   (fl_lrst[2]),
    .fl_rptr   (fl_rptr[2]),
    .word_vld  (flush_vld[2]),
    .word      (flush_word[2]),
    .word_take (flush_take[2])
  );

  dsk_bin_engine u_bin2 (
    .clk         (ctl_clock),
    .rst         (ctl_rst),
    .flush_vld   (flush_vld[2]),
    .flush_word  (flush_word[2]),
    .flush_take  (flush_take[2]),
    .ring_req    (bin_req[2]),
    .ring_we     (bin_we),
    .ring_pin    (bin_pin),
    .ring_offset (bin_offset),
    .ring_wdata  (bin_wdata),
    .ring_done   (bin_done[2]),
    .ring_rdata  (bin_rdata[2]),
    .clear_start (clear_start[2]),
    .clear_busy  (clear_busy[2]),
    .sram_ce     (sram_ce[2]),
    .sram_we     (sram_we[2]),
    .sram_addr   (sram_addr[2]),
    .sram_wdata  (sram_wdata[2]),
    .sram_rdata  (sram_rdata[2])
  );

  dsk_sram u_sram2_0 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[2][0]),
    .we      (sram_we[2][0]),
    .addr    (sram_addr[2][0]),
    .wdata   (sram_wdata[2]),
    .rdata   (sram_rdata[2][0])
  );

  dsk_sram u_sram2_1 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[2][1]),
    .we      (sram_we[2][1]),
    .addr    (sram_addr[2][1]),
    .wdata   (sram_wdata[2]),
    .rdata   (sram_rdata[2][1])
  );

  dsk_sram u_sram2_2 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[2][2]),
    .we      (sram_we[2][2]),
    .addr    (sram_addr[2][2]),
    .wdata   (sram_wdata[2]),
    .rdata   (sram_rdata[2][2])
  );

  // Partition 3
  dsk_part u_part3 (
    .lclk_hi       (lclk_hi_p3),
    .lclk_lo       (lclk_lo_p3),
    .lane_rst_n    (lane_rst_n_p3),
    .phy_main      (phy_main_p3),
    .phy_shdw      (phy_shdw_p3),
    .phy_vld       (phy_vld_p3),
    .phy_wperr     (phy_wperr_p3),
    .phy_halted    (phy_halted_p3),
    .cu_vld        (cu_vld_p3),
    .cu_pin        (cu_pin_p3),
    .cu_code       (cu_code_p3),
    .cu_shoff      (cu_shoff_p3),
    .cu_rate       (cu_rate_p3),
    .dq_data       (dq_data_p3),
    .dq_vld        (dq_vld_p3),
    .st_rate       (st_rate_p3),
    .st_perr       (st_perr_p3),
    .st_hold       (st_hold_p3),
    .st_busy       (st_busy_p3),
    .rate_hi       (rate_hi_p3),
    .fl_data       (fl_data[3]),
    .fl_wptr       (fl_wptr[3]),
    .fl_lrst       (fl_lrst[3]),
    .fl_rptr       (fl_rptr[3]),
    .fl_crst       (ctl_rst),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_byte[3]),
    .ring_din_frm  (ring_frame[3]),
    .ring_dout     (ring_byte[4]),
    .ring_dout_frm (ring_frame[4]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in_p3),
    .scan_out      (scan_out_p3)
  );

  dsk_flush_rx u_rx3 (
    .clk       (ctl_clock),
    .rst       (ctl_rst),
    .fl_data   (fl_data[3]),
    .fl_wptr   (fl_wptr[3]),
    .fl_lrst   (fl_lrst[3]),
    .fl_rptr   (fl_rptr[3]),
    .word_vld  (flush_vld[3]),
    .word      (flush_word[3]),
    .word_take (flush_take[3])
  );

  dsk_bin_engine u_bin3 (
    .clk         (ctl_clock),
    .rst         (ctl_rst),
    .flush_vld   (flush_vld[3]),
    .flush_word  (flush_word[3]),
    .flush_take  (flush_take[3]),
    .ring_req    (bin_req[3]),
    .ring_we     (bin_we),
    .ring_pin    (bin_pin),
    .ring_offset (bin_offset),
    .ring_wdata  (bin_wdata),
    .ring_done   (bin_done[3]),
    .ring_rdata  (bin_rdata[3]),
    .clear_start (clear_start[3]),
    .clear_busy  (clear_busy[3]),
    .sram_ce     (sram_ce[3]),
    .sram_we     (sram_we[3]),
    .sram_addr   (sram_addr[3]),
    .sram_wdata  (sram_wdata[3]),
    .sram_rdata  (sram_rdata[3])
  );

  dsk_sram u_sram3_0 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[3][0]),
    .we      (sram_we[3][0]),
    .addr    (sram_addr[3][0]),
    .wdata   (sram_wdata[3]),
    .rdata   (sram_rdata[3][0])
  );

  dsk_sram u_sram3_1 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[3][1]),
    .we      (sram_we[3][1]),
    .addr    (sram_addr[3][1]),
    .wdata   (sram_wdata[3]),
    .rdata   (sram_rdata[3][1])
  );

  dsk_sram u_sram3_2 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[3][2]),
    .we      (sram_we[3][2]),
    .addr    (sram_addr[3][2]),
    .wdata   (sram_wdata[3]),
    .rdata   (sram_rdata[3][2])
  );

  // Partition 4
  dsk_part u_part4 (
    .lclk_hi       (lclk_hi_p4),
    .lclk_lo       (lclk_lo_p4),
    .lane_rst_n    (lane_rst_n_p4),
    .phy_main      (phy_main_p4),
    .phy_shdw      (phy_shdw_p4),
    .phy_vld       (phy_vld_p4),
    .phy_wperr     (phy_wperr_p4),
    .phy_halted    (phy_halted_p4),
    .cu_vld        (cu_vld_p4),
    .cu_pin        (cu_pin_p4),
    .cu_code       (cu_code_p4),
    .cu_shoff      (cu_shoff_p4),
    .cu_rate       (cu_rate_p4),
    .dq_data       (dq_data_p4),
    .dq_vld        (dq_vld_p4),
    .st_rate       (st_rate_p4),
    .st_perr       (st_perr_p4),
    .st_hold       (st_hold_p4),
    .st_busy       (st_busy_p4),
    .rate_hi       (rate_hi_p4),
    .fl_data       (fl_data[4]),
    .fl_wptr       (fl_wptr[4]),
    .fl_lrst       (fl_lrst[4]),
    .fl_rptr       (fl_rptr[4]),
    .fl_crst       (ctl_rst),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_byte[4]),
    .ring_din_frm  (ring_frame[4]),
    .ring_dout     (ring_byte[5]),
    .ring_dout_frm (ring_frame[5]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in_p4),
    .scan_out      (scan_out_p4)
  );

  dsk_flush_rx u_rx4 (
    .clk       (ctl_clock),
    .rst       (ctl_rst),
    .fl_data   (fl_data[4]),
    .fl_wptr   (fl_wptr[4]),
    .fl_lrst   (fl_lrst[4]),
    .fl_rptr   (fl_rptr[4]),
    .word_vld  (flush_vld[4]),
    .word      (flush_word[4]),
    .word_take (flush_take[4])
  );

  dsk_bin_engine u_bin4 (
    .clk         (ctl_clock),
    .rst         (ctl_rst),
    .flush_vld   (flush_vld[4]),
    .flush_word  (flush_word[4]),
    .flush_take  (flush_take[4]),
    .ring_req    (bin_req[4]),
    .ring_we     (bin_we),
    .ring_pin    (bin_pin),
    .ring_offset (bin_offset),
    .ring_wdata  (bin_wdata),
    .ring_done   (bin_done[4]),
    .ring_rdata  (bin_rdata[4]),
    .clear_start (clear_start[4]),
    .clear_busy  (clear_busy[4]),
    .sram_ce     (sram_ce[4]),
    .sram_we     (sram_we[4]),
    .sram_addr   (sram_addr[4]),
    .sram_wdata  (sram_wdata[4]),
    .sram_rdata  (sram_rdata[4])
  );

  dsk_sram u_sram4_0 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[4][0]),
    .we      (sram_we[4][0]),
    .addr    (sram_addr[4][0]),
    .wdata   (sram_wdata[4]),
    .rdata   (sram_rdata[4][0])
  );

  dsk_sram u_sram4_1 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[4][1]),
    .we      (sram_we[4][1]),
    .addr    (sram_addr[4][1]),
    .wdata   (sram_wdata[4]),
    .rdata   (sram_rdata[4][1])
  );

  dsk_sram u_sram4_2 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[4][2]),
    .we      (sram_we[4][2]),
    .addr    (sram_addr[4][2]),
    .wdata   (sram_wdata[4]),
    .rdata   (sram_rdata[4][2])
  );

  // Partition 5
  dsk_part u_part5 (
    .lclk_hi       (lclk_hi_p5),
    .lclk_lo       (lclk_lo_p5),
    .lane_rst_n    (lane_rst_n_p5),
    .phy_main      (phy_main_p5),
    .phy_shdw      (phy_shdw_p5),
    .phy_vld       (phy_vld_p5),
    .phy_wperr     (phy_wperr_p5),
    .phy_halted    (phy_halted_p5),
    .cu_vld        (cu_vld_p5),
    .cu_pin        (cu_pin_p5),
    .cu_code       (cu_code_p5),
    .cu_shoff      (cu_shoff_p5),
    .cu_rate       (cu_rate_p5),
    .dq_data       (dq_data_p5),
    .dq_vld        (dq_vld_p5),
    .st_rate       (st_rate_p5),
    .st_perr       (st_perr_p5),
    .st_hold       (st_hold_p5),
    .st_busy       (st_busy_p5),
    .rate_hi       (rate_hi_p5),
    .fl_data       (fl_data[5]),
    .fl_wptr       (fl_wptr[5]),
    .fl_lrst       (fl_lrst[5]),
    .fl_rptr       (fl_rptr[5]),
    .fl_crst       (ctl_rst),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_byte[5]),
    .ring_din_frm  (ring_frame[5]),
    .ring_dout     (ring_byte[6]),
    .ring_dout_frm (ring_frame[6]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in_p5),
    .scan_out      (scan_out_p5)
  );

  dsk_flush_rx u_rx5 (
    .clk       (ctl_clock),
    .rst       (ctl_rst),
    .fl_data   (fl_data[5]),
    .fl_wptr   (fl_wptr[5]),
    .fl_lrst   (fl_lrst[5]),
    .fl_rptr   (fl_rptr[5]),
    .word_vld  (flush_vld[5]),
    .word      (flush_word[5]),
    .word_take (flush_take[5])
  );

  dsk_bin_engine u_bin5 (
    .clk         (ctl_clock),
    .rst         (ctl_rst),
    .flush_vld   (flush_vld[5]),
    .flush_word  (flush_word[5]),
    .flush_take  (flush_take[5]),
    .ring_req    (bin_req[5]),
    .ring_we     (bin_we),
    .ring_pin    (bin_pin),
    .ring_offset (bin_offset),
    .ring_wdata  (bin_wdata),
    .ring_done   (bin_done[5]),
    .ring_rdata  (bin_rdata[5]),
    .clear_start (clear_start[5]),
    .clear_busy  (clear_busy[5]),
    .sram_ce     (sram_ce[5]),
    .sram_we     (sram_we[5]),
    .sram_addr   (sram_addr[5]),
    .sram_wdata  (sram_wdata[5]),
    .sram_rdata  (sram_rdata[5])
  );

  dsk_sram u_sram5_0 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[5][0]),
    .we      (sram_we[5][0]),
    .addr    (sram_addr[5][0]),
    .wdata   (sram_wdata[5]),
    .rdata   (sram_rdata[5][0])
  );

  dsk_sram u_sram5_1 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[5][1]),
    .we      (sram_we[5][1]),
    .addr    (sram_addr[5][1]),
    .wdata   (sram_wdata[5]),
    .rdata   (sram_rdata[5][1])
  );

  dsk_sram u_sram5_2 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[5][2]),
    .we      (sram_we[5][2]),
    .addr    (sram_addr[5][2]),
    .wdata   (sram_wdata[5]),
    .rdata   (sram_rdata[5][2])
  );

  // Partition 6
  dsk_part u_part6 (
    .lclk_hi       (lclk_hi_p6),
    .lclk_lo       (lclk_lo_p6),
    .lane_rst_n    (lane_rst_n_p6),
    .phy_main      (phy_main_p6),
    .phy_shdw      (phy_shdw_p6),
    .phy_vld       (phy_vld_p6),
    .phy_wperr     (phy_wperr_p6),
    .phy_halted    (phy_halted_p6),
    .cu_vld        (cu_vld_p6),
    .cu_pin        (cu_pin_p6),
    .cu_code       (cu_code_p6),
    .cu_shoff      (cu_shoff_p6),
    .cu_rate       (cu_rate_p6),
    .dq_data       (dq_data_p6),
    .dq_vld        (dq_vld_p6),
    .st_rate       (st_rate_p6),
    .st_perr       (st_perr_p6),
    .st_hold       (st_hold_p6),
    .st_busy       (st_busy_p6),
    .rate_hi       (rate_hi_p6),
    .fl_data       (fl_data[6]),
    .fl_wptr       (fl_wptr[6]),
    .fl_lrst       (fl_lrst[6]),
    .fl_rptr       (fl_rptr[6]),
    .fl_crst       (ctl_rst),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_byte[6]),
    .ring_din_frm  (ring_frame[6]),
    .ring_dout     (ring_byte[7]),
    .ring_dout_frm (ring_frame[7]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in_p6),
    .scan_out      (scan_out_p6)
  );

  dsk_flush_rx u_rx6 (
    .clk       (ctl_clock),
    .rst       (ctl_rst),
    .fl_data   (fl_data[6]),
    .fl_wptr   (fl_wptr[6]),
    .fl_lrst   (fl_lrst[6]),
    .fl_rptr   (fl_rptr[6]),
    .word_vld  (flush_vld[6]),
    .word      (flush_word[6]),
    .word_take (flush_take[6])
  );

  dsk_bin_engine u_bin6 (
    .clk         (ctl_clock),
    .rst         (ctl_rst),
    .flush_vld   (flush_vld[6]),
    .flush_word  (flush_word[6]),
    .flush_take  (flush_take[6]),
    .ring_req    (bin_req[6]),
    .ring_we     (bin_we),
    .ring_pin    (bin_pin),
    .ring_offset (bin_offset),
    .ring_wdata  (bin_wdata),
    .ring_done   (bin_done[6]),
    .ring_rdata  (bin_rdata[6]),
    .clear_start (clear_start[6]),
    .clear_busy  (clear_busy[6]),
    .sram_ce     (sram_ce[6]),
    .sram_we     (sram_we[6]),
    .sram_addr   (sram_addr[6]),
    .sram_wdata  (sram_wdata[6]),
    .sram_rdata  (sram_rdata[6])
  );

  dsk_sram u_sram6_0 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[6][0]),
    .we      (sram_we[6][0]),
    .addr    (sram_addr[6][0]),
    .wdata   (sram_wdata[6]),
    .rdata   (sram_rdata[6][0])
  );

  dsk_sram u_sram6_1 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[6][1]),
    .we      (sram_we[6][1]),
    .addr    (sram_addr[6][1]),
    .wdata   (sram_wdata[6]),
    .rdata   (sram_rdata[6][1])
  );

  dsk_sram u_sram6_2 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[6][2]),
    .we      (sram_we[6][2]),
    .addr    (sram_addr[6][2]),
    .wdata   (sram_wdata[6]),
    .rdata   (sram_rdata[6][2])
  );

  // Partition 7
  dsk_part u_part7 (
    .lclk_hi       (lclk_hi_p7),
    .lclk_lo       (lclk_lo_p7),
    .lane_rst_n    (lane_rst_n_p7),
    .phy_main      (phy_main_p7),
    .phy_shdw      (phy_shdw_p7),
    .phy_vld       (phy_vld_p7),
    .phy_wperr     (phy_wperr_p7),
    .phy_halted    (phy_halted_p7),
    .cu_vld        (cu_vld_p7),
    .cu_pin        (cu_pin_p7),
    .cu_code       (cu_code_p7),
    .cu_shoff      (cu_shoff_p7),
    .cu_rate       (cu_rate_p7),
    .dq_data       (dq_data_p7),
    .dq_vld        (dq_vld_p7),
    .st_rate       (st_rate_p7),
    .st_perr       (st_perr_p7),
    .st_hold       (st_hold_p7),
    .st_busy       (st_busy_p7),
    .rate_hi       (rate_hi_p7),
    .fl_data       (fl_data[7]),
    .fl_wptr       (fl_wptr[7]),
    .fl_lrst       (fl_lrst[7]),
    .fl_rptr       (fl_rptr[7]),
    .fl_crst       (ctl_rst),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_byte[7]),
    .ring_din_frm  (ring_frame[7]),
    .ring_dout     (ring_byte[8]),
    .ring_dout_frm (ring_frame[8]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in_p7),
    .scan_out      (scan_out_p7)
  );

  dsk_flush_rx u_rx7 (
    .clk       (ctl_clock),
    .rst       (ctl_rst),
    .fl_data   (fl_data[7]),
    .fl_wptr   (fl_wptr[7]),
    .fl_lrst   (fl_lrst[7]),
    .fl_rptr   (fl_rptr[7]),
    .word_vld  (flush_vld[7]),
    .word      (flush_word[7]),
    .word_take (flush_take[7])
  );

  dsk_bin_engine u_bin7 (
    .clk         (ctl_clock),
    .rst         (ctl_rst),
    .flush_vld   (flush_vld[7]),
    .flush_word  (flush_word[7]),
    .flush_take  (flush_take[7]),
    .ring_req    (bin_req[7]),
    .ring_we     (bin_we),
    .ring_pin    (bin_pin),
    .ring_offset (bin_offset),
    .ring_wdata  (bin_wdata),
    .ring_done   (bin_done[7]),
    .ring_rdata  (bin_rdata[7]),
    .clear_start (clear_start[7]),
    .clear_busy  (clear_busy[7]),
    .sram_ce     (sram_ce[7]),
    .sram_we     (sram_we[7]),
    .sram_addr   (sram_addr[7]),
    .sram_wdata  (sram_wdata[7]),
    .sram_rdata  (sram_rdata[7])
  );

  dsk_sram u_sram7_0 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[7][0]),
    .we      (sram_we[7][0]),
    .addr    (sram_addr[7][0]),
    .wdata   (sram_wdata[7]),
    .rdata   (sram_rdata[7][0])
  );

  dsk_sram u_sram7_1 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[7][1]),
    .we      (sram_we[7][1]),
    .addr    (sram_addr[7][1]),
    .wdata   (sram_wdata[7]),
    .rdata   (sram_rdata[7][1])
  );

  dsk_sram u_sram7_2 (
    .clk     (ctl_clock),
    .test_en (scan_en),
    .ce      (sram_ce[7][2]),
    .we      (sram_we[7][2]),
    .addr    (sram_addr[7][2]),
    .wdata   (sram_wdata[7]),
    .rdata   (sram_rdata[7][2])
  );

endmodule
