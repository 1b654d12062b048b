// Lane parser on core_clk: 8B/10B decode, frame following, tags and timestamp filing.
//
// Stage 1 decodes the two code groups of a FIFO word, stage 2 follows /S/, the SFD and the
// frame end and sorts the data bytes into the even and odd byte of a 16-bit pair, stage 3
// matches the Ethernet, IP, UDP and PTP fields and runs the CRC-32, and stage 4 writes the
// tagged word to the mapping buffer and computes the filed value. Every FIFO word leaves as
// one mapping-buffer word four cycles later, and stage 2 also pops the timestamp queue for
// each SFD mark. While the lane is not synchronized (lane_sync), the lane hold keeps stages 2 to
// 4 cleared but for the timestamp pops, so no frame starts and no word is written.
module lane_parser (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clear,
  input  logic        lane_hold,
  input  logic        scan_en,
  input  logic        resync,
  input  logic        ptp_enable,
  input  logic        word_valid,
  input  logic [9:0]  code0,
  input  logic [9:0]  code1,
  input  logic        sfd_mark,
  input  logic        word_moved,
  output logic        synced,
  output logic        synced_next,
  output logic        ts_pop,
  input  logic        ts_valid,
  input  logic [63:0] ts_value,
  output logic        write_valid,
  output logic [31:0] write_word,
  output logic        file_valid,
  output logic [4:0]  file_index,
  output logic [63:0] file_value,
  input  logic        file_ready,
  output logic [31:0] frames,
  output logic [15:0] bad_fcs,
  output logic [15:0] code_errors
);

  import oboe_pkg::*;

  localparam logic [31:0] CRC_RESIDUE = 32'hC704DD7B;
  localparam logic [15:0] PTP_EVENT_PORT = 16'd319;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? 32'h04C11DB7 : 32'h0);
    end
    return value;
  endfunction

  // stage 1, decode

  logic       disparity_q;
  logic       disparity_middle;
  logic       disparity_next;
  logic [8:0] decoded0;
  logic [8:0] decoded1;

  decoder_8b10b u_decoder0 (
    .code(code0),
    .disparity_in(disparity_q),
    .character(decoded0),
    .disparity_out(disparity_middle)
  );

  decoder_8b10b u_decoder1 (
    .code(code1),
    .disparity_in(disparity_middle),
    .character(decoded1),
    .disparity_out(disparity_next)
  );

  logic       s1_valid_q;
  logic       s1_mark_q;
  logic       s1_moved_q;
  logic [8:0] s1_char0_q;
  logic [8:0] s1_char1_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      disparity_q <= 1'b0;
      s1_valid_q <= 1'b0;
    end else if (lane_clear) begin
      disparity_q <= 1'b0;
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= word_valid;
      if (word_valid) begin
        disparity_q <= disparity_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    s1_mark_q <= sfd_mark;
    s1_moved_q <= word_moved;
    s1_char0_q <= decoded0;
    s1_char1_q <= decoded1;
  end

  // code-group synchronization, restarted by a lane reset and by a mapping stop (oboe_gmp)
  lane_sync u_sync (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_clear(lane_clear || resync),
    .code0(code0[6:0]),
    .code1(code1[6:0]),
    .char0(s1_char0_q),
    .char1(s1_char1_q),
    .word_valid(s1_valid_q),
    .word_moved(s1_moved_q),
    .synced(synced),
    .synced_next(synced_next)
  );

  // stage 2, frame following

  // character classes
  logic control0;
  logic control1;
  logic start0;
  logic start1;
  logic terminate0;
  logic terminate1;
  logic sfd0;
  logic sfd1;

  assign control0 = s1_char0_q[8];
  assign control1 = s1_char1_q[8];
  assign start0 = (s1_char0_q == CHAR_START);
  assign start1 = (s1_char1_q == CHAR_START);
  assign terminate0 = (s1_char0_q == CHAR_TERMINATE);
  assign terminate1 = (s1_char1_q == CHAR_TERMINATE);
  assign sfd0 = (s1_char0_q == CHAR_SFD);
  assign sfd1 = (s1_char1_q == CHAR_SFD);

  // frame state
  logic       in_frame_q;
  logic       searching_q;
  logic [2:0] search_count_q;
  logic       in_data_q;
  logic       odd_frame_q;
  logic [5:0] pair_count_q;

  // after character 0
  logic       end0;
  logic       found0;
  logic       data0;
  logic       in_frame_middle;
  logic       searching_middle;
  logic [2:0] search_count_middle;
  logic       in_data_middle;

  assign end0 = in_frame_q && control0;
  assign found0 = searching_q && sfd0;
  assign data0 = in_data_q && !control0;
  assign in_frame_middle = control0 ? start0 : in_frame_q;
  assign searching_middle = control0 ? start0 : (searching_q && !sfd0 && search_count_q != 3'd6);
  assign search_count_middle = control0 ? 3'd0 : search_count_q + 3'd1;
  assign in_data_middle = control0 ? 1'b0 : (in_data_q || found0);

  // after character 1
  logic       end1;
  logic       found1;
  logic       data1;
  logic       in_frame_next;
  logic       searching_next;
  logic [2:0] search_count_next;
  logic       in_data_next;

  assign end1 = in_frame_middle && control1;
  assign found1 = searching_middle && sfd1;
  assign data1 = in_data_middle && !control1;
  assign in_frame_next = control1 ? start1 : in_frame_middle;
  assign searching_next = control1 ? start1 : (searching_middle && !sfd1 && search_count_middle != 3'd6);
  assign search_count_next = control1 ? 3'd0 : search_count_middle + 3'd1;
  assign in_data_next = control1 ? 1'b0 : (in_data_middle || found1);

  // word summary
  logic       word_sof;
  logic       word_eof;
  logic       word_good_end;
  logic       odd_frame_next;
  logic       even_valid;
  logic       odd_valid;
  logic [5:0] even_pair;
  logic [5:0] pair_count_next;

  assign word_sof = found0 || found1;
  assign word_eof = end0 || end1;
  assign word_good_end = (end0 && in_data_q && terminate0) || (end1 && in_data_middle && terminate1);
  assign odd_frame_next = found0 || (odd_frame_q && !found1);
  assign even_valid = odd_frame_next ? data1 : data0;
  assign odd_valid = odd_frame_next ? data0 : data1;
  assign even_pair = word_sof ? 6'd0 : pair_count_q;
  assign pair_count_next = (even_pair == 6'd63) ? even_pair : even_pair + 6'(even_valid);

  // Timestamp pops. Each SFD mark pops four words later, or at the frame end when that comes
  // first. Two marks cannot pop in one cycle, so at a frame end only the oldest goes. A mark
  // loses its sof flag at the next SFD, so that the pop of an earlier frame's mark cannot stamp
  // a frame whose own SFD word had no mark.
  logic [3:0] mark_line_q;
  logic [3:0] mark_sof_q;
  logic [3:0] pending;
  logic [3:0] pending_sof;
  logic [3:0] popped;
  logic       pop_now;

  assign pending = {mark_line_q[2:0], s1_mark_q};
  assign pending_sof = {mark_sof_q[2:0] & {3{!word_sof}}, word_sof};

  always_comb begin
    popped = 4'd0;
    if (mark_line_q[3]) begin
      popped = 4'd0;
    end else if (word_eof) begin
      for (int i = 0; i < 4; i++) begin
        if (pending[i]) begin
          popped = 4'd1 << i;
        end
      end
    end
  end

  assign pop_now = mark_line_q[3] || (popped != 4'd0);

  // stage 2 registers
  logic       s2_valid_q;
  logic       s2_sof_q;
  logic       s2_eof_q;
  logic       s2_good_end_q;
  logic       s2_data0_q;
  logic       s2_data1_q;
  logic       s2_even_valid_q;
  logic       s2_odd_valid_q;
  logic       s2_odd_frame_q;
  logic [5:0] s2_even_pair_q;
  logic       s2_pop_q;
  logic       s2_pop_sof_q;
  logic [8:0] s2_char0_q;
  logic [8:0] s2_char1_q;
  logic [7:0] s2_even_byte_q;
  logic [7:0] s2_odd_byte_q;

  // The frame state follows the lane hold, and the timestamp pops only the lane clear, so that
  // marked words are popped and dropped while the lane is not synchronized.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_frame_q <= 1'b0;
      searching_q <= 1'b0;
      search_count_q <= 3'd0;
      in_data_q <= 1'b0;
      odd_frame_q <= 1'b0;
      pair_count_q <= 6'd0;
    end else if (lane_hold) begin
      in_frame_q <= 1'b0;
      searching_q <= 1'b0;
      search_count_q <= 3'd0;
      in_data_q <= 1'b0;
      odd_frame_q <= 1'b0;
      pair_count_q <= 6'd0;
    end else if (s1_valid_q) begin
      in_frame_q <= in_frame_next;
      searching_q <= searching_next;
      search_count_q <= search_count_next;
      in_data_q <= in_data_next;
      odd_frame_q <= odd_frame_next;
      pair_count_q <= pair_count_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mark_line_q <= 4'd0;
      mark_sof_q <= 4'd0;
      s2_valid_q <= 1'b0;
      s2_pop_q <= 1'b0;
    end else if (lane_clear) begin
      mark_line_q <= 4'd0;
      mark_sof_q <= 4'd0;
      s2_valid_q <= 1'b0;
      s2_pop_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_pop_q <= s1_valid_q && pop_now;
      if (s1_valid_q) begin
        mark_line_q <= pending & ~popped;
        mark_sof_q <= pending_sof & pending & ~popped;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    s2_sof_q <= word_sof;
    s2_eof_q <= word_eof;
    s2_good_end_q <= word_good_end;
    s2_data0_q <= data0;
    s2_data1_q <= data1;
    s2_even_valid_q <= even_valid;
    s2_odd_valid_q <= odd_valid;
    s2_odd_frame_q <= odd_frame_next;
    s2_even_pair_q <= even_pair;
    s2_pop_sof_q <= mark_line_q[3] ? (mark_sof_q[3] && !word_sof) : ((popped & pending_sof) != 4'd0);
    s2_char0_q <= s1_char0_q;
    s2_char1_q <= s1_char1_q;
    s2_even_byte_q <= odd_frame_next ? s1_char1_q[7:0] : s1_char0_q[7:0];
    s2_odd_byte_q <= odd_frame_next ? s1_char0_q[7:0] : s1_char1_q[7:0];
  end

  assign ts_pop = s2_valid_q && s2_pop_q;

  // stage 3, fields and CRC

  // The bytes of the SFD word belong to a frame whose fields have not been reset yet, so
  // they take part in no field match (in an odd frame that is only destination byte 0).
  logic        field_even;
  logic        field_odd;
  logic [7:0]  last_even_q;
  logic [15:0] pair_value;

  assign field_even = s2_valid_q && s2_even_valid_q && !s2_sof_q;
  assign field_odd = s2_valid_q && s2_odd_valid_q && !s2_sof_q;
  assign pair_value = {s2_odd_frame_q ? last_even_q : s2_even_byte_q, s2_odd_byte_q};

  // pair positions
  logic [1:0] vlan_count_q;
  logic [5:0] type_pair;
  logic [5:0] odd_pair;

  assign type_pair = 6'd6 + {3'd0, vlan_count_q, 1'b0};
  assign odd_pair = s2_even_pair_q - 6'(s2_odd_frame_q);

  logic at_type;
  logic at_version;
  logic at_fragment;
  logic at_protocol;

  assign at_type = field_odd && (odd_pair == type_pair);
  assign at_version = field_even && (s2_even_pair_q == type_pair + 6'd1);
  assign at_fragment = field_odd && (odd_pair == type_pair + 6'd4);
  assign at_protocol = field_odd && (odd_pair == type_pair + 6'd5);

  // UDP positions, counted in pairs from the UDP header
  logic               udp_active_q;
  logic signed [15:0] udp_pair_q;

  // An odd frame's odd byte belongs to the pair before, so the odd-byte positions below compare the
  // counter with the pair plus one there, which keeps a subtract out of the enable paths.
  logic [15:0] pair_bits;
  logic        field_odd_range;

  assign pair_bits = udp_pair_q;
  assign field_odd_range = s2_odd_frame_q ? (pair_bits[15:4] == 12'd0 && pair_bits[3:0] >= 4'd9 && pair_bits[3:0] <= 4'd12)
                                          : (pair_bits[15:2] == 14'd2);

  logic at_port;
  logic at_length;
  logic at_checksum;
  logic at_message_type;
  logic at_message_length;
  logic at_field_start;
  logic at_field_even;
  logic at_field_odd;
  logic at_field_last;
  logic [1:0] field_even_slot;
  logic [1:0] field_odd_slot;

  assign at_port = field_odd && udp_active_q && (udp_pair_q == (s2_odd_frame_q ? 16'sd2 : 16'sd1));
  assign at_length = field_odd && udp_active_q && (udp_pair_q == (s2_odd_frame_q ? 16'sd3 : 16'sd2));
  assign at_checksum = field_even && udp_active_q && (udp_pair_q == 16'sd3);
  assign at_message_type = field_even && udp_active_q && (udp_pair_q == 16'sd4);
  assign at_message_length = field_odd && udp_active_q && (udp_pair_q == (s2_odd_frame_q ? 16'sd6 : 16'sd5));
  assign at_field_start = field_even && udp_active_q && (udp_pair_q == 16'sd8);
  assign at_field_even = field_even && udp_active_q && (udp_pair_q[15:2] == 14'd2);
  assign at_field_odd = field_odd && udp_active_q && field_odd_range;
  assign at_field_last = at_field_odd && (pair_bits[1:0] == (s2_odd_frame_q ? 2'd0 : 2'd3));
  assign field_even_slot = udp_pair_q[1:0];
  assign field_odd_slot = pair_bits[1:0] - {1'b0, s2_odd_frame_q};

  // header flags
  logic        type_done_q;
  logic        type_ipv4_q;
  logic        type_ipv6_q;
  logic [3:0]  ip_version_q;
  logic [3:0]  header_words_q;
  logic        fragment_zero_q;
  logic        next_header_udp_q;
  logic        protocol_udp_q;
  logic        event_port_q;
  logic        event_message_q;
  logic [15:0] udp_length_q;
  logic [15:0] message_length_q;
  logic        ipv4_udp;
  logic        ipv6_udp;

  assign ipv4_udp = type_done_q && type_ipv4_q && ip_version_q == 4'd4 && header_words_q >= 4'd5
                 && protocol_udp_q && fragment_zero_q;
  assign ipv6_udp = type_done_q && type_ipv6_q && ip_version_q == 4'd6 && next_header_udp_q;

  // trailing octets, found in pairs from the UDP header
  logic [15:0] trail_pair_q;
  logic        trail_odd_q;
  logic        trail_room_q;
  logic        at_trail;

  assign at_trail = udp_active_q && (trail_odd_q ? (field_odd && udp_pair_q == trail_pair_q)
                                                 : (field_even && udp_pair_q == trail_pair_q));

  // frame timestamp and filing state
  logic [63:0] frame_ts_q;
  logic        frame_has_ts_q;
  logic        frame_cf_q;
  logic        field_open_q;
  logic [63:0] field_value_q;
  logic [4:0]  field_index_q;
  logic [4:0]  file_count_q;
  logic        tag_checksum;
  logic        tag_cf;
  logic        tag_trail;
  logic        field_close;

  assign tag_checksum = at_checksum && ipv4_udp && event_port_q;
  // Over IPv6 only a message with the Annex E octets is corrected, because only they keep the UDP
  // checksum valid. The octets must start at least eight bytes after correctionField (UDP length 34),
  // so that the correction stage has summed the new field before they arrive. trail_room_q settles two
  // cycles after messageLength, no later than the word that holds correctionField byte 0.
  assign tag_cf = at_field_start && (ipv4_udp || (ipv6_udp && trail_room_q)) && event_port_q && event_message_q
               && frame_has_ts_q && ptp_enable;
  assign tag_trail = at_trail && frame_cf_q && ipv6_udp && trail_room_q;
  assign field_close = (field_open_q || tag_cf) && (at_field_last || (s2_valid_q && s2_eof_q));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vlan_count_q <= 2'd0;
      type_done_q <= 1'b0;
      udp_active_q <= 1'b0;
      frame_has_ts_q <= 1'b0;
      frame_cf_q <= 1'b0;
      field_open_q <= 1'b0;
      file_count_q <= 5'd0;
    end else if (lane_hold) begin
      vlan_count_q <= 2'd0;
      type_done_q <= 1'b0;
      udp_active_q <= 1'b0;
      frame_has_ts_q <= 1'b0;
      frame_cf_q <= 1'b0;
      field_open_q <= 1'b0;
      file_count_q <= 5'd0;
    end else if (s2_valid_q) begin
      if (s2_sof_q) begin
        vlan_count_q <= 2'd0;
        type_done_q <= 1'b0;
        udp_active_q <= 1'b0;
        frame_has_ts_q <= 1'b0;
        frame_cf_q <= 1'b0;
      end

      // type and VLAN tags
      if (at_type && !type_done_q) begin
        if ((pair_value == 16'h8100 || pair_value == 16'h88A8) && vlan_count_q != 2'd2) begin
          vlan_count_q <= vlan_count_q + 2'd1;
        end else begin
          type_done_q <= 1'b1;
        end
      end

      // UDP pair counter, restarted at every IP version byte candidate
      if (at_version) begin
        udp_active_q <= 1'b1;
      end

      if (s2_pop_q && s2_pop_sof_q) begin
        frame_has_ts_q <= ts_valid;
      end

      if (tag_cf) begin
        frame_cf_q <= 1'b1;
        file_count_q <= file_count_q + 5'd1;
      end

      if (field_close) begin
        field_open_q <= 1'b0;
      end else if (tag_cf) begin
        field_open_q <= 1'b1;
      end
    end
  end

  // UDP pair counter
  always_ff @(posedge core_clk) begin
    if (s2_valid_q) begin
      if (at_version) begin
        udp_pair_q <= (s2_even_byte_q[7:4] == 4'd4) ? 16'sd1 - 16'({s2_even_byte_q[3:0], 1'b0})
                                                      : -16'sd19;
      end else if (field_even && udp_pair_q != 16'sh7FFF) begin
        udp_pair_q <= udp_pair_q + 16'sd1;
      end
    end
  end

  // captured fields
  always_ff @(posedge core_clk) begin
    if (s2_valid_q && s2_even_valid_q) begin
      last_even_q <= s2_even_byte_q;
    end

    if (at_type) begin
      type_ipv4_q <= (pair_value == 16'h0800);
      type_ipv6_q <= (pair_value == 16'h86DD);
    end

    if (at_version) begin
      ip_version_q <= s2_even_byte_q[7:4];
      header_words_q <= s2_even_byte_q[3:0];
    end

    if (at_fragment) begin
      fragment_zero_q <= (pair_value[12:0] == 13'd0);
      next_header_udp_q <= (pair_value[15:8] == 8'd17);
    end

    if (at_protocol) begin
      protocol_udp_q <= (s2_odd_byte_q == 8'd17);
    end

    if (at_port) begin
      event_port_q <= (pair_value == PTP_EVENT_PORT);
    end

    if (at_length) begin
      udp_length_q <= pair_value;
    end

    if (at_message_type) begin
      event_message_q <= (s2_even_byte_q[3:0] <= 4'd3);
    end

    if (at_message_length) begin
      message_length_q <= pair_value;
    end

    if (s2_valid_q && s2_pop_q && s2_pop_sof_q) begin
      frame_ts_q <= ts_value;
    end

  end

  // correctionField as it passes
  logic field_load;
  logic field_clock;

  assign field_load = tag_cf || (field_open_q && (at_field_even || at_field_odd));

  clock_gate u_field_gate (
    .clk(core_clk),
    .enable(field_load),
    .scan_en(scan_en),
    .clk_gated(field_clock)
  );

  always_ff @(posedge field_clock) begin
    if (tag_cf) begin
      field_value_q <= {s2_even_byte_q, at_field_odd ? s2_odd_byte_q : 8'd0, 48'd0};
      field_index_q <= file_count_q;
    end else if (field_open_q) begin
      if (at_field_even) begin
        case (field_even_slot)
          2'd0: field_value_q[63:56] <= s2_even_byte_q;
          2'd1: field_value_q[47:40] <= s2_even_byte_q;
          2'd2: field_value_q[31:24] <= s2_even_byte_q;
          default: field_value_q[15:8] <= s2_even_byte_q;
        endcase
      end
      if (at_field_odd) begin
        case (field_odd_slot)
          2'd0: field_value_q[55:48] <= s2_odd_byte_q;
          2'd1: field_value_q[39:32] <= s2_odd_byte_q;
          2'd2: field_value_q[23:16] <= s2_odd_byte_q;
          default: field_value_q[7:0] <= s2_odd_byte_q;
        endcase
      end
    end
  end

  // The trailing octets start at UDP offset length - 2, so their pair is length / 2 - 1,
  // one pair later in an odd frame when the offset itself is odd. We compute it from the
  // registered length in its own cycle, long before the UDP payload ends.
  always_ff @(posedge core_clk) begin
    trail_odd_q <= udp_length_q[0];
    trail_pair_q <= {1'b0, udp_length_q[15:1]} - 16'(!(udp_length_q[0] && s2_odd_frame_q));
    trail_room_q <= ({1'b0, udp_length_q} >= {1'b0, message_length_q} + 17'd10) && udp_length_q >= 16'd34;
  end

  // CRC
  logic [31:0] crc_q;
  logic [31:0] crc_start;
  logic [31:0] crc_middle;
  logic [31:0] crc_next;

  assign crc_start = s2_sof_q ? 32'hFFFFFFFF : crc_q;
  assign crc_middle = s2_data0_q ? crc_byte(crc_start, s2_char0_q[7:0]) : crc_start;
  assign crc_next = s2_data1_q ? crc_byte(crc_middle, s2_char1_q[7:0]) : crc_middle;

  always_ff @(posedge core_clk) begin
    if (s2_valid_q) begin
      crc_q <= crc_next;
    end
  end

  // stage 3 registers
  logic       s3_valid_q;
  logic       s3_sof_q;
  logic       s3_eof_q;
  logic       s3_good_end_q;
  logic       s3_checksum_q;
  logic       s3_cf_q;
  logic       s3_trail_q;
  logic [4:0] s3_index_q;
  logic       s3_file_q;
  logic [8:0] s3_char0_q;
  logic [8:0] s3_char1_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s3_valid_q <= 1'b0;
      s3_file_q <= 1'b0;
    end else if (lane_hold) begin
      s3_valid_q <= 1'b0;
      s3_file_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
      s3_file_q <= s2_valid_q && field_close;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_sof_q <= s2_sof_q;
    s3_eof_q <= s2_eof_q;
    s3_good_end_q <= s2_good_end_q;
    s3_checksum_q <= tag_checksum;
    s3_cf_q <= tag_cf;
    s3_trail_q <= tag_trail;
    s3_index_q <= tag_cf ? file_count_q : 5'd0;
    s3_char0_q <= s2_char0_q;
    s3_char1_q <= s2_char1_q;
  end

  // stage 4, mapping-buffer word and filing

  logic bad_frame;

  assign bad_frame = s3_good_end_q && (crc_q != CRC_RESIDUE);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else if (lane_hold) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= s3_valid_q;
    end
  end

  // The word only matters while write_valid is set, so it loads only with a valid word.
  logic write_clock;

  clock_gate u_write_gate (
    .clk(core_clk),
    .enable(s3_valid_q),
    .scan_en(scan_en),
    .clk_gated(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_word <= {3'd0, bad_frame, s3_index_q, s3_trail_q, s3_cf_q, s3_checksum_q, s3_eof_q,
                   s3_sof_q, s3_char1_q, s3_char0_q};
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      file_valid <= 1'b0;
    end else if (lane_hold) begin
      file_valid <= 1'b0;
    end else if (s3_file_q) begin
      file_valid <= 1'b1;
    end else if (file_ready) begin
      file_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s3_file_q) begin
      file_value <= frame_ts_q - field_value_q;
      file_index <= field_index_q;
    end
  end

  // counters
  logic [1:0] word_errors;

  assign word_errors = 2'(s1_char0_q == CHAR_ERROR) + 2'(s1_char1_q == CHAR_ERROR);

  // CODE_ERRORS and BAD_FCS share one gate, open when either counts, so that its 32 flops get a clock
  // tree of their own; each counter then adds its own count, zero when it does not count. FRAMES has a
  // gate of its own. The lane clear reaches only the gates' enables, not the carry chains.
  logic [1:0] error_step;
  logic bad_step;
  logic count_enable;
  logic frame_count;
  logic counts_clock;
  logic frames_clock;

  assign error_step = s1_valid_q ? word_errors : 2'd0;
  assign bad_step = s3_valid_q && bad_frame;
  assign count_enable = (error_step != 2'd0 || bad_step) && !lane_clear;
  assign frame_count = s3_valid_q && s3_sof_q && !lane_clear;

  clock_gate u_counts_gate (
    .clk(core_clk),
    .enable(count_enable),
    .scan_en(scan_en),
    .clk_gated(counts_clock)
  );

  clock_gate u_frames_gate (
    .clk(core_clk),
    .enable(frame_count),
    .scan_en(scan_en),
    .clk_gated(frames_clock)
  );

  always_ff @(posedge counts_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code_errors <= 16'd0;
      bad_fcs <= 16'd0;
    end else begin
      code_errors <= code_errors + 16'(error_step);
      bad_fcs <= bad_fcs + 16'(bad_step);
    end
  end

  always_ff @(posedge frames_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames <= 32'd0;
    end else begin
      frames <= frames + 32'd1;
    end
  end

endmodule
