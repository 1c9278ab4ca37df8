// Partition configuration and status registers, and the per-rate skew tables
module dsk_cfg
  import dsk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,
  input  logic                      lb_req,
  input  logic                      lb_we,
  input  logic [15:0]               lb_addr,
  input  logic [15:0]               lb_wdata,
  output logic [15:0]               lb_rdata,
  output logic                      sweep_run,
  output logic                      drift_en,
  output logic [DWELL_BITS-1:0]     dwell,
  output logic [LEAD_BITS-1:0]      lead,
  output logic [DRIFT_K_BITS-1:0]   drift_k,
  output logic [DRIFT_THR_BITS-1:0] drift_thr,
  output logic [15:0]               repair0,
  output logic [15:0]               repair1,
  output logic                      repair_load,
  input  logic                      rate_cur,
  output logic [SAMPLE_BITS-1:0]    skew,
  input  logic                      rate_status,
  input  logic                      st_busy,
  input  logic [1:0]                st_hold,
  input  logic                      rate_busy,
  input  logic [3:0]                window_offset,
  input  logic [1:0]                window_group,
  input  logic                      overrun_set
);

  logic [NPIN-1:0][SKEW_BITS-1:0] skew_hi;
  logic [NPIN-1:0][SKEW_BITS-1:0] skew_lo;
  logic                 overrun;

  // Address decode
  logic       register_page;
  logic       skew_page;
  logic       skew_rate;
  logic [7:0] skew_pin;
  logic       write;
  logic       read;

  assign register_page = (lb_addr[15:8] == ADDR_CTRL[15:8]);
  assign skew_page = ((lb_addr[15:8] == ADDR_SKEW_HI[15:8]) || (lb_addr[15:8] == ADDR_SKEW_LO[15:8])) && (lb_addr[7:0] < 8'(NPIN));
  assign skew_rate = (lb_addr[15:8] == ADDR_SKEW_HI[15:8]);
  assign skew_pin = lb_addr[7:0];
  assign write = lb_req && lb_we;
  assign read = lb_req && !lb_we;

  // Register clock gates
  // The control registers and each rate's skew table load only on a ring write to their page, so they
  // sit behind one gate each and stop in every other cycle.
  logic control_clk;
  logic skew_hi_clk;
  logic skew_lo_clk;

  dsk_icg u_control_icg (
    .clk     (clk),
    .en      (rst || (write && register_page)),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  dsk_icg u_skew_hi_icg (
    .clk     (clk),
    .en      (rst || (write && skew_page && skew_rate)),
    .test_en (test_en),
    .gclk    (skew_hi_clk)
  );

  dsk_icg u_skew_lo_icg (
    .clk     (clk),
    .en      (rst || (write && skew_page && !skew_rate)),
    .test_en (test_en),
    .gclk    (skew_lo_clk)
  );

  // Control registers
  always_ff @(posedge control_clk) begin
    if (rst) begin
      sweep_run <= 1'b0;
      drift_en <= 1'b0;
      dwell <= DWELL_BITS'(DWELL_MIN);
      lead <= '0;
      drift_k <= '0;
      drift_thr <= '0;
      repair0 <= 16'd0;
      repair1 <= 16'd0;
    end else if (write && register_page) begin
      case (lb_addr[7:0])
        ADDR_CTRL[7:0]: begin
          sweep_run <= lb_wdata[0];
          drift_en <= lb_wdata[1];
        end
        ADDR_DWELL[7:0]: begin
          dwell <= (lb_wdata[DWELL_BITS-1:0] < DWELL_BITS'(DWELL_MIN)) ? DWELL_BITS'(DWELL_MIN) : lb_wdata[DWELL_BITS-1:0];
        end
        ADDR_LEAD[7:0]: begin
          lead <= lb_wdata[LEAD_BITS-1:0];
        end
        ADDR_DRIFT_K[7:0]: begin
          drift_k <= lb_wdata[DRIFT_K_BITS-1:0];
        end
        ADDR_DRIFT_THR[7:0]: begin
          drift_thr <= lb_wdata[DRIFT_THR_BITS-1:0];
        end
        ADDR_REPAIR0[7:0]: begin
          repair0 <= lb_wdata;
        end
        ADDR_REPAIR1[7:0]: begin
          repair1 <= lb_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // Repair map load
  // The repair decode registers follow the map one cycle late, so their gate opens in the cycle after
  // a map write.
  always_ff @(posedge clk) begin
    if (rst) begin
      repair_load <= 1'b0;
    end else begin
      repair_load <= write && register_page && ((lb_addr[7:0] == ADDR_REPAIR0[7:0]) || (lb_addr[7:0] == ADDR_REPAIR1[7:0]));
    end
  end

  // Flush overrun, sticky, write 1 to clear
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else if (overrun_set) begin
      overrun <= 1'b1;
    end else if (write && register_page && (lb_addr[7:0] == ADDR_STATUS[7:0]) && lb_wdata[4]) begin
      overrun <= 1'b0;
    end
  end

  // Skew tables
  always_ff @(posedge skew_hi_clk) begin
    if (rst) begin
      skew_hi <= '0;
    end else begin
      for (int p = 0; p < NPIN; p++) begin
        if (write && skew_page && skew_rate && (skew_pin == 8'(p))) begin
          skew_hi[p] <= lb_wdata[SKEW_BITS-1:0];
        end
      end
    end
  end

  always_ff @(posedge skew_lo_clk) begin
    if (rst) begin
      skew_lo <= '0;
    end else begin
      for (int p = 0; p < NPIN; p++) begin
        if (write && skew_page && !skew_rate && (skew_pin == 8'(p))) begin
          skew_lo[p] <= lb_wdata[SKEW_BITS-1:0];
        end
      end
    end
  end

  assign skew = rate_cur ? skew_hi : skew_lo;

  // Read data
  logic [15:0] register_data;

  always_comb begin
    register_data = 16'd0;
    case (lb_addr[7:0])
      ADDR_CTRL[7:0]: begin
        register_data = {14'd0, drift_en, sweep_run};
      end
      ADDR_DWELL[7:0]: begin
        register_data = 16'(dwell);
      end
      ADDR_LEAD[7:0]: begin
        register_data = 16'(lead);
      end
      ADDR_DRIFT_K[7:0]: begin
        register_data = 16'(drift_k);
      end
      ADDR_DRIFT_THR[7:0]: begin
        register_data = 16'(drift_thr);
      end
      ADDR_REPAIR0[7:0]: begin
        register_data = repair0;
      end
      ADDR_REPAIR1[7:0]: begin
        register_data = repair1;
      end
      ADDR_STATUS[7:0]: begin
        register_data = {4'd0, rate_busy, window_group, window_offset, overrun, st_hold, st_busy, rate_status};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lb_rdata <= 16'd0;
    end else if (read && register_page) begin
      lb_rdata <= register_data;
    end else if (read && skew_page) begin
      lb_rdata <= {{(16 - SKEW_BITS){1'b0}}, skew_rate ? skew_hi[skew_pin] : skew_lo[skew_pin]};
    end else begin
      lb_rdata <= 16'd0;
    end
  end

endmodule
