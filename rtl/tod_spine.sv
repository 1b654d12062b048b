// Time-of-day spine from the north pins to the lane taps.
//
// The pin register takes tod, and a chain of registers carries it south through the column gap and out
// along each row to one ingress tap (west band) and one egress tap (column gap) that the row's two lanes
// share. Every tap sits exactly DEPTH registers behind the pin register, so we add DEPTH core cycles once
// at the entry and every ingress tap then reads the time of the current edge. The egress side has an
// entry of its own that adds one cycle less, because the correction stage captures its tap one cycle
// after the egress event and needs the time of that earlier edge.
module tod_spine
  import oboe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                core_clk,
  input  logic [63:0]         tod,
  output logic [64*LANES-1:0] tod_ingress,
  output logic [64*LANES-1:0] tod_egress
);

  // entry, row branch, tap
  localparam int DEPTH = 3;
  localparam int ROWS = (LANES + 1) / 2;
  localparam logic [63:0] COMPENSATION = TOD_CYCLE * DEPTH;
  localparam logic [63:0] EGRESS_COMPENSATION = COMPENSATION - TOD_CYCLE;

  logic [63:0]        pin_q;
  logic [63:0]        entry_q;
  logic [63:0]        egress_entry_q;
  logic [64*ROWS-1:0] west_q;
  logic [64*ROWS-1:0] east_q;
  logic [64*ROWS-1:0] ingress_q;
  logic [64*ROWS-1:0] egress_q;

  always_ff @(posedge core_clk) begin
    pin_q <= tod;
    entry_q <= pin_q + COMPENSATION;
    egress_entry_q <= pin_q + EGRESS_COMPENSATION;
  end

  // branch and taps of each row
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    always_ff @(posedge core_clk) begin
      west_q[64*r +: 64] <= entry_q;
      east_q[64*r +: 64] <= egress_entry_q;
      ingress_q[64*r +: 64] <= west_q[64*r +: 64];
      egress_q[64*r +: 64] <= east_q[64*r +: 64];
    end
  end

  // lanes 2r and 2r+1 read the taps of row r
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign tod_ingress[64*i +: 64] = ingress_q[64*(i/2) +: 64];
    assign tod_egress[64*i +: 64] = egress_q[64*(i/2) +: 64];
  end

endmodule
