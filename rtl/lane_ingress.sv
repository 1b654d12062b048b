// Lane ingress on core_clk: FIFO read side, clock monitor and SFD timestamp queue.
//
// The read side follows the synchronized Gray write pointer and hands on one FIFO word a
// cycle. The clock monitor watches the synchronized rx toggle, asserts the lane reset when
// it holds three times in a row and releases it after 16 four-cycle windows that each saw
// it change. For each word read with an SFD mark, two subtract stages turn the ToD of the read
// edge into the pin time of the SFD, by the word's early bit, before it enters a two-entry queue.
module lane_ingress (
  input  logic         core_clk,
  input  logic         core_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [183:0] fifo_words,
  input  logic [3:0]   fifo_write_gray,
  output logic [3:0]   fifo_read_gray,
  input  logic         rx_toggle,
  input  logic [63:0]  tod,
  input  logic [15:0]  serdes_latency,
  output logic         lane_reset,
  output logic         lane_reset_next,
  output logic [7:0]   restarts,
  output logic         word_valid,
  output logic [9:0]   code0,
  output logic [9:0]   code1,
  output logic         sfd_mark,
  output logic         word_moved,
  input  logic         ts_pop,
  output logic         ts_valid,
  output logic [63:0]  ts_value
);

  import oboe_pkg::*;

  // Ingress latency in ToD units, 47 ns. The front end writes a marked word, and steps its
  // Gray write pointer, two rx periods (32 ns) after the pin register captured the raw word.
  // The first synchronizer register samples the step 0 to 10 ns later and the second one a
  // cycle after that. The word is read at that second edge, and its time is 10 to 20 ns
  // after the step (mean 15 ns).
  // An early SFD was captured one rx period before its word, so it costs another 16 ns.
  localparam logic [63:0] INGRESS_LATENCY = 64'd3080192;
  localparam logic [63:0] EARLY_LATENCY = INGRESS_LATENCY + 64'd1048576;

  // clock monitor
  logic       toggle_sync;
  logic [2:0] history_q;
  logic       toggle_change;
  logic       clock_held;
  logic [1:0] window_phase_q;
  logic       window_seen_q;
  logic       window_done;
  logic       window_good;
  logic [3:0] good_windows_q;

  synchronizer u_toggle_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(rx_toggle),
    .q(toggle_sync)
  );

  assign toggle_change = toggle_sync ^ history_q[0];
  assign clock_held = (toggle_sync == history_q[0]) && (history_q[0] == history_q[1])
                   && (history_q[1] == history_q[2]);
  assign window_done = (window_phase_q == 2'd3);
  assign window_good = window_seen_q || toggle_change;
  assign lane_reset_next = clock_held
                        || (lane_reset && !(window_done && window_good && good_windows_q == 4'd15));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      history_q <= 3'b000;
      window_phase_q <= 2'd0;
      window_seen_q <= 1'b0;
      good_windows_q <= 4'd0;
      lane_reset <= 1'b1;
      restarts <= 8'd0;
    end else begin
      history_q <= {history_q[1:0], toggle_sync};
      window_phase_q <= window_phase_q + 2'd1;
      window_seen_q <= window_good && !window_done;

      lane_reset <= lane_reset_next;

      if (clock_held) begin
        good_windows_q <= 4'd0;
      end else if (window_done) begin
        if (!window_good || !lane_reset) begin
          good_windows_q <= 4'd0;
        end else if (good_windows_q == 4'd15) begin
          good_windows_q <= 4'd0;
          restarts <= restarts + 8'd1;
        end else begin
          good_windows_q <= good_windows_q + 4'd1;
        end
      end
    end
  end

  // FIFO read side
  logic [3:0] write_gray_sync;
  logic [3:0] read_pointer_q;
  logic [3:0] read_pointer_next;
  logic       fifo_empty;
  logic       sfd_early;

  synchronizer #(
    .WIDTH(4)
  ) u_write_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(fifo_write_gray),
    .q(write_gray_sync)
  );

  assign fifo_empty = (fifo_read_gray == write_gray_sync);
  assign read_pointer_next = read_pointer_q + 4'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer_q <= 4'd0;
      fifo_read_gray <= 4'd0;
      word_valid <= 1'b0;
    end else if (lane_reset) begin
      read_pointer_q <= 4'd0;
      fifo_read_gray <= 4'd0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= !fifo_empty;
      if (!fifo_empty) begin
        read_pointer_q <= read_pointer_next;
        fifo_read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!fifo_empty) begin
      {sfd_early, word_moved, sfd_mark, code1, code0} <= fifo_words[23*read_pointer_q[2:0] +: 23];
    end
  end

  // A pop that finds the queue empty also drops the entries still on their way in, so that
  // a late timestamp of a short frame cannot be taken by the next one.
  logic queue_flush;
  logic queue_pop;
  logic queue_push;

  assign queue_flush = ts_pop && !ts_valid;

  // capture and first subtract
  logic        adjust_valid_q;
  logic        adjust_load;
  logic        adjust_clock;
  logic [63:0] adjust_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adjust_valid_q <= 1'b0;
    end else if (lane_reset) begin
      adjust_valid_q <= 1'b0;
    end else begin
      adjust_valid_q <= word_valid && sfd_mark && !queue_flush;
    end
  end

  // The tap gives the time of the current edge and advances by one cycle's ToD every edge, so one
  // cycle after the read we take the tap less a cycle as the time of the read edge. The bank loads
  // only for a marked word, which keeps the 64-bit subtract quiet between SFDs.
  assign adjust_load = word_valid && sfd_mark;

  clock_gate u_adjust_gate (
    .clk(core_clk),
    .enable(adjust_load),
    .scan_en(scan_en),
    .clk_gated(adjust_clock)
  );

  always_ff @(posedge adjust_clock) begin
    adjust_q <= tod - (sfd_early ? EARLY_LATENCY + TOD_CYCLE : INGRESS_LATENCY + TOD_CYCLE);
  end

  // queue
  logic [1:0]  queue_count_q;
  logic [63:0] queue_q [2];
  logic [63:0] pushed_value;
  logic [1:0]  push_slot;

  assign queue_pop = ts_pop && ts_valid;
  assign queue_push = adjust_valid_q && !queue_flush;
  assign push_slot = queue_count_q - {1'b0, queue_pop};
  assign pushed_value = adjust_q - {36'd0, serdes_latency, 12'd0};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count_q <= 2'd0;
    end else if (lane_reset || queue_flush) begin
      queue_count_q <= 2'd0;
    end else if (queue_push && push_slot != 2'd2) begin
      queue_count_q <= push_slot + 2'd1;
    end else begin
      queue_count_q <= push_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      queue_q[0] <= queue_q[1];
    end
    if (queue_push && push_slot == 2'd0) begin
      queue_q[0] <= pushed_value;
    end
    if (queue_push && push_slot == 2'd1) begin
      queue_q[1] <= pushed_value;
    end
  end

  assign ts_valid = (queue_count_q != 2'd0);
  assign ts_value = queue_q[0];

endmodule
