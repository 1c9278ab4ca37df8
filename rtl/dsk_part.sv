// Lane partition with two channels of read deskew, the margin monitor, drift control, flush link and ring node
module dsk_part
  import dsk_pkg::*;
(
  // South, PHY side
  input  logic                       lclk_hi,
  input  logic                       lclk_lo,
  input  logic                       lane_rst_n,
  input  logic [SAMPLE_BITS-1:0]     phy_main,
  input  logic [SAMPLE_BITS-1:0]     phy_shdw,
  input  logic                       phy_vld,
  input  logic [NCHANNEL-1:0]        phy_wperr,
  input  logic                       phy_halted,
  output logic                       cu_vld,
  output logic [7:0]                 cu_pin,
  output logic [CODE_BITS-1:0]       cu_code,
  output logic [OFFSET_BITS-1:0]     cu_shoff,
  output logic                       cu_rate,

  // North, controller side
  output logic [DQ_BITS-1:0]         dq_data,
  output logic                       dq_vld,
  output logic                       st_rate,
  output logic [3:0]                 st_perr,
  output logic [NCHANNEL-1:0]        st_hold,
  output logic                       st_busy,
  input  logic                       rate_hi,

  // Flush link
  output logic [FLUSH_WORD_BITS-1:0] fl_data,
  output logic [FLUSH_PTR_BITS-1:0]  fl_wptr,
  output logic                       fl_lrst,
  input  logic [FLUSH_PTR_BITS-1:0]  fl_rptr,
  input  logic                       fl_crst,

  // Register ring
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic [7:0]                 ring_din,
  input  logic                       ring_din_frm,
  output logic [7:0]                 ring_dout,
  output logic                       ring_dout_frm,

  // Scan
  input  logic                       scan_clk,
  input  logic                       scan_en,
  input  logic                       test_mode,
  // Chains are stitched after placement, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                scan_out
);

  localparam int INDEX_BITS = $clog2(MON_SLICES);

  // Clocks and resets
  logic clk_lane;
  logic clk_ring;
  logic lane_rst;
  logic ring_rst;
  logic sel_hi;
  logic en_hi;
  logic en_lo;

  dsk_clk_mux u_clk_mux (
    .lclk_hi    (lclk_hi),
    .lclk_lo    (lclk_lo),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .lane_rst_n (lane_rst_n),
    .sel_hi     (sel_hi),
    .clk_lane   (clk_lane),
    .en_hi      (en_hi),
    .en_lo      (en_lo)
  );

  dsk_clk_tmux u_ring_tmux (
    .test_mode (test_mode),
    .clk_func  (ring_clk),
    .clk_test  (scan_clk),
    .clk_out   (clk_ring)
  );

  dsk_rst_sync u_lane_rst (
    .clk         (clk_lane),
    .rst_n_async (lane_rst_n),
    .test_mode   (test_mode),
    .rst         (lane_rst)
  );

  dsk_rst_sync u_ring_rst (
    .clk         (clk_ring),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst         (ring_rst)
  );

  assign scan_out = '0;

  // Capture, R1
  logic [SAMPLE_BITS-1:0] main_q;
  logic [SAMPLE_BITS-1:0] shdw_q;
  logic                   vld_q;
  logic [NCHANNEL-1:0]    wperr_q;
  logic                   halted_q;
  logic [1:0]             pin_group;
  logic [1:0]             pin_group_next;

  dsk_capture u_capture (
    .clk            (clk_lane),
    .rst            (lane_rst),
    .test_en        (scan_en),
    .pin_group_next (pin_group_next),
    .phy_main   (phy_main),
    .phy_shdw   (phy_shdw),
    .phy_vld    (phy_vld),
    .phy_wperr  (phy_wperr),
    .phy_halted (phy_halted),
    .main_q     (main_q),
    .shdw_q     (shdw_q),
    .vld_q      (vld_q),
    .wperr_q    (wperr_q),
    .halted_q   (halted_q)
  );

  // Deskew, repair and output, R2 and R3
  logic [SAMPLE_BITS-1:0] skew;
  logic [SAMPLE_BITS-1:0] aligned;
  logic [LANE_BITS-1:0]   lanes;
  logic [15:0]            repair0;
  logic [15:0]            repair1;
  logic                   repair_load;

  dsk_align u_align (
    .clk     (clk_lane),
    .main_q  (main_q),
    .skew    (skew),
    .aligned (aligned)
  );

  dsk_repair u_repair (
    .clk         (clk_lane),
    .rst         (lane_rst),
    .test_en     (scan_en),
    .repair_load (repair_load),
    .repair0     (repair0),
    .repair1     (repair1),
    .aligned     (aligned),
    .lanes       (lanes)
  );

  dsk_dqout u_dqout (
    .clk     (clk_lane),
    .rst     (lane_rst),
    .lanes   (lanes),
    .vld_in  (vld_q),
    .dq_data (dq_data),
    .dq_vld  (dq_vld),
    .st_perr (st_perr)
  );

  // Rate change
  logic rate_cur;
  logic rate_out;
  logic rate_status;
  logic rate_busy;
  logic hold_cu;
  logic reload_req;
  logic pending_any;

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
    .busy        (rate_busy),
    .hold_cu     (hold_cu),
    .reload_req  (reload_req)
  );

  assign cu_rate = rate_out;
  assign st_rate = rate_status;

  // Ring node and local bus
  logic        lb_req;
  logic        lb_we;
  logic [15:0] lb_addr;
  logic [15:0] lb_wdata;
  logic [15:0] cfg_rdata;
  logic [15:0] drift_rdata;

  dsk_ring_node u_ring_node (
    .ring_clk      (clk_ring),
    .ring_rst      (ring_rst),
    .lane_clk      (clk_lane),
    .lane_rst      (lane_rst),
    .ring_din      (ring_din),
    .ring_din_frm  (ring_din_frm),
    .ring_dout     (ring_dout),
    .ring_dout_frm (ring_dout_frm),
    .lb_req        (lb_req),
    .lb_we         (lb_we),
    .lb_addr       (lb_addr),
    .lb_wdata      (lb_wdata),
    .lb_rdata      (cfg_rdata | drift_rdata)
  );

  // Configuration
  logic                      sweep_run;
  logic                      drift_en;
  logic [DWELL_BITS-1:0]     dwell;
  logic [LEAD_BITS-1:0]      lead;
  logic [DRIFT_K_BITS-1:0]   drift_k;
  logic [DRIFT_THR_BITS-1:0] drift_thr;
  logic [3:0]                window_offset;
  logic [1:0]                window_group;
  logic                      overrun_set;

  dsk_cfg u_cfg (
    .clk           (clk_lane),
    .rst           (lane_rst),
    .test_en       (scan_en),
    .lb_req        (lb_req),
    .lb_we         (lb_we),
    .lb_addr       (lb_addr),
    .lb_wdata      (lb_wdata),
    .lb_rdata      (cfg_rdata),
    .sweep_run     (sweep_run),
    .drift_en      (drift_en),
    .dwell         (dwell),
    .lead          (lead),
    .drift_k       (drift_k),
    .drift_thr     (drift_thr),
    .repair0       (repair0),
    .repair1       (repair1),
    .repair_load   (repair_load),
    .rate_cur      (rate_cur),
    .skew          (skew),
    .rate_status   (rate_status),
    .st_busy       (st_busy),
    .st_hold       (st_hold),
    .rate_busy     (rate_busy),
    .window_offset (window_offset),
    .window_group  (window_group),
    .overrun_set   (overrun_set)
  );

  // Sweep and monitor
  logic                  mon_vld;
  logic                  count_en;
  logic                  snap;
  logic                  discard;
  logic                  side_early;
  logic                  side_late;
  logic                  group_done;
  logic                  group_tainted;
  logic [1:0]            done_group;
  logic [INDEX_BITS-1:0] snap_index;
  logic [COUNT_BITS-1:0] snap_count;
  logic [INDEX_BITS-1:0] side_index;
  logic [COUNT_BITS-1:0] early_count;
  logic [COUNT_BITS-1:0] late_count;

  dsk_sweep u_sweep (
    .clk            (clk_lane),
    .rst            (lane_rst),
    .sweep_run      (sweep_run),
    .dwell          (dwell),
    .lead           (lead),
    .drift_k        (drift_k),
    .mon_vld        (mon_vld),
    .rate_busy      (rate_busy),
    .shadow_offset  (cu_shoff),
    .count_en       (count_en),
    .snap           (snap),
    .discard        (discard),
    .side_early     (side_early),
    .side_late      (side_late),
    .pin_group      (pin_group),
    .pin_group_next (pin_group_next),
    .window_group   (window_group),
    .window_offset  (window_offset),
    .group_done     (group_done),
    .group_tainted  (group_tainted),
    .done_group     (done_group),
    .busy           (st_busy)
  );

  dsk_monitor u_monitor (
    .clk            (clk_lane),
    .rst            (lane_rst),
    .test_en        (scan_en),
    .main_q         (main_q),
    .shdw_q         (shdw_q),
    .vld_q          (vld_q),
    .pin_group      (pin_group),
    .pin_group_next (pin_group_next),
    .count_en       (count_en),
    .snap           (snap),
    .discard        (discard),
    .side_early     (side_early),
    .side_late      (side_late),
    .mon_vld        (mon_vld),
    .snap_index     (snap_index),
    .snap_count     (snap_count),
    .side_index     (side_index),
    .early_count    (early_count),
    .late_count     (late_count)
  );

  // Drift and code update
  dsk_drift u_drift (
    .clk           (clk_lane),
    .rst           (lane_rst),
    .test_en       (scan_en),
    .drift_en      (drift_en),
    .drift_thr     (drift_thr),
    .repair0       (repair0),
    .repair1       (repair1),
    .group_done    (group_done),
    .group_tainted (group_tainted),
    .done_group    (done_group),
    .side_index    (side_index),
    .early_count   (early_count),
    .late_count    (late_count),
    .rate_cur      (rate_cur),
    .wperr_q       (wperr_q),
    .rate_busy     (rate_busy),
    .hold_cu       (hold_cu),
    .reload_req    (reload_req),
    .pending_any   (pending_any),
    .cu_vld        (cu_vld),
    .cu_pin        (cu_pin),
    .cu_code       (cu_code),
    .st_hold       (st_hold),
    .lb_req        (lb_req),
    .lb_we         (lb_we),
    .lb_addr       (lb_addr),
    .lb_wdata      (lb_wdata[CODE_BITS-1:0]),
    .lb_rdata      (drift_rdata)
  );

  // Flush link, write half
  dsk_flush_tx u_flush_tx (
    .clk           (clk_lane),
    .rst           (lane_rst),
    .snap          (snap),
    .window_group  (window_group),
    .window_offset (window_offset),
    .snap_index    (snap_index),
    .snap_count    (snap_count),
    .fl_data       (fl_data),
    .fl_wptr       (fl_wptr),
    .fl_lrst       (fl_lrst),
    .fl_rptr       (fl_rptr),
    .fl_crst       (fl_crst),
    .overrun_set   (overrun_set)
  );

endmodule
