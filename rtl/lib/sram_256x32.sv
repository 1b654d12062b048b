// 256x32 SRAM macro, port 0 writes and port 1 reads
module sram_256x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_dout0;

  // chip selects are held inactive in scan mode
  logic write_select_n;
  logic read_select_n;

  assign write_select_n = !(write_enable && !scan_mode);
  assign read_select_n = !(read_enable && !scan_mode);

  // read data follows the falling edge after the read edge
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(write_select_n),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(write_address),
    .din0(write_data),
    .dout0(unused_dout0),
    .clk1(clk),
    .csb1(read_select_n),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
