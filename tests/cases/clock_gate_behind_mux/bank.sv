// Two enable banks: one on the clock port, one behind the RTL's clock mux cell
module bank (
  input  logic        clk,
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic [31:0] data,
  output logic [31:0] direct_q,
  output logic [31:0] muxed_q
);

  logic clk_muxed;

  clock_mux u_mux (
    .clk_func(clk),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .clk_out(clk_muxed)
  );

  always_ff @(posedge clk) begin
    if (enable) direct_q <= data;
  end

  always_ff @(posedge clk_muxed) begin
    if (enable) muxed_q <= data;
  end

endmodule
