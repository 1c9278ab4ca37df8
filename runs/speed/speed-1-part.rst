Partition, failing endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Class
     - Group
     - Failing
     - Worst (ps)
     - Worst path
   * - func_hi SS
     - setup
     - output port
     - dq_data
     - 576
     - -68.2
     - ``u_dqout.dq_data[80]$_DFF_P_/QN to dq_data[80]``
   * - func_hi SS
     - setup
     - output port
     - st_hold
     - 2
     - -67.2
     - ``u_drift.st_hold[1]$_SDFF_PP0_/QN to st_hold[1]``
   * - func_hi SS
     - setup
     - output port
     - dq_vld
     - 1
     - -66.4
     - ``u_dqout.dq_vld$_SDFF_PP0_/QN to dq_vld``
   * - func_hi SS
     - setup
     - output port
     - st_perr
     - 4
     - -66.3
     - ``u_dqout.st_perr[1]$_SDFF_PP0_/QN to st_perr[1]``
   * - func_hi SS
     - setup
     - output port
     - st_rate
     - 1
     - -65.8
     - ``u_rate_seq.rate_status$_SDFFE_PP1P_/QN to st_rate``
   * - func_hi SS
     - setup
     - output port
     - cu_code
     - 7
     - -65.0
     - ``u_drift.cu_code[4]$_SDFFE_PP0P_/QN to cu_code[4]``
   * - func_hi SS
     - setup
     - output port
     - cu_pin
     - 8
     - -65.0
     - ``u_drift.cu_pin[2]$_SDFFE_PP0P_/QN to cu_pin[2]``
   * - func_hi SS
     - setup
     - output port
     - cu_vld
     - 1
     - -64.4
     - ``u_drift.cu_vld$_SDFF_PP0_/QN to cu_vld``
   * - func_hi SS
     - setup
     - output port
     - cu_shoff
     - 4
     - -64.4
     - ``u_sweep.shadow_offset[2]$_SDFFE_PP0P_/QN to cu_shoff[2]``
   * - func_hi SS
     - setup
     - output port
     - cu_rate
     - 1
     - -63.1
     - ``u_rate_seq.rate_out$_SDFFE_PP1P_/QN to cu_rate``
   * - func_hi SS
     - setup
     - output port
     - st_busy
     - 1
     - -63.1
     - ``u_sweep.busy$_SDFFE_PP0P_/QN to st_busy``
   * - func_hi SS
     - setup
     - register path
     - u_flush_tx from u_lane_rst
     - 3
     - -58.9
     - ``u_lane_rst.rst_q[1]$_DFF_P_/QN to u_flush_tx.u_rptr_sync.stage_q[2]$_SDFF_PP0_/D``
   * - func_hi SS
     - setup
     - register path
     - u_cfg from u_ring_node
     - 4
     - -48.6
     - ``u_ring_node.u_far.lb_addr[1]$_DFFE_PP_/QN to u_cfg.lb_rdata[3]$_SDFF_PP0_/D``
   * - func_hi SS
     - setup
     - register path
     - u_align from u_rate_seq
     - 336
     - -44.4
     - ``u_rate_seq.rate_cur$_SDFFE_PP1P_/QN to u_align.aligned[142]$_DFF_P_/D``
   * - func_hi SS
     - setup
     - register path
     - u_drift from u_ring_node
     - 7
     - -43.5
     - ``u_ring_node.u_far.lb_addr[10]$_DFFE_PP_/QN to u_drift.lb_rdata[1]$_SDFF_PP0_/D``
   * - func_hi SS
     - setup
     - register path
     - u_drift from u_drift
     - 9
     - -37.4
     - ``u_drift.port_pin[2]$_SDFF_PP0_/QN to u_drift.port_code[5]$_DFF_P_/D``
   * - func_hi SS
     - setup
     - register path
     - u_monitor from u_sweep
     - 42
     - -37.1
     - ``u_sweep.window_offset[1]$_SDFFE_PP0P_/QN to u_monitor.g_slice[30].side_inc[1]$_SDFF_PP0_/D``
   * - func_hi SS
     - setup
     - register path
     - u_dqout from u_align
     - 1
     - -36.0
     - ``u_align.aligned[341]$_DFF_P_/QN to u_dqout.st_perr[2]$_SDFF_PP0_/D``
   * - func_hi SS
     - setup
     - register path
     - u_dqout from u_repair
     - 3
     - -32.3
     - ``u_repair.g_channel[0].g_lane[13].shift_two_q$_SDFF_PP0_/QN to u_dqout.st_perr[0]$_SDFF_PP0_/D``
   * - func_hi SS
     - setup
     - register path
     - u_sweep from u_sweep
     - 3
     - -20.2
     - ``u_sweep.valid_count[3]$_SDFFE_PP0P_/QN to u_sweep.shadow_offset[2]$_SDFFE_PP0P_/D``
   * - func_hi SS
     - setup
     - register path
     - u_cfg from u_lane_rst
     - 12
     - -15.2
     - ``u_lane_rst.rst_q[1]$_DFF_P_/QN to u_cfg.skew_hi[382]$_SDFFE_PP0P_/D``
   * - func_hi SS
     - setup
     - register path
     - u_monitor from u_monitor
     - 1
     - -10.4
     - ``u_monitor.g_slice[31].mismatch_inc[0]$_SDFF_PP0_/QN to u_monitor.g_slice[31].mismatch_count[11]$_SDFF_PP0_/D``
   * - func_hi SS
     - setup
     - register path
     - u_capture from u_lane_rst
     - 1
     - -6.0
     - ``u_lane_rst.rst_q[1]$_DFF_P_/QN to u_capture.vld_q$_SDFF_PP0_/D``
   * - func_hi SS
     - setup
     - register path
     - u_monitor from u_drift
     - 1
     - -2.2
     - ``u_drift.walk_index[0]$_SDFFE_PP0P_/QN to u_monitor.early_count[7]$_DFF_P_/D``
   * - func_hi SS
     - setup
     - register path
     - u_sweep from u_lane_rst
     - 1
     - -1.0
     - ``u_lane_rst.rst_q[1]$_DFF_P_/QN to u_sweep.valid_count[3]$_SDFFE_PP0P_/D``
   * - func_hi SS
     - setup
     - register path
     - u_monitor from u_capture
     - 1
     - -0.4
     - ``u_capture.main_q[596]$_DFF_P_/QN to u_monitor.g_slice[35].side_inc[0]$_SDFF_PP0_/D``
