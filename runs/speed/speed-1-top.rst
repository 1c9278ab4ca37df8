Top, failing endpoints
~~~~~~~~~~~~~~~~~~~~~~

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
     - 4608
     - -43.4
     - ``u_part5/dq_data[78] to dq_data_p5[78]``
   * - func_hi SS
     - setup
     - output port
     - cu_code
     - 56
     - -43.0
     - ``u_part4/cu_code[1] to cu_code_p4[1]``
   * - func_hi SS
     - setup
     - output port
     - st_hold
     - 16
     - -42.9
     - ``u_part3/st_hold[1] to st_hold_p3[1]``
   * - func_hi SS
     - setup
     - output port
     - cu_pin
     - 64
     - -42.5
     - ``u_part0/cu_pin[3] to cu_pin_p0[3]``
   * - func_hi SS
     - setup
     - output port
     - cu_shoff
     - 32
     - -42.1
     - ``u_part0/cu_shoff[0] to cu_shoff_p0[0]``
   * - func_hi SS
     - setup
     - output port
     - st_perr
     - 32
     - -42.0
     - ``u_part4/st_perr[1] to st_perr_p4[1]``
   * - func_hi SS
     - setup
     - output port
     - cu_vld
     - 8
     - -41.2
     - ``u_part0/cu_vld to cu_vld_p0``
   * - func_hi SS
     - setup
     - output port
     - dq_vld
     - 8
     - -41.1
     - ``u_part4/dq_vld to dq_vld_p4``
   * - func_hi SS
     - setup
     - output port
     - st_rate
     - 8
     - -41.0
     - ``u_part2/st_rate to st_rate_p2``
   * - func_hi SS
     - setup
     - output port
     - cu_rate
     - 8
     - -40.6
     - ``u_part1/cu_rate to cu_rate_p1``
   * - func_hi SS
     - setup
     - output port
     - st_busy
     - 8
     - -37.7
     - ``u_part2/st_busy to st_busy_p2``
   * - func_hi SS
     - setup
     - bounded crossing
     - partition pin fl_crst from u_ctl_rst_sync
     - 3
     - -30.9
     - ``u_ctl_rst_sync.rst_q[1]$_DFF_P_/QN to u_part7/fl_crst``
   * - func_hi SS
     - setup
     - bounded crossing
     - partition pin fl_rptr from u_rx0
     - 1
     - -18.1
     - ``u_rx0.fl_rptr[0]$_SDFFE_PP0P_/QN to u_part0/fl_rptr[0]``
   * - func_lo SS
     - setup
     - bounded crossing
     - partition pin fl_crst from u_ctl_rst_sync
     - 3
     - -30.9
     - ``u_ctl_rst_sync.rst_q[1]$_DFF_P_/QN to u_part7/fl_crst``
   * - func_lo SS
     - setup
     - bounded crossing
     - partition pin fl_rptr from u_rx0
     - 1
     - -18.1
     - ``u_rx0.fl_rptr[0]$_SDFFE_PP0P_/QN to u_part0/fl_rptr[0]``
