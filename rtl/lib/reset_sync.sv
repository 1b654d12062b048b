// Reset synchronizer: asserts at once, releases on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // in scan mode the reset pin drives the domain directly
  sky130_fd_sc_hd__mux2_2 u_bypass (
    .A0(stage_q[1]),
    .A1(rst_in_n),
    .S(scan_mode),
    .X(rst_out_n)
  );

endmodule
