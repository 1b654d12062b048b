// Oboe-GMP: eight Gigabit Ethernet lanes into ODU0 with GMP and PTP transparent-clock correction
module oboe_gmp #(
  parameter int LANES = 7
) (
  input  logic [LANES-1:0]    rx_clk,
  input  logic [20*LANES-1:0] rx_data,
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic [63:0]         tod,
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hsel,
  input  logic                hwrite,
  input  logic                hready,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp,
  output logic [16*LANES-1:0] odu_data,
  output logic [LANES-1:0]    odu_valid,
  output logic                odu_fs,
  input  logic                scan_clk,
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // Clock roots and core reset
  logic core_clock;
  logic ahb_clock;
  logic core_rst_n;

  clock_mux u_core_clk_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clock)
  );

  clock_mux u_hclk_mux (
    .clk_func(hclk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(ahb_clock)
  );

  reset_sync u_core_reset (
    .clk(core_clock),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  // chains are stitched in layout
  assign scan_out = '0;

  // Shared signals
  logic [64*LANES-1:0] tod_ingress;
  logic [64*LANES-1:0] tod_egress;

  logic [LANES-1:0]    lane_reset;
  logic [LANES-1:0]    lane_hold;
  logic [LANES-1:0]    map_enable;
  logic [LANES-1:0]    ptp_enable;
  logic [16*LANES-1:0] serdes_latency;

  logic [LANES-1:0]    file_valid;
  logic [5*LANES-1:0]  file_index;
  logic [64*LANES-1:0] file_value;
  logic [LANES-1:0]    file_ready;
  logic [6*LANES-1:0]  ts_filed;
  logic [LANES-1:0]    ts_read_request;
  logic [5*LANES-1:0]  ts_read_index;
  logic [LANES-1:0]    ts_read_grant;
  logic [LANES-1:0]    ts_read_valid;
  logic [63:0]         ts_read_data;

  logic                cal_valid;
  logic [1:0]          cal_row;
  logic [10:0]         cal_word;
  logic                cal_fs;
  logic [7:0]          cal_mfas;
  logic [16*LANES-1:0] lane_word;
  logic [2*LANES-1:0]  lane_sfd;
  logic [2*LANES-1:0]  egress_sfd;

  logic [LANES-1:0]    mapping;
  logic [LANES-1:0]    csf;
  logic [14*LANES-1:0] cm;
  logic [10*LANES-1:0] fill;
  logic [32*LANES-1:0] frames;
  logic [16*LANES-1:0] events;
  logic [16*LANES-1:0] bad_fcs;
  logic [16*LANES-1:0] code_errors;
  logic [8*LANES-1:0]  restarts;
  logic [8*LANES-1:0]  latency;

  // Lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic                rx_clock;
    logic [183:0]        fifo_words;
    logic [3:0]          fifo_write_gray;
    logic [3:0]          fifo_read_gray;
    logic                rx_toggle;
    logic                word_valid;
    logic [9:0]          code0;
    logic [9:0]          code1;
    logic                sfd_mark;
    logic                word_moved;
    logic                synced_next;
    logic                lane_reset_next;
    logic                ts_pop;
    logic                ts_valid;
    logic [63:0]         ts_value;
    logic                write_valid;
    logic [31:0]         write_word;
    logic                block_request;
    logic                read_hold;
    logic                read_valid;
    logic                read_fresh;
    logic [31:0]         read_word;
    logic                read_ready;
    logic signed [10:0]  read_spare;
    logic                written;
    logic                overrun;
    logic                corrected_valid;
    logic [17:0]         corrected_chars;
    logic [1:0]          corrected_sfd;
    logic [7:0]          sfd_latency;
    logic                block_valid;
    logic [63:0]         block_bytes;
    logic [7:0]          block_sfd;
    logic                trailer_valid;
    logic [23:0]         trailer_bytes;

    clock_mux u_rx_clk_mux (
      .clk_func(rx_clk[i]),
      .clk_scan(scan_clk),
      .scan_mode(scan_mode),
      .clk_out(rx_clock)
    );

    lane_frontend u_frontend (
      .rx_clk(rx_clock),
      .rst_n(rst_n),
      .lane_reset(lane_reset[i]),
      .scan_mode(scan_mode),
      .rx_data(rx_data[20*i +: 20]),
      .fifo_words(fifo_words),
      .fifo_write_gray(fifo_write_gray),
      .fifo_read_gray(fifo_read_gray),
      .rx_toggle(rx_toggle)
    );

    lane_ingress u_ingress (
      .core_clk(core_clock),
      .core_rst_n(core_rst_n),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .fifo_words(fifo_words),
      .fifo_write_gray(fifo_write_gray),
      .fifo_read_gray(fifo_read_gray),
      .rx_toggle(rx_toggle),
      .tod(tod_ingress[64*i +: 64]),
      .serdes_latency(serdes_latency[16*i +: 16]),
      .lane_reset(lane_reset[i]),
      .lane_reset_next(lane_reset_next),
      .restarts(restarts[8*i +: 8]),
      .word_valid(word_valid),
      .code0(code0),
      .code1(code1),
      .sfd_mark(sfd_mark),
      .word_moved(word_moved),
      .ts_pop(ts_pop),
      .ts_valid(ts_valid),
      .ts_value(ts_value)
    );

    // The mapping side of a lane is held as in a lane reset while the lane is not synchronized. A
    // clear MAP_ENABLE and a mapping buffer overrun restart the synchronization, so they stop the
    // lane as a loss does and it maps again only from a gap after the next acquisition.
    // The hold has a register of its own, loaded with the next lane reset and synchronized flag, so
    // that it equals lane_reset || !synced in every cycle and can sit among the lane's loads. The
    // clock monitor's registers are free to sit far from the lane.
    always_ff @(posedge core_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lane_hold[i] <= 1'b1;
      end else begin
        lane_hold[i] <= lane_reset_next || !synced_next;
      end
    end

    lane_parser u_parser (
      .core_clk(core_clock),
      .core_rst_n(core_rst_n),
      .lane_clear(lane_reset[i]),
      .lane_hold(lane_hold[i]),
      .scan_en(scan_en),
      .resync(!map_enable[i] || overrun),
      .ptp_enable(ptp_enable[i]),
      .word_valid(word_valid),
      .code0(code0),
      .code1(code1),
      .sfd_mark(sfd_mark),
      .word_moved(word_moved),
      .synced(),
      .synced_next(synced_next),
      .ts_pop(ts_pop),
      .ts_valid(ts_valid),
      .ts_value(ts_value),
      .write_valid(write_valid),
      .write_word(write_word),
      .file_valid(file_valid[i]),
      .file_index(file_index[5*i +: 5]),
      .file_value(file_value[64*i +: 64]),
      .file_ready(file_ready[i]),
      .frames(frames[32*i +: 32]),
      .bad_fcs(bad_fcs[16*i +: 16]),
      .code_errors(code_errors[16*i +: 16])
    );

    map_buffer u_map_buffer (
      .core_clk(core_clock),
      .core_rst_n(core_rst_n),
      .lane_clear(lane_hold[i]),
      .scan_mode(scan_mode),
      .write_valid(write_valid),
      .write_word(write_word),
      .block_request(block_request),
      .read_hold(read_hold),
      .read_valid(read_valid),
      .read_fresh(read_fresh),
      .read_word(read_word),
      .read_ready(read_ready),
      .read_spare(read_spare),
      .written(written),
      .fill(fill[10*i +: 10]),
      .overrun(overrun)
    );

    ptp_correction u_correction (
      .core_clk(core_clock),
      .core_rst_n(core_rst_n),
      .lane_clear(lane_hold[i]),
      .scan_en(scan_en),
      .tod(tod_egress[64*i +: 64]),
      .egress_sfd(egress_sfd[2*i +: 2]),
      .ts_read_request(ts_read_request[i]),
      .ts_read_index(ts_read_index[5*i +: 5]),
      .ts_read_grant(ts_read_grant[i]),
      .ts_read_valid(ts_read_valid[i]),
      .ts_read_data(ts_read_data),
      .ts_filed(ts_filed[6*i +: 6]),
      .events(events[16*i +: 16]),
      .read_valid(read_valid),
      .read_fresh(read_fresh),
      .read_word(read_word),
      .read_hold(read_hold),
      .word_valid(corrected_valid),
      .word_chars(corrected_chars),
      .word_sfd(corrected_sfd),
      .sfd_latency(sfd_latency)
    );

    transcoder u_transcoder (
      .core_clk(core_clock),
      .core_rst_n(core_rst_n),
      .lane_clear(lane_hold[i]),
      .word_valid(corrected_valid),
      .word_chars(corrected_chars),
      .word_sfd(corrected_sfd),
      .block_valid(block_valid),
      .block_bytes(block_bytes),
      .block_sfd(block_sfd),
      .trailer_valid(trailer_valid),
      .trailer_bytes(trailer_bytes)
    );

    gmp_engine u_gmp (
      .core_clk(core_clock),
      .core_rst_n(core_rst_n),
      .lane_clear(lane_hold[i]),
      .map_enable(map_enable[i]),
      .lane_reset(lane_hold[i]),
      .cal_valid(cal_valid),
      .cal_row(cal_row),
      .cal_word(cal_word),
      .cal_fs(cal_fs),
      .cal_mfas(cal_mfas),
      .lane_word(lane_word[16*i +: 16]),
      .lane_sfd(lane_sfd[2*i +: 2]),
      .cm(cm[14*i +: 14]),
      .mapping(mapping[i]),
      .csf(csf[i]),
      .latency(latency[8*i +: 8]),
      .written(written),
      .fill(fill[10*i +: 10]),
      .read_spare(read_spare),
      .read_ready(read_ready),
      .block_request(block_request),
      .block_valid(block_valid),
      .block_bytes(block_bytes),
      .block_sfd(block_sfd),
      .word_valid(corrected_valid),
      .word_controls({corrected_chars[17], corrected_chars[8]}),
      .trailer_valid(trailer_valid),
      .trailer_bytes(trailer_bytes),
      .sfd_latency(sfd_latency)
    );
  end

  // Shared units
  tod_spine #(.LANES(LANES)) u_tod_spine (
    .core_clk(core_clock),
    .tod(tod),
    .tod_ingress(tod_ingress),
    .tod_egress(tod_egress)
  );

  ts_store #(.LANES(LANES)) u_ts_store (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .lane_clear(lane_hold),
    .file_valid(file_valid),
    .file_index(file_index),
    .file_value(file_value),
    .file_ready(file_ready),
    .filed(ts_filed),
    .read_request(ts_read_request),
    .read_index(ts_read_index),
    .read_grant(ts_read_grant),
    .read_valid(ts_read_valid),
    .read_data(ts_read_data)
  );

  odu_framer #(.LANES(LANES)) u_framer (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .cal_valid(cal_valid),
    .cal_row(cal_row),
    .cal_word(cal_word),
    .cal_fs(cal_fs),
    .cal_mfas(cal_mfas),
    .lane_word(lane_word),
    .lane_sfd(lane_sfd),
    .egress_sfd(egress_sfd),
    .odu_data(odu_data),
    .odu_valid(odu_valid),
    .odu_fs(odu_fs)
  );

  ahb_regs #(.LANES(LANES)) u_regs (
    .hclk(ahb_clock),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .map_enable(map_enable),
    .ptp_enable(ptp_enable),
    .serdes_latency(serdes_latency),
    .lane_reset(lane_reset),
    .mapping(mapping),
    .csf(csf),
    .cm(cm),
    .fill(fill),
    .frames(frames),
    .events(events),
    .bad_fcs(bad_fcs),
    .code_errors(code_errors),
    .restarts(restarts),
    .latency(latency)
  );

endmodule
