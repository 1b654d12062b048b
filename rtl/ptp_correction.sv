// PTP correction of one lane, egress stages 3 to 6.
//
// Words from the mapping buffer move through three look-ahead registers (stages 3 to 5) and the output
// register (stage 6), one step for every word that enters, so every edit can see the two words behind
// it. Stage 3 replaces the correctionField, clears the IPv4 UDP checksum and adjusts the IPv6 trailing
// octets, stage 4 runs the CRC-32 with a history of states, and stage 5 puts a new FCS over the four
// bytes before /T/. The filed entries of the lane are prefetched in filing order, and new_cf is
// recomputed from the latest egress time and the entry at the head whenever either changes.
module ptp_correction
  import oboe_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clear,
  input  logic        scan_en,
  input  logic [63:0] tod,
  input  logic [1:0]  egress_sfd,
  output logic        ts_read_request,
  output logic [4:0]  ts_read_index,
  input  logic        ts_read_grant,
  input  logic        ts_read_valid,
  input  logic [63:0] ts_read_data,
  input  logic [5:0]  ts_filed,
  output logic [15:0] events,
  input  logic        read_valid,
  input  logic        read_fresh,
  input  logic [31:0] read_word,
  output logic        read_hold,
  output logic        word_valid,
  output logic [17:0] word_chars,
  output logic [1:0]  word_sfd,
  output logic [7:0]  sfd_latency
);

  // Ethernet CRC-32, reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      value = (value >> 1) ^ (32'hEDB88320 & {32{value[0]}});
    end
    return value;
  endfunction

  // one's complement sum of two 16-bit words; both carries are formed side by side
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    logic [15:0] sum_carried;
    sum = {1'b0, a} + {1'b0, b};
    sum_carried = a + b + 16'd1;
    return sum[16] ? sum_carried : sum[15:0];
  endfunction

  // Entry prefetch
  logic [5:0]  fetch_count_q;
  logic        outstanding_q;
  logic        head_valid_q;
  logic        head_settle_q;
  logic        head_ready_q;
  logic [4:0]  head_index_q;
  logic [63:0] head_q;
  logic        head_load;
  logic        head_pop;

  // A grant in a lane clear's first cycle is dropped on both sides
  assign ts_read_request = !head_valid_q && !outstanding_q && ts_filed != fetch_count_q;
  assign ts_read_index = fetch_count_q[4:0];
  assign head_load = ts_read_valid && outstanding_q && !lane_clear;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_count_q <= '0;
      outstanding_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_settle_q <= 1'b0;
      head_ready_q <= 1'b0;
      head_index_q <= '0;
    end else if (lane_clear) begin
      fetch_count_q <= '0;
      outstanding_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_settle_q <= 1'b0;
      head_ready_q <= 1'b0;
      head_index_q <= '0;
    end else begin
      if (ts_read_request && ts_read_grant) begin
        outstanding_q <= 1'b1;
        fetch_count_q <= fetch_count_q + 6'd1;
        head_index_q <= fetch_count_q[4:0];
      end else if (head_load) begin
        outstanding_q <= 1'b0;
      end
      if (head_pop) begin
        head_valid_q <= 1'b0;
      end else if (head_load) begin
        head_valid_q <= 1'b1;
      end
      // new_cf follows the head two cycles later
      head_settle_q <= head_valid_q && !head_pop;
      head_ready_q <= head_settle_q && head_valid_q && !head_pop;
    end
  end

  // Egress events, one per SFD
  // A runt without data bytes, ended by the /S/ of a frame without a preamble byte, can leave its SFD in
  // one word with that frame's SFD. The second event then waits for the next cycle without an SFD and
  // captures no ToD, so a frame that leaves in between keeps its own egress time.
  logic       egress_now;
  logic [1:0] egress_owed_q;
  logic       egress_event;

  assign egress_now = egress_sfd != '0;
  assign egress_event = egress_now || egress_owed_q != '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      egress_owed_q <= '0;
    end else if (lane_clear) begin
      egress_owed_q <= '0;
    end else if (egress_sfd == 2'b11) begin
      egress_owed_q <= egress_owed_q + 2'd1;
    end else if (!egress_now && egress_owed_q != '0) begin
      egress_owed_q <= egress_owed_q - 2'd1;
    end
  end

  // The entry and the egress time are wide banks that load on rare events, so they sit behind gates.
  logic head_clock;
  logic egress_clock;
  logic [63:0] egress_tod_q;
  logic [63:0] new_cf_q;

  clock_gate u_head_gate (
    .clk(core_clk),
    .enable(head_load),
    .scan_en(scan_en),
    .clk_gated(head_clock)
  );

  clock_gate u_egress_gate (
    .clk(core_clk),
    .enable(egress_now),
    .scan_en(scan_en),
    .clk_gated(egress_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= ts_read_data;
  end

  always_ff @(posedge egress_clock) begin
    egress_tod_q <= tod;
  end

  // The event comes one cycle after the east output register loaded the SFD byte. The egress tap runs one
  // cycle behind the ingress taps to match, so the captured value is already the egress time.

  // residence: the 64-bit subtract has this stage to itself
  // The difference only changes the cycle after either bank loads, so the bank loads only then.
  logic new_cf_load_q;
  logic new_cf_clock;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      new_cf_load_q <= 1'b0;
    end else begin
      new_cf_load_q <= head_load || egress_now;
    end
  end

  clock_gate u_new_cf_gate (
    .clk(core_clk),
    .enable(new_cf_load_q),
    .scan_en(scan_en),
    .clk_gated(new_cf_clock)
  );

  always_ff @(posedge new_cf_clock) begin
    new_cf_q <= egress_tod_q - head_q;
  end

  // The head moves on to the next entry as soon as the tag word is edited, so the rest of the field and
  // the trailing-octet adjustment take new_cf from a copy made at the tag word.
  logic        field_clock;
  logic [63:0] field_cf_q;

  clock_gate u_field_gate (
    .clk(core_clk),
    .enable(head_pop),
    .scan_en(scan_en),
    .clk_gated(field_clock)
  );

  always_ff @(posedge field_clock) begin
    field_cf_q <= new_cf_q;
  end

  // Stage 2 to stage 3: frame marks
  logic [8:0] in_char0;
  logic [8:0] in_char1;
  logic       in_sof;
  logic       sfd_at0;
  logic       sfd_at1;
  logic       in_mid;
  logic       frame_q;
  logic       first_pending_q;
  logic       odd_q;
  logic       advance;
  logic [1:0] mark_data;
  logic [1:0] mark_first;
  logic [1:0] mark_end;
  logic [1:0] mark_term;

  assign in_char0 = read_word[8:0];
  assign in_char1 = read_word[17:9];
  assign in_sof = read_word[TAG_SOF];
  assign sfd_at0 = in_sof && in_char0 == CHAR_SFD;
  assign sfd_at1 = in_sof && !sfd_at0;

  // the word stays in stage 2 while its entry is missing
  assign read_hold = read_valid && read_word[TAG_CF] && !head_ready_q;
  assign advance = read_valid && !read_hold;

  always_comb begin
    mark_data[0] = frame_q && !sfd_at0 && !in_char0[8];
    mark_end[0] = frame_q && !sfd_at0 && in_char0[8];
    mark_first[0] = mark_data[0] && first_pending_q;
    in_mid = sfd_at0 || (frame_q && !in_char0[8]);
    mark_data[1] = in_mid && !sfd_at1 && !in_char1[8];
    mark_end[1] = in_mid && !sfd_at1 && in_char1[8];
    mark_first[1] = mark_data[1] && sfd_at0;
    mark_term[0] = mark_end[0] && in_char0 == CHAR_TERMINATE;
    mark_term[1] = mark_end[1] && in_char1 == CHAR_TERMINATE;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_q <= 1'b0;
      first_pending_q <= 1'b0;
      odd_q <= 1'b0;
    end else if (lane_clear) begin
      frame_q <= 1'b0;
      first_pending_q <= 1'b0;
      odd_q <= 1'b0;
    end else if (advance) begin
      frame_q <= sfd_at1 || (in_mid && !in_char1[8]);
      first_pending_q <= sfd_at1;
      if (in_sof) begin
        odd_q <= sfd_at0;
      end
    end
  end

  // Stage 3 (look-ahead register 0)
  logic        s3_valid_q;
  logic [17:0] s3_chars_q;
  logic [1:0]  s3_data_q;
  logic [1:0]  s3_first_q;
  logic [1:0]  s3_term_q;
  logic [1:0]  s3_sfd_q;
  logic        s3_odd_q;
  logic        s3_cf_q;
  logic        s3_cksum_q;
  logic        s3_trail_q;
  logic        s3_badfcs_q;
  logic [4:0]  s3_index_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s3_valid_q <= 1'b0;
    end else if (lane_clear) begin
      s3_valid_q <= 1'b0;
    end else if (advance) begin
      s3_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      s3_chars_q <= read_word[17:0];
      s3_data_q <= mark_data;
      s3_first_q <= mark_first;
      s3_term_q <= mark_term;
      s3_sfd_q <= {sfd_at1, sfd_at0};
      s3_odd_q <= in_sof ? sfd_at0 : odd_q;
      s3_cf_q <= read_word[TAG_CF];
      s3_cksum_q <= read_word[TAG_CKSUM];
      s3_trail_q <= read_word[TAG_V6TRAIL];
      s3_badfcs_q <= read_word[TAG_BADFCS];
      s3_index_q <= read_word[TAG_INDEX_LSB +: 5];
    end
  end

  // The UDP length's low byte passed eleven bytes before correctionField byte 0, so its bit 0 is in
  // character 1 six words back, or in character 0 five words back in an odd frame. An odd length
  // puts the IPv6 trailing octets at an odd UDP offset.
  logic [5:0] char1_bit0_q;
  logic [4:0] char0_bit0_q;
  logic       udp_odd;
  logic       trail_swap_q;
  logic       trail_split_q;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      char1_bit0_q <= {char1_bit0_q[4:0], s3_chars_q[9]};
      char0_bit0_q <= {char0_bit0_q[3:0], s3_chars_q[0]};
    end
  end

  assign udp_odd = s3_odd_q ? char0_bit0_q[4] : char1_bit0_q[5];

  // Trailing octets at an odd UDP offset take the adjustment byte-swapped. They straddle two words when
  // the parity of their offset differs from the frame's.
  always_ff @(posedge field_clock) begin
    trail_swap_q <= udp_odd;
    trail_split_q <= udp_odd ^ s3_odd_q;
  end

  // Stage 3 to stage 4: field edits
  logic [3:0]  cf_left_q;
  logic        cksum_next_q;
  logic        trail_next_q;
  logic [7:0]  trail_low_q;
  logic        edited_q;
  logic        cut_q;
  logic [15:0] trail_adjust_q;

  logic        edit_valid;
  logic [8:0]  edit_char0;
  logic [8:0]  edit_char1;
  logic [8:0]  out_char0;
  logic [8:0]  out_char1;
  logic        cf_start0;
  logic        cf_start1;
  logic        cf_on0;
  logic        cf_on1;
  logic [3:0]  cf_left0;
  logic [3:0]  cf_left1;
  logic [3:0]  cf_left_next;
  logic [2:0]  cf_byte0;
  logic [2:0]  cf_byte1;
  logic [15:0] cf_taken_word;
  logic        cf_cut;
  logic [1:0]  cf_taken;
  logic [7:0]  trail_low;
  logic [15:0] trail_old;
  logic [15:0] trail_new;
  logic        frame_start;
  logic [63:0] field_value;

  assign edit_valid = advance && s3_valid_q;
  assign edit_char0 = s3_chars_q[8:0];
  assign edit_char1 = s3_chars_q[17:9];
  assign frame_start = s3_sfd_q != '0;

  always_comb begin
    cf_start0 = s3_cf_q && !s3_odd_q;
    cf_start1 = s3_cf_q && s3_odd_q;
    cf_cut = 1'b0;
    cf_taken = '0;

    // correctionField, most significant byte first
    cf_on0 = cf_start0 || cf_left_q != '0;
    cf_left0 = cf_start0 ? 4'd8 : cf_left_q;
    cf_byte0 = 3'(4'd8 - cf_left0);
    if (cf_on0) begin
      if (s3_data_q[0]) begin
        cf_left0 = cf_left0 - 4'd1;
        cf_taken[0] = 1'b1;
      end else begin
        cf_left0 = '0;
        cf_cut = 1'b1;
      end
    end
    cf_on1 = cf_start1 || cf_left0 != '0;
    cf_left1 = cf_start1 ? 4'd8 : cf_left0;
    cf_byte1 = 3'(4'd8 - cf_left1);
    if (cf_on1) begin
      if (s3_data_q[1]) begin
        cf_left1 = cf_left1 - 4'd1;
        cf_taken[1] = 1'b1;
      end else begin
        cf_left1 = '0;
        cf_cut = 1'b1;
      end
    end
    cf_left_next = cf_left1;

    // taken bytes at their place in the field's 16-bit words, even bytes high
    cf_taken_word = '0;
    if (cf_taken[0] && !cf_byte0[0]) begin
      cf_taken_word[15:8] = edit_char0[7:0];
    end
    if (cf_taken[0] && cf_byte0[0]) begin
      cf_taken_word[7:0] = edit_char0[7:0];
    end
    if (cf_taken[1] && !cf_byte1[0]) begin
      cf_taken_word[15:8] = edit_char1[7:0];
    end
    if (cf_taken[1] && cf_byte1[0]) begin
      cf_taken_word[7:0] = edit_char1[7:0];
    end

    // IPv6 trailing octets, first octet high. A second octet that the frame's end cuts off counts as zero.
    // Inside the frame only a control character can follow the first octet, so the next word's control
    // flag stands in for its data mark and keeps the SFD compare off the adder's path.
    if (trail_split_q) begin
      trail_low = read_word[8] ? 8'd0 : read_word[7:0];
      trail_old = {edit_char1[7:0], trail_low};
    end else begin
      trail_low = s3_data_q[1] ? edit_char1[7:0] : 8'd0;
      trail_old = {edit_char0[7:0], trail_low};
    end
    trail_new = ones_add(trail_old, trail_adjust_q);

    field_value = s3_cf_q ? new_cf_q : field_cf_q;
    out_char0 = edit_char0;
    out_char1 = edit_char1;
    if (cf_taken[0]) begin
      out_char0 = {1'b0, field_value[8*(7 - int'(cf_byte0)) +: 8]};
    end
    if (cf_taken[1]) begin
      out_char1 = {1'b0, field_value[8*(7 - int'(cf_byte1)) +: 8]};
    end

    // checksum and trailing octets, on the frame's data bytes only
    if ((cksum_next_q || (s3_cksum_q && !s3_odd_q)) && s3_data_q[0]) begin
      out_char0 = '0;
    end
    if (s3_cksum_q && s3_data_q[1]) begin
      out_char1 = '0;
    end
    if (trail_next_q && s3_data_q[0]) begin
      out_char0 = {1'b0, trail_low_q};
    end
    if (s3_trail_q && !trail_split_q && s3_data_q[0]) begin
      out_char0 = {1'b0, trail_new[15:8]};
    end
    if (s3_trail_q && !trail_split_q && s3_data_q[1]) begin
      out_char1 = {1'b0, trail_new[7:0]};
    end
    if (s3_trail_q && trail_split_q && s3_data_q[1]) begin
      out_char1 = {1'b0, trail_new[15:8]};
    end
  end

  assign head_pop = edit_valid && s3_cf_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cf_left_q <= '0;
      cksum_next_q <= 1'b0;
      trail_next_q <= 1'b0;
      edited_q <= 1'b0;
      cut_q <= 1'b0;
    end else if (lane_clear) begin
      cf_left_q <= '0;
      cksum_next_q <= 1'b0;
      trail_next_q <= 1'b0;
      edited_q <= 1'b0;
      cut_q <= 1'b0;
    end else if (edit_valid) begin
      cf_left_q <= cf_left_next;
      cksum_next_q <= s3_cksum_q && s3_odd_q;
      trail_next_q <= s3_trail_q && trail_split_q;
      if (frame_start) begin
        edited_q <= s3_cf_q || s3_cksum_q;
        cut_q <= cf_cut;
      end else begin
        edited_q <= edited_q || s3_cf_q || s3_cksum_q;
        cut_q <= cut_q || cf_cut;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (edit_valid && s3_trail_q && trail_split_q) begin
      trail_low_q <= trail_new[7:0];
    end
  end

  // Old field sum, one cycle behind the edit. The bytes are added as they pass instead of being kept,
  // which gives the same one's complement sum in any order. A word is added once, then zero.
  logic        old_start_q;
  logic [15:0] old_part_q;
  logic [15:0] sum_old_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      old_start_q <= 1'b0;
    end else if (lane_clear) begin
      old_start_q <= 1'b0;
    end else begin
      old_start_q <= edit_valid && s3_cf_q;
    end
  end

  always_ff @(posedge core_clk) begin
    old_part_q <= edit_valid ? cf_taken_word : '0;
    sum_old_q <= ones_add(old_start_q ? '0 : sum_old_q, old_part_q);
  end

  // T + S_old + ~S_new, folded over three cycles
  logic [63:0] new_cf_inverse;
  logic [15:0] sum_new_high_q;
  logic [15:0] sum_new_low_q;
  logic [15:0] sum_new_q;
  logic [15:0] trail_adjust;

  assign new_cf_inverse = ~field_cf_q;

  assign trail_adjust = ones_add(sum_old_q, sum_new_q);

  always_ff @(posedge core_clk) begin
    sum_new_high_q <= ones_add(new_cf_inverse[63:48], new_cf_inverse[47:32]);
    sum_new_low_q <= ones_add(new_cf_inverse[31:16], new_cf_inverse[15:0]);
    sum_new_q <= ones_add(sum_new_high_q, sum_new_low_q);
    trail_adjust_q <= trail_swap_q ? {trail_adjust[7:0], trail_adjust[15:8]} : trail_adjust;
  end

  // Stage 4 (look-ahead register 1)
  logic        s4_valid_q;
  logic [17:0] s4_chars_q;
  logic [1:0]  s4_data_q;
  logic [1:0]  s4_first_q;
  logic [1:0]  s4_sfd_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s4_valid_q <= 1'b0;
    end else if (lane_clear) begin
      s4_valid_q <= 1'b0;
    end else if (advance) begin
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      s4_chars_q <= {out_char1, out_char0};
      s4_data_q <= s3_data_q;
      s4_first_q <= s3_first_q;
      s4_sfd_q <= s3_sfd_q;
    end
  end

  // Stage 4 to stage 5: CRC-32 after each character of the word, and the state before it
  logic [31:0] crc_before_q;
  logic [31:0] crc_middle_q;
  logic [31:0] crc_after_q;
  logic [31:0] crc_start0;
  logic [31:0] crc_middle;
  logic [31:0] crc_start1;
  logic [31:0] crc_after;

  always_comb begin
    crc_start0 = s4_first_q[0] ? 32'hFFFFFFFF : crc_after_q;
    crc_middle = s4_data_q[0] ? crc32_byte(crc_start0, s4_chars_q[7:0]) : crc_start0;
    crc_start1 = s4_first_q[1] ? 32'hFFFFFFFF : crc_middle;
    crc_after = s4_data_q[1] ? crc32_byte(crc_start1, s4_chars_q[16:9]) : crc_start1;
  end

  always_ff @(posedge core_clk) begin
    if (advance && s4_valid_q) begin
      crc_before_q <= crc_after_q;
      crc_middle_q <= crc_middle;
      crc_after_q <= crc_after;
    end
  end

  // Stage 5 (look-ahead register 2)
  logic        s5_valid_q;
  logic [17:0] s5_chars_q;
  logic [1:0]  s5_sfd_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s5_valid_q <= 1'b0;
    end else if (lane_clear) begin
      s5_valid_q <= 1'b0;
    end else if (advance) begin
      s5_valid_q <= s4_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      s5_chars_q <= s4_chars_q;
      s5_sfd_q <= s4_sfd_q;
    end
  end

  // Stage 5 to stage 6: FCS insert
  // The /T/ that ends the frame sits two words behind the first FCS byte, in stage 3.
  logic        fcs_enable;
  logic        fcs_start0;
  logic        fcs_start1;
  logic [31:0] fcs_crc;
  logic [31:0] fcs_value;
  logic [31:8] fcs_hold_q;
  logic [1:0]  fcs_phase_q;
  logic [8:0]  fcs_char0;
  logic [8:0]  fcs_char1;

  // The /T/ word's own tags and cut show only in s3_cf_q, s3_cksum_q and cf_cut, not yet in edited_q and
  // cut_q. A word with an SFD starts a new frame, so the earlier frame's state does not count there.
  logic frame_edited;
  logic frame_cut;

  assign frame_edited = s3_cf_q || s3_cksum_q || (edited_q && !frame_start);
  assign frame_cut = cf_cut || (cut_q && !frame_start);
  assign fcs_enable = s5_valid_q && s4_valid_q && s3_valid_q && frame_edited && !frame_cut && cf_left_q == '0;
  assign fcs_start0 = fcs_enable && s3_term_q[0];
  assign fcs_start1 = fcs_enable && s3_term_q[1];
  assign fcs_crc = fcs_start0 ? crc_before_q : crc_middle_q;
  assign fcs_value = s3_badfcs_q ? fcs_crc : ~fcs_crc;

  always_comb begin
    fcs_char0 = s5_chars_q[8:0];
    fcs_char1 = s5_chars_q[17:9];
    case (fcs_phase_q)
      2'd1: begin
        fcs_char0 = {1'b0, fcs_hold_q[23:16]};
        fcs_char1 = {1'b0, fcs_hold_q[31:24]};
      end
      2'd2: begin
        fcs_char0 = {1'b0, fcs_hold_q[15:8]};
        fcs_char1 = {1'b0, fcs_hold_q[23:16]};
      end
      2'd3: begin
        fcs_char0 = {1'b0, fcs_hold_q[31:24]};
      end
      default: begin
      end
    endcase
    if (fcs_start0) begin
      fcs_char0 = {1'b0, fcs_value[7:0]};
      fcs_char1 = {1'b0, fcs_value[15:8]};
    end
    if (fcs_start1) begin
      fcs_char1 = {1'b0, fcs_value[7:0]};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fcs_phase_q <= '0;
    end else if (lane_clear) begin
      fcs_phase_q <= '0;
    end else if (advance && s5_valid_q) begin
      if (fcs_start0) begin
        fcs_phase_q <= 2'd1;
      end else if (fcs_start1) begin
        fcs_phase_q <= 2'd2;
      end else if (fcs_phase_q == 2'd2) begin
        fcs_phase_q <= 2'd3;
      end else begin
        fcs_phase_q <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && (fcs_start0 || fcs_start1)) begin
      fcs_hold_q <= fcs_value[31:8];
    end
  end

  // Stage 6
  logic        s6_valid_q;
  logic [17:0] s6_chars_q;
  logic [1:0]  s6_sfd_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s6_valid_q <= 1'b0;
    end else if (lane_clear) begin
      s6_valid_q <= 1'b0;
    end else begin
      s6_valid_q <= advance && s5_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      s6_chars_q <= {fcs_char1, fcs_char0};
      s6_sfd_q <= s5_sfd_q;
    end
  end

  assign word_valid = s6_valid_q;
  assign word_chars = s6_chars_q;
  assign word_sfd = s6_sfd_q;

  // Event count
  logic [15:0] events_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      events_q <= '0;
    end else if (head_pop) begin
      events_q <= events_q + 16'd1;
    end
  end

  assign events = events_q;

  // SFD read to egress, worst case
  // Bit i of in_flight_q marks an SFD read i + 2 cycles ago that has not reached the east output register.
  // SFDs leave in order, so the highest bit is the oldest, and a word whose two SFDs leave together drops
  // the two highest. No SFD is older than 44 cycles, and the register spans 49. An SFD that would outgrow
  // it reads 255, so LATENCY never reads low.
  localparam int AGE_SPAN = 48;

  // After a lane clear the three look-ahead words are read as soon as the buffer holds them, long before
  // the lane's first block. The marks stand still from the third read to the fourth, so an SFD among
  // them is aged as if the first block's read had followed at once, and the wait before mapping is not
  // counted.
  logic [2:0] fresh_reads_q;
  logic       age_paused;

  assign age_paused = fresh_reads_q == 3'd3 && !(read_valid && read_fresh);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fresh_reads_q <= '0;
    end else if (lane_clear) begin
      fresh_reads_q <= '0;
    end else if (read_valid && read_fresh && fresh_reads_q != 3'd4) begin
      fresh_reads_q <= fresh_reads_q + 3'd1;
    end
  end

  logic [AGE_SPAN-1:0] in_flight_q;
  logic [AGE_SPAN-1:0] oldest;
  logic [AGE_SPAN-1:0] second;
  logic [AGE_SPAN-1:0] above;
  logic [AGE_SPAN-1:0] above_second;
  logic [5:0]          oldest_index;
  logic [AGE_SPAN-1:0] in_flight_next;
  logic                age_push;
  logic                age_pop;
  logic                age_lost;
  logic [7:0]          age_head;
  logic [7:0]          worst_q;

  assign age_push = read_valid && read_fresh && in_sof;
  assign age_pop = egress_now && in_flight_q != '0;

  always_comb begin
    above = '0;
    above_second = '0;
    for (int i = AGE_SPAN - 2; i >= 0; i--) begin
      above[i] = above[i+1] || in_flight_q[i+1];
    end
    oldest = in_flight_q & ~above;
    for (int i = AGE_SPAN - 2; i >= 0; i--) begin
      above_second[i] = above_second[i+1] || (in_flight_q[i+1] && !oldest[i+1]);
    end
    second = in_flight_q & ~oldest & ~above_second;

    oldest_index = '0;
    for (int i = 0; i < AGE_SPAN; i++) begin
      oldest_index = oldest_index | (oldest[i] ? 6'(i) : 6'd0);
    end
    age_head = {2'd0, oldest_index} + 8'd2;

    in_flight_next = in_flight_q;
    if (egress_now) begin
      in_flight_next = in_flight_next & ~oldest;
    end
    if (egress_sfd == 2'b11) begin
      in_flight_next = in_flight_next & ~second;
    end
  end

  assign age_lost = in_flight_next[AGE_SPAN-1];

  always_ff @(posedge core_clk) begin
    if (lane_clear) begin
      in_flight_q <= '0;
    end else if (!age_paused && (age_push || in_flight_q != '0)) begin
      in_flight_q <= {in_flight_next[AGE_SPAN-2:0], age_push};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      worst_q <= '0;
    end else if (age_lost && !lane_clear) begin
      worst_q <= 8'hFF;
    end else if (age_pop && age_head > worst_q) begin
      worst_q <= age_head;
    end
  end

  assign sfd_latency = worst_q;

  // Residence margin checks
  // SFDs that entered stage 3 and have had no egress event yet, and cycles since the last event.
  logic [2:0] sfd_inside_q;
  logic [3:0] since_egress_q;
  logic [3:0] since_field_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sfd_inside_q <= '0;
      since_egress_q <= '1;
      since_field_q <= '1;
    end else if (lane_clear) begin
      sfd_inside_q <= '0;
      since_egress_q <= '1;
      since_field_q <= '1;
    end else begin
      if (advance && in_sof && !(egress_event && sfd_inside_q != '0)) begin
        sfd_inside_q <= sfd_inside_q + 3'd1;
      end else if (!(advance && in_sof) && egress_event && sfd_inside_q != '0) begin
        sfd_inside_q <= sfd_inside_q - 3'd1;
      end
      if (egress_event) begin
        since_egress_q <= 4'd1;
      end else if (since_egress_q != '1) begin
        since_egress_q <= since_egress_q + 4'd1;
      end
      if (edit_valid && cf_left_q != '0 && cf_left_next == '0) begin
        since_field_q <= '0;
      end else if (since_field_q != '1) begin
        since_field_q <= since_field_q + 4'd1;
      end
    end
  end

  // The SFD of a frame left at least three cycles before its correctionField word reaches stage 3.
  property egress_before_field;
    @(posedge core_clk) disable iff (!core_rst_n || lane_clear)
      advance && read_word[TAG_CF] |-> sfd_inside_q == '0 && since_egress_q >= 4'd2;
  endproperty
  assert property (egress_before_field);

  // The entry at the head belongs to the frame being edited.
  property entry_matches_tag;
    @(posedge core_clk) disable iff (!core_rst_n || lane_clear)
      head_pop |-> head_ready_q && head_index_q == s3_index_q;
  endproperty
  assert property (entry_matches_tag);

  // No SFD outgrows the age register.
  property age_within_span;
    @(posedge core_clk) disable iff (!core_rst_n || lane_clear)
      !age_lost;
  endproperty
  assert property (age_within_span);

  // Nothing leaves while the look-ahead words wait for the first block.
  property no_egress_in_pause;
    @(posedge core_clk) disable iff (!core_rst_n || lane_clear)
      age_paused |-> !egress_now;
  endproperty
  assert property (no_egress_in_pause);

  // The trailing-octet adjustment has settled before the octets arrive.
  property trail_after_field;
    @(posedge core_clk) disable iff (!core_rst_n || lane_clear)
      edit_valid && s3_trail_q |-> since_field_q >= 4'd3;
  endproperty
  assert property (trail_after_field);

endmodule
