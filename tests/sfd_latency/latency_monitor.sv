// Each SFD's read to egress time, against the correction stage's worst, and the egress events it
// owes, bound into ptp_correction

package sfd_latency_tally;
  int monitors = 0;
  int finished = 0;
  int sfds = 0;
  int worst = 0;
  int most_in_flight = 0;
  int mismatches = 0;
  int most_owed = 0;
  int lookahead_sfds = 0;
  int lookahead_worst = 0;
endpackage

module sfd_latency_monitor (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       lane_clear,
  input logic       read_valid,
  input logic       read_fresh,
  input logic       in_sof,
  input logic [1:0] egress_sfd,
  input logic [1:0] egress_owed_q,
  input logic [7:0] sfd_latency
);

  // the monitor's own path names the lane
  string lane;

  initial begin
    lane = $sformatf("%m");
    sfd_latency_tally::monitors++;
  end

  // An SFD word is fresh in stage 2 two edges after its read address loaded, and its mark shows on
  // egress_sfd one edge after the east output register loaded its byte. Marks leave in order, two
  // for a word that carries two SFDs, and a lane clear drops the SFDs in flight. The worst is the
  // register's value one edge after the mark, so each edge first compares the last edge's worst.
  longint edges = 0;
  longint read_edge[$];
  bit running = 0;
  int worst = 0;
  int sfds = 0;
  int most_in_flight = 0;
  int mismatches = 0;

  // The first three fresh reads after a lane clear are the look-ahead reads. An SFD among them, in
  // place p (0 to 2), counts as read 3 - p cycles before the fourth fresh read, so the wait for the
  // lane's first block is left out. Such SFDs stand first in read_edge and are dated at that read.
  int fresh_reads = 0;
  int lookahead_places[$];
  bit lookahead[$];
  int lookahead_sfds = 0;
  int lookahead_worst = 0;

  // A word with two SFDs owes the second egress event to the next cycle without an SFD. Two such
  // words owe at most two, and a third owed event would wrap the count.
  int most_owed = 0;

  always @(posedge core_clk)
    if (core_rst_n === 1'b1 && egress_owed_q > most_owed) most_owed = egress_owed_q;

  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) egress_owed_q <= 2'd2)
    else $error("sfd_latency: lane %s owes %0d egress events", lane, egress_owed_q);

  always @(posedge core_clk) begin
    int marks;
    edges++;
    if (core_rst_n !== 1'b1) begin
      read_edge.delete();
      lookahead.delete();
      lookahead_places.delete();
      fresh_reads = 0;
      worst = 0;
      running = 0;
    end else begin
      if (running && sfd_latency !== 8'(worst)) begin
        mismatches++;
        if (mismatches <= 5)
          $display("sfd_latency: lane %s reads %0d at %0t against %0d timed", lane, sfd_latency, $time, worst);
      end
      marks = (egress_sfd == 2'b11) ? 2 : (egress_sfd != 2'b00) ? 1 : 0;
      repeat (marks)
        if (read_edge.size() > 0) begin
          longint age;
          age = (edges - 2) - read_edge.pop_front();
          if (age > 255) age = 255;
          if (age > worst) worst = int'(age);
          sfds++;
          if (lookahead.pop_front()) begin
            lookahead_sfds++;
            if (age > lookahead_worst) lookahead_worst = int'(age);
          end
        end
      if (lane_clear) begin
        read_edge.delete();
        lookahead.delete();
        lookahead_places.delete();
        fresh_reads = 0;
      end else if (read_valid && read_fresh) begin
        if (fresh_reads == 3) begin
          foreach (lookahead_places[i]) read_edge[i] = (edges - 3) - (3 - lookahead_places[i]);
          lookahead_places.delete();
        end
        if (in_sof) begin
          read_edge.push_back(edges - 3);
          lookahead.push_back(fresh_reads < 3);
          if (fresh_reads < 3) lookahead_places.push_back(fresh_reads);
          if (read_edge.size() > most_in_flight) most_in_flight = read_edge.size();
        end
        if (fresh_reads < 4) fresh_reads++;
      end
      running = 1;
    end
  end

  final begin
    $display("sfd_latency: lane %s worst %0d cycles over %0d SFDs, up to %0d in flight, %0d mismatches, up to %0d owed, %0d look-ahead SFDs up to %0d cycles",
             lane, worst, sfds, most_in_flight, mismatches, most_owed, lookahead_sfds, lookahead_worst);
    sfd_latency_tally::sfds += sfds;
    sfd_latency_tally::mismatches += mismatches;
    if (worst > sfd_latency_tally::worst) sfd_latency_tally::worst = worst;
    if (most_in_flight > sfd_latency_tally::most_in_flight) sfd_latency_tally::most_in_flight = most_in_flight;
    if (most_owed > sfd_latency_tally::most_owed) sfd_latency_tally::most_owed = most_owed;
    sfd_latency_tally::lookahead_sfds += lookahead_sfds;
    if (lookahead_worst > sfd_latency_tally::lookahead_worst) sfd_latency_tally::lookahead_worst = lookahead_worst;
    sfd_latency_tally::finished++;
    if (sfd_latency_tally::finished == sfd_latency_tally::monitors)
      $display("sfd_latency: overall worst %0d cycles over %0d SFDs in %0d lanes, up to %0d in flight, %0d mismatches, up to %0d owed, %0d look-ahead SFDs up to %0d cycles",
               sfd_latency_tally::worst, sfd_latency_tally::sfds, sfd_latency_tally::monitors,
               sfd_latency_tally::most_in_flight, sfd_latency_tally::mismatches, sfd_latency_tally::most_owed,
               sfd_latency_tally::lookahead_sfds, sfd_latency_tally::lookahead_worst);
  end

endmodule
