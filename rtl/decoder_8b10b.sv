// 8B/10B decoder for one code group; code errors decode as CHAR_ERROR
module decoder_8b10b (
  input  logic [9:0] code,
  input  logic       disparity_in,
  output logic [8:0] character,
  output logic       disparity_out
);

  import oboe_pkg::*;

  // 5b/6b columns: {valid at negative, valid at positive, EDCBA}
  logic [6:0] six_entry;

  always_comb begin
    unique case (code[5:0])
      6'd5: six_entry = {1'b0, 1'b1, 5'd15};
      6'd6: six_entry = {1'b0, 1'b1, 5'd0};
      6'd7: six_entry = {1'b1, 1'b0, 5'd7};
      6'd9: six_entry = {1'b0, 1'b1, 5'd16};
      6'd10: six_entry = {1'b0, 1'b1, 5'd31};
      6'd11: six_entry = {1'b1, 1'b1, 5'd11};
      6'd12: six_entry = {1'b0, 1'b1, 5'd24};
      6'd13: six_entry = {1'b1, 1'b1, 5'd13};
      6'd14: six_entry = {1'b1, 1'b1, 5'd14};
      6'd17: six_entry = {1'b0, 1'b1, 5'd1};
      6'd18: six_entry = {1'b0, 1'b1, 5'd2};
      6'd19: six_entry = {1'b1, 1'b1, 5'd19};
      6'd20: six_entry = {1'b0, 1'b1, 5'd4};
      6'd21: six_entry = {1'b1, 1'b1, 5'd21};
      6'd22: six_entry = {1'b1, 1'b1, 5'd22};
      6'd23: six_entry = {1'b1, 1'b0, 5'd23};
      6'd24: six_entry = {1'b0, 1'b1, 5'd8};
      6'd25: six_entry = {1'b1, 1'b1, 5'd25};
      6'd26: six_entry = {1'b1, 1'b1, 5'd26};
      6'd27: six_entry = {1'b1, 1'b0, 5'd27};
      6'd28: six_entry = {1'b1, 1'b1, 5'd28};
      6'd29: six_entry = {1'b1, 1'b0, 5'd29};
      6'd30: six_entry = {1'b1, 1'b0, 5'd30};
      6'd33: six_entry = {1'b0, 1'b1, 5'd30};
      6'd34: six_entry = {1'b0, 1'b1, 5'd29};
      6'd35: six_entry = {1'b1, 1'b1, 5'd3};
      6'd36: six_entry = {1'b0, 1'b1, 5'd27};
      6'd37: six_entry = {1'b1, 1'b1, 5'd5};
      6'd38: six_entry = {1'b1, 1'b1, 5'd6};
      6'd39: six_entry = {1'b1, 1'b0, 5'd8};
      6'd40: six_entry = {1'b0, 1'b1, 5'd23};
      6'd41: six_entry = {1'b1, 1'b1, 5'd9};
      6'd42: six_entry = {1'b1, 1'b1, 5'd10};
      6'd43: six_entry = {1'b1, 1'b0, 5'd4};
      6'd44: six_entry = {1'b1, 1'b1, 5'd12};
      6'd45: six_entry = {1'b1, 1'b0, 5'd2};
      6'd46: six_entry = {1'b1, 1'b0, 5'd1};
      6'd49: six_entry = {1'b1, 1'b1, 5'd17};
      6'd50: six_entry = {1'b1, 1'b1, 5'd18};
      6'd51: six_entry = {1'b1, 1'b0, 5'd24};
      6'd52: six_entry = {1'b1, 1'b1, 5'd20};
      6'd53: six_entry = {1'b1, 1'b0, 5'd31};
      6'd54: six_entry = {1'b1, 1'b0, 5'd16};
      6'd56: six_entry = {1'b0, 1'b1, 5'd7};
      6'd57: six_entry = {1'b1, 1'b0, 5'd0};
      6'd58: six_entry = {1'b1, 1'b0, 5'd15};
      default: six_entry = 7'd0;
    endcase
  end

  // 3b/4b columns: {valid at negative, valid at positive, alternate 7, HGF}
  logic [5:0] four_entry;

  always_comb begin
    unique case (code[9:6])
      4'd1: four_entry = {1'b0, 1'b1, 1'b1, 3'd7};
      4'd2: four_entry = {1'b0, 1'b1, 1'b0, 3'd0};
      4'd3: four_entry = {1'b1, 1'b0, 1'b0, 3'd3};
      4'd4: four_entry = {1'b0, 1'b1, 1'b0, 3'd4};
      4'd5: four_entry = {1'b1, 1'b1, 1'b0, 3'd5};
      4'd6: four_entry = {1'b1, 1'b1, 1'b0, 3'd6};
      4'd7: four_entry = {1'b1, 1'b0, 1'b0, 3'd7};
      4'd8: four_entry = {1'b0, 1'b1, 1'b0, 3'd7};
      4'd9: four_entry = {1'b1, 1'b1, 1'b0, 3'd1};
      4'd10: four_entry = {1'b1, 1'b1, 1'b0, 3'd2};
      4'd11: four_entry = {1'b1, 1'b0, 1'b0, 3'd4};
      4'd12: four_entry = {1'b0, 1'b1, 1'b0, 3'd3};
      4'd13: four_entry = {1'b1, 1'b0, 1'b0, 3'd0};
      4'd14: four_entry = {1'b1, 1'b0, 1'b1, 3'd7};
      default: four_entry = 6'd0;
    endcase
  end

  // K28 4b part, taken as sent after 001111 and inverted after 110000
  logic [3:0] k28_bits;
  logic [3:0] k28_entry;

  assign k28_bits = code[0] ? ~code[9:6] : code[9:6];

  always_comb begin
    unique case (k28_bits)
      4'd1: k28_entry = {1'b1, 3'd7};
      4'd2: k28_entry = {1'b1, 3'd0};
      4'd4: k28_entry = {1'b1, 3'd4};
      4'd5: k28_entry = {1'b1, 3'd5};
      4'd6: k28_entry = {1'b1, 3'd6};
      4'd9: k28_entry = {1'b1, 3'd1};
      4'd10: k28_entry = {1'b1, 3'd2};
      4'd12: k28_entry = {1'b1, 3'd3};
      default: k28_entry = 4'd0;
    endcase
  end

  // disparity
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic [3:0] code_ones;
  logic       six_disparity;

  always_comb begin
    six_ones = 3'd0;
    for (int i = 0; i < 6; i++) begin
      six_ones = six_ones + 3'(code[i]);
    end
    four_ones = 3'd0;
    for (int i = 6; i < 10; i++) begin
      four_ones = four_ones + 3'(code[i]);
    end
  end

  assign code_ones = 4'(six_ones) + 4'(four_ones);
  assign six_disparity = (six_ones > 3'd3) || ((six_ones == 3'd3) && disparity_in);
  assign disparity_out = (code_ones > 4'd5) || ((code_ones == 4'd5) && disparity_in);

  // code group
  logic [4:0] low_bits;
  logic [2:0] high_bits;
  logic       six_valid;
  logic       four_valid;
  logic       is_k28;
  logic       needs_alternate;
  logic       k_seven;

  assign low_bits = six_entry[4:0];
  assign high_bits = four_entry[2:0];
  assign six_valid = disparity_in ? six_entry[5] : six_entry[6];
  assign four_valid = six_disparity ? four_entry[4] : four_entry[5];
  assign is_k28 = disparity_in ? (code[5:0] == 6'b000011) : (code[5:0] == 6'b111100);
  assign needs_alternate = six_disparity ? (low_bits == 5'd11 || low_bits == 5'd13 || low_bits == 5'd14)
                                         : (low_bits == 5'd17 || low_bits == 5'd18 || low_bits == 5'd20);
  assign k_seven = (low_bits == 5'd23 || low_bits == 5'd27 || low_bits == 5'd29 || low_bits == 5'd30);

  always_comb begin
    character = CHAR_ERROR;
    if (is_k28) begin
      if (k28_entry[3]) begin
        character = {1'b1, k28_entry[2:0], 5'd28};
      end
    end else if (six_valid && four_valid) begin
      if (high_bits != 3'd7 || (four_entry[3] == needs_alternate)) begin
        character = {1'b0, high_bits, low_bits};
      end else if (four_entry[3] && k_seven) begin
        character = {1'b1, 3'd7, low_bits};
      end
    end
  end

endmodule
