// Lane repair of both channels. The repair map names up to two failed pins per channel, and lane l
// of a channel takes the l-th pin of that channel that has not failed, so each lane reads its own pin
// or one of the next two. The shift of every lane is decoded from the map into registers, which load
// only in the cycle after a map write, and the lane mux itself is combinational from the aligned data
// into the output register stage.
module dsk_repair
  import dsk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic                   repair_load,
  input  logic [15:0]            repair0,
  input  logic [15:0]            repair1,
  input  logic [SAMPLE_BITS-1:0] aligned,
  output logic [LANE_BITS-1:0]   lanes
);

  logic [NCHANNEL-1:0][15:0] repair_map;
  logic                      shift_clk;

  // Decode clock gate
  dsk_icg u_shift_icg (
    .clk     (clk),
    .en      (rst || repair_load),
    .test_en (test_en),
    .gclk    (shift_clk)
  );

  assign repair_map[0] = repair0;
  assign repair_map[1] = repair1;

  for (genvar channel = 0; channel < NCHANNEL; channel++) begin : g_channel
    logic [6:0] pin_a;
    logic [6:0] pin_b;
    logic       failed_a;
    logic       failed_b;
    logic       failed_two;

    // Failed pins
    assign pin_a = repair_map[channel][6:0];
    assign failed_a = repair_map[channel][7];
    assign pin_b = repair_map[channel][14:8];
    assign failed_b = repair_map[channel][15];
    assign failed_two = failed_a & failed_b & (pin_a != pin_b);

    for (genvar lane = 0; lane < CHANNEL_LANES; lane++) begin : g_lane
      localparam int PIN = CHANNEL_PINS * channel + lane;

      logic shift_one;
      logic shift_two;
      logic shift_one_q;
      logic shift_two_q;

      // Lane l moves up by one when a failed pin is at or below l, and by two when both distinct
      // failed pins are at or below l + 1. Pin numbers above 75 never match, so they repair nothing.
      assign shift_one = (failed_a & (pin_a <= 7'(lane))) | (failed_b & (pin_b <= 7'(lane)));
      assign shift_two = failed_two & (pin_a <= 7'(lane + 1)) & (pin_b <= 7'(lane + 1));

      always_ff @(posedge shift_clk) begin
        if (rst) begin
          shift_one_q <= 1'b0;
          shift_two_q <= 1'b0;
        end else begin
          shift_one_q <= shift_one;
          shift_two_q <= shift_two;
        end
      end

      // Lane mux
      always_comb begin
        if (shift_two_q) begin
          lanes[UI*(CHANNEL_LANES*channel + lane) +: UI] = aligned[UI*(PIN + 2) +: UI];
        end else if (shift_one_q) begin
          lanes[UI*(CHANNEL_LANES*channel + lane) +: UI] = aligned[UI*(PIN + 1) +: UI];
        end else begin
          lanes[UI*(CHANNEL_LANES*channel + lane) +: UI] = aligned[UI*PIN +: UI];
        end
      end
    end
  end

endmodule
