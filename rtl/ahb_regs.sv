// AHB-Lite register file with the settings and status crossings to the core.
//
// The hclk side decodes transfers, keeps the RW settings and answers reads from a registered mux (the one
// wait state). Settings cross to the core as one vector under a toggle handshake, and writes wait while an
// update is on its way or the core is in reset. The core sends a snapshot of every status field back the
// same way without pause, and the hclk side keeps it in a mirror that reads never see half loaded.
module ahb_regs #(
  parameter int LANES = 8
) (
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp,
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,
  output logic [LANES-1:0]    map_enable,
  output logic [LANES-1:0]    ptp_enable,
  output logic [16*LANES-1:0] serdes_latency,
  input  logic [LANES-1:0]    lane_reset,
  input  logic [LANES-1:0]    mapping,
  input  logic [LANES-1:0]    csf,
  input  logic [14*LANES-1:0] cm,
  input  logic [10*LANES-1:0] fill,
  input  logic [32*LANES-1:0] frames,
  input  logic [16*LANES-1:0] events,
  input  logic [16*LANES-1:0] bad_fcs,
  input  logic [16*LANES-1:0] code_errors,
  input  logic [8*LANES-1:0]  restarts,
  input  logic [8*LANES-1:0]  latency
);

  // settings per lane: {serdes_latency, ptp_enable, map_enable}
  localparam int SETTING_BITS = 18;
  localparam logic [SETTING_BITS-1:0] SETTING_DEFAULT = 18'h00003;

  // status per lane, packed from bit 0 up
  localparam int STATUS_BITS = 123;
  localparam int ST_LANE_RESET = 0;
  localparam int ST_MAPPING = 1;
  localparam int ST_CSF = 2;
  localparam int ST_CM = 3;
  localparam int ST_FILL = 17;
  localparam int ST_FRAMES = 27;
  localparam int ST_EVENTS = 59;
  localparam int ST_BAD_FCS = 75;
  localparam int ST_CODE_ERRORS = 91;
  localparam int ST_RESTARTS = 107;
  localparam int ST_LATENCY = 115;

  localparam logic [31:0] ID_VALUE = {16'h0B0E, 8'h01, 8'(LANES)};

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_LANE_STATUS = 10'h001;
  localparam logic [9:0] ADDR_SCRATCH = 10'h002;
  localparam logic [2:0] LANE_CTRL = 3'd0;
  localparam logic [2:0] LANE_SERDES_LATENCY = 3'd1;
  localparam logic [2:0] LANE_MAP_STATUS = 3'd2;
  localparam logic [2:0] LANE_FRAMES = 3'd3;
  localparam logic [2:0] LANE_EVENTS = 3'd4;
  localparam logic [2:0] LANE_ERRORS = 3'd5;

  // bus states
  localparam logic [2:0] BUS_IDLE = 3'd0;
  localparam logic [2:0] BUS_READ_WAIT = 3'd1;
  localparam logic [2:0] BUS_READ_DONE = 3'd2;
  localparam logic [2:0] BUS_WRITE = 3'd3;
  localparam logic [2:0] BUS_ERROR_FIRST = 3'd4;
  localparam logic [2:0] BUS_ERROR_LAST = 3'd5;

  // Core reset state and handshake returns
  logic core_running;
  logic settings_ack_seen;
  logic status_req_seen;
  logic settings_ack_q;
  logic status_req_q;

  synchronizer u_core_running_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_rst_n),
    .q(core_running)
  );

  synchronizer u_settings_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(settings_ack_q),
    .q(settings_ack_seen)
  );

  synchronizer u_status_req_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(status_req_q),
    .q(status_req_seen)
  );

  // Settings update state
  logic settings_req_q;
  logic send_needed_q;
  logic settings_pending;
  logic write_block;

  assign settings_pending = settings_req_q != settings_ack_seen;
  assign write_block = settings_pending | send_needed_q | !core_running;

  // Bus state
  logic [2:0] bus_state_q;
  logic [9:0] address_q;
  logic       transfer;
  logic       transfer_bad;
  logic [2:0] transfer_state;
  logic       bus_ready;
  logic       write_commit;

  assign transfer = hsel & htrans[1] & hready;
  assign transfer_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  always_comb begin
    if (!transfer) begin
      transfer_state = BUS_IDLE;
    end else if (transfer_bad) begin
      transfer_state = BUS_ERROR_FIRST;
    end else if (hwrite) begin
      transfer_state = BUS_WRITE;
    end else begin
      transfer_state = BUS_READ_WAIT;
    end
  end

  always_comb begin
    case (bus_state_q)
      BUS_READ_WAIT: bus_ready = 1'b0;
      BUS_ERROR_FIRST: bus_ready = 1'b0;
      BUS_WRITE: bus_ready = !write_block;
      default: bus_ready = 1'b1;
    endcase
  end

  assign write_commit = (bus_state_q == BUS_WRITE) && !write_block;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state_q <= BUS_IDLE;
      address_q <= '0;
    end else begin
      case (bus_state_q)
        BUS_READ_WAIT: bus_state_q <= BUS_READ_DONE;
        BUS_ERROR_FIRST: bus_state_q <= BUS_ERROR_LAST;
        default: begin
          if (bus_ready) begin
            bus_state_q <= transfer_state;
            if (transfer) begin
              address_q <= haddr[11:2];
            end
          end
        end
      endcase
    end
  end

  assign hreadyout = bus_ready;
  assign hresp = (bus_state_q == BUS_ERROR_FIRST) || (bus_state_q == BUS_ERROR_LAST);

  // Address decode
  logic       lane_space;
  logic [2:0] lane_select;
  logic [2:0] lane_offset;
  logic       lane_present;

  assign lane_space = address_q[9:6] == 4'h1;
  assign lane_select = address_q[5:3];
  assign lane_offset = address_q[2:0];
  assign lane_present = lane_space && (32'(lane_select) < LANES);

  // Register file
  logic [31:0]                    scratch_q;
  logic [SETTING_BITS*LANES-1:0] settings_q;
  logic                           setting_write;

  assign setting_write = write_commit && lane_present &&
                         (lane_offset == LANE_CTRL || lane_offset == LANE_SERDES_LATENCY);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      scratch_q <= '0;
    end else if (write_commit && address_q == ADDR_SCRATCH) begin
      scratch_q <= hwdata;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_setting
    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        settings_q[SETTING_BITS*i +: SETTING_BITS] <= SETTING_DEFAULT;
      end else if (setting_write && lane_select == 3'(i)) begin
        if (lane_offset == LANE_CTRL) begin
          settings_q[SETTING_BITS*i +: 2] <= hwdata[1:0];
        end else begin
          settings_q[SETTING_BITS*i + 2 +: 16] <= hwdata[15:0];
        end
      end
    end
  end

  // Settings request. While the core is in reset the request is held at 0, matching the core's cleared
  // acknowledge, and a full resend is queued for when the core runs again.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settings_req_q <= 1'b0;
      send_needed_q <= 1'b1;
    end else if (!core_running) begin
      settings_req_q <= 1'b0;
      send_needed_q <= 1'b1;
    end else if (setting_write || (send_needed_q && !settings_pending)) begin
      settings_req_q <= !settings_req_q;
      send_needed_q <= 1'b0;
    end
  end

  // Status mirror
  logic                         mirror_load;
  logic                         mirror_clk;
  logic                         status_ack_q;
  logic                         mirror_valid_q;
  logic [STATUS_BITS*LANES-1:0] snapshot_q;
  logic [STATUS_BITS*LANES-1:0] mirror_q;

  assign mirror_load = status_req_seen != status_ack_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_ack_q <= 1'b0;
      mirror_valid_q <= 1'b0;
    end else if (mirror_load) begin
      status_ack_q <= status_req_seen;
      mirror_valid_q <= 1'b1;
    end
  end

  clock_gate u_mirror_gate (
    .clk(hclk),
    .enable(mirror_load),
    .scan_en(scan_en),
    .clk_gated(mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    mirror_q <= snapshot_q;
  end

  // Read mux, registered in the wait state
  logic [STATUS_BITS*LANES-1:0] status_view;
  logic [31:0]                  lane_status_word;
  logic [31:0]                  read_word;
  logic [31:0]                  hrdata_q;

  // status reads zero until the first snapshot after hresetn
  assign status_view = mirror_valid_q ? mirror_q : '0;

  always_comb begin
    lane_status_word = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_status_word[i] = status_view[STATUS_BITS*i + ST_LANE_RESET];
      lane_status_word[8 + i] = status_view[STATUS_BITS*i + ST_MAPPING];
      lane_status_word[16 + i] = status_view[STATUS_BITS*i + ST_CSF];
    end
  end

  always_comb begin
    read_word = '0;
    if (address_q == ADDR_ID) begin
      read_word = ID_VALUE;
    end else if (address_q == ADDR_LANE_STATUS) begin
      read_word = lane_status_word;
    end else if (address_q == ADDR_SCRATCH) begin
      read_word = scratch_q;
    end
    for (int i = 0; i < LANES; i++) begin
      if (lane_space && lane_select == 3'(i)) begin
        case (lane_offset)
          LANE_CTRL: begin
            read_word[1:0] = settings_q[SETTING_BITS*i +: 2];
          end
          LANE_SERDES_LATENCY: begin
            read_word[15:0] = settings_q[SETTING_BITS*i + 2 +: 16];
          end
          LANE_MAP_STATUS: begin
            read_word[13:0] = status_view[STATUS_BITS*i + ST_CM +: 14];
            read_word[25:16] = status_view[STATUS_BITS*i + ST_FILL +: 10];
            read_word[28] = status_view[STATUS_BITS*i + ST_MAPPING];
            read_word[29] = status_view[STATUS_BITS*i + ST_LANE_RESET];
            read_word[30] = status_view[STATUS_BITS*i + ST_CSF];
          end
          LANE_FRAMES: begin
            read_word = status_view[STATUS_BITS*i + ST_FRAMES +: 32];
          end
          LANE_EVENTS: begin
            read_word[15:0] = status_view[STATUS_BITS*i + ST_EVENTS +: 16];
            read_word[31:16] = status_view[STATUS_BITS*i + ST_BAD_FCS +: 16];
          end
          LANE_ERRORS: begin
            read_word[15:0] = status_view[STATUS_BITS*i + ST_CODE_ERRORS +: 16];
            read_word[23:16] = status_view[STATUS_BITS*i + ST_RESTARTS +: 8];
            read_word[31:24] = status_view[STATUS_BITS*i + ST_LATENCY +: 8];
          end
          default: begin
            read_word = '0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (bus_state_q == BUS_READ_WAIT) begin
      hrdata_q <= read_word;
    end
  end

  assign hrdata = hrdata_q;

  // Settings copies
  logic                          settings_req_seen;
  logic                          settings_take;
  logic                          settings_clk;
  logic [SETTING_BITS*LANES-1:0] copies_q;

  synchronizer u_settings_req_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(settings_req_q),
    .q(settings_req_seen)
  );

  assign settings_take = settings_req_seen != settings_ack_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settings_ack_q <= 1'b0;
    end else if (settings_take) begin
      settings_ack_q <= settings_req_seen;
    end
  end

  clock_gate u_settings_gate (
    .clk(core_clk),
    .enable(settings_take),
    .scan_en(scan_en),
    .clk_gated(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copies_q <= {LANES{SETTING_DEFAULT}};
    end else begin
      copies_q <= settings_q;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_copy
    assign map_enable[i] = copies_q[SETTING_BITS*i];
    assign ptp_enable[i] = copies_q[SETTING_BITS*i + 1];
    assign serdes_latency[16*i +: 16] = copies_q[SETTING_BITS*i + 2 +: 16];
  end

  // Status snapshot
  logic                         status_ack_seen;
  logic                         snapshot_load_q;
  logic                         snapshot_clk;
  logic [STATUS_BITS*LANES-1:0] status_now;

  synchronizer u_status_ack_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(status_ack_q),
    .q(status_ack_seen)
  );

  // The bank loads one cycle after the load decision, at the edge that flips the request, so it never
  // changes while the hclk side may be copying it, and never during a core reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_load_q <= 1'b0;
      status_req_q <= 1'b0;
    end else begin
      snapshot_load_q <= (status_ack_seen == status_req_q) && !snapshot_load_q;
      if (snapshot_load_q) begin
        status_req_q <= !status_req_q;
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_status
    assign status_now[STATUS_BITS*i +: STATUS_BITS] = {
      latency[8*i +: 8],
      restarts[8*i +: 8],
      code_errors[16*i +: 16],
      bad_fcs[16*i +: 16],
      events[16*i +: 16],
      frames[32*i +: 32],
      fill[10*i +: 10],
      cm[14*i +: 14],
      csf[i],
      mapping[i],
      lane_reset[i]
    };
  end

  clock_gate u_snapshot_gate (
    .clk(core_clk),
    .enable(snapshot_load_q),
    .scan_en(scan_en),
    .clk_gated(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= status_now;
  end

endmodule
