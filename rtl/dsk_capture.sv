// Input register stage R1
// The monitor reads the shadow samples of one pin group at a time, so each group's shadow registers
// sit behind a clock gate of their own that opens only for the cycles in which the monitor reads that
// group. The sweep sets the group of the next cycle's word one cycle ahead (pin_group_next), which is
// the cycle in which the gate must open for the registers to hold that word.
module dsk_capture
  import dsk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic [1:0]             pin_group_next,
  input  logic [SAMPLE_BITS-1:0] phy_main,
  input  logic [SAMPLE_BITS-1:0] phy_shdw,
  input  logic                   phy_vld,
  input  logic [NCHANNEL-1:0]    phy_wperr,
  input  logic                   phy_halted,
  output logic [SAMPLE_BITS-1:0] main_q,
  output logic [SAMPLE_BITS-1:0] shdw_q,
  output logic                   vld_q,
  output logic [NCHANNEL-1:0]    wperr_q,
  output logic                   halted_q
);

  localparam int GROUP_BITS = UI * MON_SLICES;

  // Samples
  always_ff @(posedge clk) begin
    main_q <= phy_main;
  end

  for (genvar g = 0; g < NGROUP; g++) begin : g_shdw
    logic shdw_clk;

    dsk_icg u_shdw_icg (
      .clk     (clk),
      .en      (pin_group_next == 2'(g)),
      .test_en (test_en),
      .gclk    (shdw_clk)
    );

    always_ff @(posedge shdw_clk) begin
      shdw_q[GROUP_BITS * g +: GROUP_BITS] <= phy_shdw[GROUP_BITS * g +: GROUP_BITS];
    end
  end

  // Qualifiers
  always_ff @(posedge clk) begin
    if (rst) begin
      vld_q    <= 1'b0;
      wperr_q  <= '0;
      halted_q <= 1'b0;
    end else begin
      vld_q    <= phy_vld;
      wperr_q  <= phy_wperr;
      halted_q <= phy_halted;
    end
  end

endmodule
