// Code-group synchronization of one lane, after IEEE 802.3 clause 36, on the parser's decoded
// characters.
//
// Each word steps the state twice, character 0 as the even code group and character 1 as the
// odd one. Acquisition needs three commas in character 0, each followed by valid data, with no
// bad code group between them. Once synchronized, every bad code group drops a level and four
// good ones in a row win one back, and a bad code group at level 4 or an offset move loses
// synchronization.
module lane_sync (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       lane_clear,
  input  logic [6:0] code0,
  input  logic [6:0] code1,
  input  logic [8:0] char0,
  input  logic [8:0] char1,
  input  logic       word_valid,
  input  logic       word_moved,
  output logic       synced,
  output logic       synced_next
);

  import oboe_pkg::*;

  localparam logic [1:0] STATE_LOSS = 2'd0;
  localparam logic [1:0] STATE_COMMA = 2'd1;
  localparam logic [1:0] STATE_ACQUIRE = 2'd2;
  localparam logic [1:0] STATE_SYNCED = 2'd3;

  // Character classes. A code group with the comma pattern in bits abcdeif decodes as K28.1,
  // K28.5 or K28.7 unless it is a code error, so the pattern is registered from the FIFO word
  // beside the parser's stage 1, and the error test uses the decoded characters. As in clause
  // 36, the first comma after a loss counts by its pattern alone, since the running disparity
  // may still follow the old offset.
  logic comma0_q;
  logic comma1_q;

  always_ff @(posedge core_clk) begin
    comma0_q <= (code0 == 7'b1111100) || (code0 == 7'b0000011);
    comma1_q <= (code1 == 7'b1111100) || (code1 == 7'b0000011);
  end

  typedef struct packed {
    logic pattern;
    logic comma;
    logic bad;
    logic data;
  } group_class_t;

  group_class_t class0;
  group_class_t class1;
  logic         error0;
  logic         error1;

  assign error0 = (char0 == CHAR_ERROR);
  assign error1 = (char1 == CHAR_ERROR);
  assign class0 = '{pattern: comma0_q, comma: comma0_q && !error0, bad: error0, data: !char0[8]};
  assign class1 = '{pattern: comma1_q, comma: comma1_q && !error1, bad: error1 || comma1_q, data: !char1[8]};

  // One code group: {state, count, good}. The count is the comma number less one while
  // acquiring, and the level less one once synchronized.
  function automatic logic [5:0] sync_step(input logic [5:0] current, input group_class_t group,
                                           input logic odd);
    logic [1:0] state;
    logic [1:0] count;
    logic [1:0] good;

    {state, count, good} = current;
    unique case (state)
      STATE_LOSS: begin
        if (group.pattern && !odd) begin
          return {STATE_COMMA, 2'd0, 2'd0};
        end
        return {STATE_LOSS, 2'd0, 2'd0};
      end
      STATE_COMMA: begin
        if (!group.data) begin
          return {STATE_LOSS, 2'd0, 2'd0};
        end else if (count == 2'd2) begin
          return {STATE_SYNCED, 2'd0, 2'd0};
        end
        return {STATE_ACQUIRE, count, 2'd0};
      end
      STATE_ACQUIRE: begin
        if (group.bad) begin
          return {STATE_LOSS, 2'd0, 2'd0};
        end else if (group.comma && !odd) begin
          return {STATE_COMMA, count + 2'd1, 2'd0};
        end
        return current;
      end
      default: begin
        if (group.bad) begin
          if (count == 2'd3) begin
            return {STATE_LOSS, 2'd0, 2'd0};
          end
          return {STATE_SYNCED, count + 2'd1, 2'd0};
        end else if (count == 2'd0) begin
          return current;
        end else if (good == 2'd3) begin
          return {STATE_SYNCED, count - 2'd1, 2'd0};
        end
        return {STATE_SYNCED, count, good + 2'd1};
      end
    endcase
  endfunction

  logic [5:0] current_q;
  logic [5:0] start;
  logic [5:0] middle;
  logic [5:0] next;

  assign start = word_moved ? {STATE_LOSS, 2'd0, 2'd0} : current_q;
  assign middle = sync_step(start, class0, 1'b0);
  assign next = sync_step(middle, class1, 1'b1);

  // The synchronized flag has a register of its own, and its next value goes out for the lane hold
  assign synced_next = !lane_clear && (word_valid ? next[5:4] == STATE_SYNCED : synced);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_q <= {STATE_LOSS, 2'd0, 2'd0};
      synced <= 1'b0;
    end else begin
      synced <= synced_next;
      if (lane_clear) begin
        current_q <= {STATE_LOSS, 2'd0, 2'd0};
      end else if (word_valid) begin
        current_q <= next;
      end
    end
  end

endmodule
