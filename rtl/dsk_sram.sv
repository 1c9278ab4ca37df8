// Histogram SRAM, one 256 x 64 macro
// The macro's clock pin draws its energy on every edge, whether the macro is enabled or not, so the
// clock reaches it only in the cycles in which it is enabled: the clock gate passes the edge on which
// ce is sampled, and the macro sees the same accesses as with a free clock.
module dsk_sram (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  dsk_icg u_icg (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram_256x64 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
