// ODU0 slot counter: valid pattern, row, word and MFAS of the current core cycle
module odu_timing
  import oboe_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        enable,
  output logic        valid,
  output logic [1:0]  row,
  output logic [10:0] word,
  output logic        first,
  output logic [7:0]  mfas
);

  // Cycle c is valid when (c x 486) mod 625 < 486. We keep phase = (c x 486) mod 625 and note that
  // cycle c+1 is valid exactly when phase >= 139, which saves the compare on the next value.
  localparam int SKIP = ODU_CYCLE_PER - ODU_VALID_PER;

  logic [9:0]  phase_q;
  logic        valid_q;
  logic [10:0] word_q;
  logic [1:0]  row_q;
  logic        first_q;
  logic        row_end_q;
  logic [7:0]  mfas_q;
  logic        phase_high;

  assign phase_high = phase_q >= 10'(SKIP);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_q <= '0;
      valid_q <= 1'b1;
      word_q <= '0;
      row_q <= '0;
      first_q <= 1'b1;
      row_end_q <= 1'b0;
      mfas_q <= '0;
    end else if (enable) begin
      phase_q <= phase_high ? phase_q - 10'(SKIP) : phase_q + 10'(ODU_VALID_PER);
      valid_q <= phase_high;

      // position of the current slot, or of the next valid one
      if (valid_q) begin
        if (row_end_q) begin
          word_q <= '0;
          row_q <= row_q + 2'd1;
          first_q <= row_q == 2'd3;
          if (row_q == 2'd3) begin
            mfas_q <= mfas_q + 8'd1;
          end
        end else begin
          word_q <= word_q + 11'd1;
          first_q <= 1'b0;
        end
        row_end_q <= word_q == 11'(ODU_ROW_WORDS - 2);
      end
    end
  end

  assign valid = valid_q;
  assign row = row_q;
  assign word = word_q;
  assign first = first_q;
  assign mfas = mfas_q;

endmodule
