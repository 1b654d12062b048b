// Timestamp store for the filed ingress entries of all lanes.
//
// Two 256x32 macros hold the high and low words of 32 entries per lane at address {lane, index}. A
// round-robin arbiter takes one filing a cycle from the parsers and a second one takes one prefetch read a
// cycle from the correction stages. Both arbiters register their grant, so each request is served from a
// registered one-hot grant and the data muxes stay shallow.
module ts_store #(
  parameter int LANES = 8
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_mode,
  input  logic [LANES-1:0]    lane_clear,
  input  logic [LANES-1:0]    file_valid,
  input  logic [5*LANES-1:0]  file_index,
  input  logic [64*LANES-1:0] file_value,
  output logic [LANES-1:0]    file_ready,
  output logic [6*LANES-1:0]  filed,
  input  logic [LANES-1:0]    read_request,
  input  logic [5*LANES-1:0]  read_index,
  output logic [LANES-1:0]    read_grant,
  output logic [LANES-1:0]    read_valid,
  output logic [63:0]         read_data
);

  // Round-robin pick: lowest eligible lane above the last grant, else the lowest eligible lane
  function automatic logic [LANES-1:0] pick(input logic [LANES-1:0] eligible, input logic [LANES-1:0] above);
    logic [LANES-1:0] masked;
    logic [LANES-1:0] source;
    logic             found;
    masked = eligible & above;
    source = (masked != '0) ? masked : eligible;
    pick = '0;
    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (source[i] && !found) begin
        pick[i] = 1'b1;
        found = 1'b1;
      end
    end
  endfunction

  // lanes above a one-hot grant
  function automatic logic [LANES-1:0] lanes_above(input logic [LANES-1:0] grant);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      lanes_above[i] = seen;
      seen = seen | grant[i];
    end
  endfunction

  // Write arbiter
  logic [LANES-1:0] write_grant_q;
  logic [LANES-1:0] write_above_q;
  logic [LANES-1:0] write_eligible;
  logic [LANES-1:0] write_pick;

  // A lane granted in this cycle still shows its old request, so it sits out one cycle. A lane that
  // clears can still win in the clear's first cycle, and its take is dropped, which keeps the lane
  // clear off the arbiter.
  assign write_eligible = file_valid & ~write_grant_q;
  assign write_pick = pick(write_eligible, write_above_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_grant_q <= '0;
      write_above_q <= '0;
    end else begin
      write_grant_q <= write_pick;
      if (write_pick != '0) begin
        write_above_q <= lanes_above(write_pick);
      end
    end
  end

  assign file_ready = write_grant_q;

  // Write registers into the macros
  logic [LANES-1:0] write_take;
  logic [7:0]       write_address_d;
  logic [63:0]      write_data_d;

  assign write_take = write_grant_q & file_valid & ~lane_clear;

  always_comb begin
    write_address_d = '0;
    write_data_d = '0;
    for (int i = 0; i < LANES; i++) begin
      if (write_grant_q[i]) begin
        write_address_d = write_address_d | {3'(i), file_index[5*i +: 5]};
        write_data_d = write_data_d | file_value[64*i +: 64];
      end
    end
  end

  logic             write_enable_q;
  logic [LANES-1:0] write_lane_q;
  logic [7:0]       write_address_q;
  logic [63:0]      write_data_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_enable_q <= 1'b0;
      write_lane_q <= '0;
    end else begin
      write_enable_q <= write_take != '0;
      write_lane_q <= write_take;
    end
  end

  always_ff @(posedge core_clk) begin
    write_address_q <= write_address_d;
    write_data_q <= write_data_d;
  end

  // Filed counters, advanced at the edge that writes the macros
  logic [6*LANES-1:0] filed_q;

  for (genvar i = 0; i < LANES; i++) begin : g_filed
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        filed_q[6*i +: 6] <= '0;
      end else if (lane_clear[i]) begin
        filed_q[6*i +: 6] <= '0;
      end else if (write_lane_q[i]) begin
        filed_q[6*i +: 6] <= filed_q[6*i +: 6] + 6'd1;
      end
    end
  end

  assign filed = filed_q;

  // Read arbiter
  logic [LANES-1:0] read_grant_q;
  logic [LANES-1:0] read_above_q;
  logic [LANES-1:0] read_eligible;
  logic [LANES-1:0] read_pick;

  assign read_eligible = read_request & ~read_grant_q;
  assign read_pick = pick(read_eligible, read_above_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_grant_q <= '0;
      read_above_q <= '0;
    end else begin
      read_grant_q <= read_pick;
      if (read_pick != '0) begin
        read_above_q <= lanes_above(read_pick);
      end
    end
  end

  assign read_grant = read_grant_q;

  // Read pipeline
  //
  // Grant to read_valid is three cycles. With read_grant high in cycle k, the address register loads at
  // the end of k, the macros sample it at the end of k+1 and give data after the falling edge, and
  // read_data_q captures it at the end of k+2, so read_valid and read_data are seen in cycle k+3.
  //
  // A read and a write of one address at the same edge cannot occur, because a lane asks for an entry only
  // after filed counts its write. If it did occur, the write would land correctly and the read data of that
  // cycle would be undefined.
  logic [LANES-1:0] read_take;
  logic [7:0]       read_address_d;

  assign read_take = read_grant_q & read_request & ~lane_clear;

  always_comb begin
    read_address_d = '0;
    for (int i = 0; i < LANES; i++) begin
      if (read_grant_q[i]) begin
        read_address_d = read_address_d | {3'(i), read_index[5*i +: 5]};
      end
    end
  end

  logic             read_enable_q;
  logic [7:0]       read_address_q;
  logic [LANES-1:0] read_lane_q;
  logic [LANES-1:0] read_pending_q;
  logic [LANES-1:0] read_valid_q;
  logic [63:0]      read_data_q;
  logic [31:0]      macro_high;
  logic [31:0]      macro_low;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_enable_q <= 1'b0;
      read_lane_q <= '0;
      read_pending_q <= '0;
      read_valid_q <= '0;
    end else begin
      read_enable_q <= read_take != '0;
      read_lane_q <= read_take;
      read_pending_q <= read_lane_q & ~lane_clear;
      read_valid_q <= read_pending_q & ~lane_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    read_address_q <= read_address_d;
    read_data_q <= {macro_high, macro_low};
  end

  assign read_valid = read_valid_q;
  assign read_data = read_data_q;

  // Macros
  sram_256x32 u_ram_high (
    .clk(core_clk),
    .scan_mode(scan_mode),
    .write_enable(write_enable_q),
    .write_address(write_address_q),
    .write_data(write_data_q[63:32]),
    .read_enable(read_enable_q),
    .read_address(read_address_q),
    .read_data(macro_high)
  );

  sram_256x32 u_ram_low (
    .clk(core_clk),
    .scan_mode(scan_mode),
    .write_enable(write_enable_q),
    .write_address(write_address_q),
    .write_data(write_data_q[31:0]),
    .read_enable(read_enable_q),
    .read_address(read_address_q),
    .read_data(macro_low)
  );

endmodule
