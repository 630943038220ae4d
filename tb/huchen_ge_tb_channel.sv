// Huchen-GE channel controller model
module huchen_ge_tb_channel (
  input  logic [2:0]   channel,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [47:0]  req_data,
  output logic [31:0]  bank_ready,
  output logic         rd_valid,
  output logic [255:0] rd_data
);
  import huchen_ge_tb_pkg::*;

  typedef struct packed {
    logic [63:0] accepted;
    logic before_reset;
    logic full_mask;
    logic [255:0] data;
  } owed_t;

  owed_t owed [$];
  logic [31:0] row_open;
  logic [21:0] open_row [32];
  int low_count [32];
  logic [31:0] closing;
  int stall_count;
  int refresh_count;
  logic [63:0] cycle;
  logic [63:0] release_cycle;

  // request held without ready at the last edge
  logic held_valid;
  logic [47:0] held_data;

  // Bank-flag rule: banks whose flag rose with requests waiting, and the cycles counted since
  logic [31:0] flag_watch;
  logic [63:0] flag_rise [32];
  realtime flag_rise_time [32];
  int flag_counted [32];

  // Buckets at the port, to find long ones during which a watched flag rose
  int bucket_reads [32];
  logic [31:0] bucket_watched;

  // Reset edges, so that an edge compares with the reset level from before its own time step
  realtime reset_fell;
  realtime reset_rose;

  // returns of the last edge, for bursts and back-to-back counting
  logic returned_last;
  logic full_returned_last;

  initial begin
    req_ready = 0;
    bank_ready = '1;
    rd_valid = 0;
    rd_data = '0;
    row_open = '0;
    closing = '0;
    cycle = 0;
    held_valid = 0;
    flag_watch = '0;
    bucket_watched = '0;
    reset_fell = 0.0;
    reset_rose = -1.0;
    stall_count = 0;
    refresh_count = 0;
    release_cycle = 0;
    returned_last = 0;
    full_returned_last = 0;
    for (int b = 0; b < 32; b++) begin
      low_count[b] = 0;
      bucket_reads[b] = 0;
    end
  end

  // Record the reset edges
  always @(negedge rst_n)
    reset_fell = $realtime;

  always @(posedge rst_n)
    reset_rose = $realtime;

  // Check the reset gating at every edge and just after assertion. A reset that changes in the time
  // step of the clock edge is left to the later check, since the edge may see either side of it.
  always @(posedge clk)
    if (!rst_n && reset_fell > reset_rose && reset_fell < $realtime && req_valid)
      fail($sformatf("channel %0d: request valid while its reset is asserted", channel));

  always @(negedge rst_n) begin
    #0.02;
    if (!rst_n && req_valid)
      fail($sformatf("channel %0d: request valid just after its reset asserted", channel));
  end

  // Judge whether bank b has requests waiting in the drain. An entry sent to this channel and not yet
  // seen in a request is surely there once a request has left for a later entry of its lane, because
  // entries of one lane reach the partition in order, batches are handed to the drain in order, and a
  // batch is handed over whole.
  function automatic bit bank_waiting(int bank, bit proven);
    foreach (waiting[channel][i])
      if (waiting[channel][i].bank == 5'(bank)
          && (!proven || issued_beat[channel][waiting[channel][i].lane] > waiting[channel][i].beat))
        return 1;
    return 0;
  endfunction

  // Note a request that has just reached the port. Entries of its granule whose element is in the mask
  // leave the waiting list with it, since they may have merged into it.
  function automatic void note_request(logic [47:0] data);
    logic [34:0] granule;
    int epoch;
    logic [2:0] lane;
    if (!resolve_request(channel, data[40:32], data[31:0], data[44:41], granule, epoch) || epoch != 0)
      return;
    lane = data[34:32];
    if (sequence_beat[0][data[40:32]] > issued_beat[channel][lane])
      issued_beat[channel][lane] = sequence_beat[0][data[40:32]];
    for (int i = waiting[channel].size() - 1; i >= 0; i--)
      if (waiting[channel][i].number == data[40:32]
          || (waiting[channel][i].granule == granule && data[41 + waiting[channel][i].element]))
        waiting[channel].delete(i);
  endfunction

  // Check that reads of one bank and row that begin with entries of one lane leave in the lane's order.
  // Skip a tag that also matches the epoch before the last core reset, since the partition may finish
  // a bucket of that epoch after the reset.
  function automatic void check_lane_order(logic [47:0] data);
    logic [34:0] granule;
    logic [8:0] tag;
    logic [29:0] key;
    int beat;
    tag = data[40:32];
    if (!match_request(0, channel, tag, data[31:0], data[44:41], granule)
        || match_request(1, channel, tag, data[31:0], data[44:41], granule))
      return;
    key = {tag[2:0], data[31:10], data[9:5]};
    beat = sequence_beat[0][tag];
    if (lane_read_beat[channel].exists(key)) begin
      lane_order_checks++;
      if (beat < lane_read_beat[channel][key]) begin
        lane_order_failures++;
        fail($sformatf("channel %0d: lane %0d read of bank %0d row %h, tag %0d of beat %0d, after tag %0d of beat %0d",
                       channel, tag[2:0], data[9:5], data[31:10], tag, beat, lane_read_tag[channel][key],
                       lane_read_beat[channel][key]));
        return;
      end
    end
    lane_read_beat[channel][key] = beat;
    lane_read_tag[channel][key] = tag;
  endfunction

  function automatic int refresh_length();
    refreshes[channel]++;
    return refresh_shortest[channel]
           + int'(random_below(refresh_longest[channel] - refresh_shortest[channel] + 1));
  endfunction

  function automatic void check_request(logic [47:0] data);
    logic close_row;
    logic open_row_bit;
    logic open_only;
    logic [3:0] mask;
    logic [8:0] tag;
    logic [21:0] row;
    logic [4:0] bank;
    logic [34:0] granule;
    int epoch;
    owed_t read;
    close_row = data[46];
    open_row_bit = data[45];
    mask = data[44:41];
    tag = data[40:32];
    row = data[31:10];
    bank = data[9:5];

    // An open-only request (open_row alone, with an empty mask) opens the row and reads nothing
    open_only = open_row_bit && !close_row && mask == 0;
    if (^data)
      fail($sformatf("channel %0d: request %h has bad parity", channel, data));
    if (mask == 0 && !open_only)
      fail($sformatf("channel %0d: request %h has an empty mask", channel, data));

    // Check the bank state
    if (open_row_bit) begin
      if (!bank_ready[bank] || closing[bank])
        fail($sformatf("channel %0d: open_row to bank %0d while its flag is low", channel, bank));
      if (row_open[bank])
        fail($sformatf("channel %0d: open_row to bank %0d while row %h is open", channel, bank, open_row[bank]));
      row_open[bank] = 1;
      open_row[bank] = row;
      bucket_reads[bank] = 0;
      bucket_watched[bank] = 0;
    end else if (!row_open[bank]) begin
      fail($sformatf("channel %0d: request without open_row to bank %0d, which has no open row", channel, bank));
    end else if (open_row[bank] != row) begin
      fail($sformatf("channel %0d: request to row %h of bank %0d, open row %h", channel, row, bank, open_row[bank]));
    end

    // No read data is owed for an open-only request
    if (open_only) begin
      open_only_requests++;
      return;
    end

    // Map the tag back to the granule
    if (!resolve_request(channel, tag, data[31:0], mask, granule, epoch)) begin
      fail($sformatf("channel %0d: tag %0d does not match granule %h, mask %b", channel, tag, data[31:0], mask));
      granule = '0;
    end

    read.accepted = cycle;
    read.before_reset = core_in_reset;
    read.full_mask = (mask == 4'hF);
    read.data = memory_granule(granule);
    owed.push_back(read);
    reads[channel]++;
    bucket_reads[bank]++;

    // Count a long bucket during which a watched flag rose
    if (close_row) begin
      row_open[bank] = 0;
      if (bucket_watched[bank] && bucket_reads[bank] >= 12)
        flag_rule_midbucket++;
    end
  endfunction

  // The controller shares the channel reset, so owed reads and open rows go at once
  always @(posedge clk or negedge rst_n) begin
    logic accept;
    logic fresh;
    logic [4:0] bank;
    logic [31:0] rising;

    if (!rst_n) begin
      owed.delete();
      row_open = '0;
      held_valid = 0;
      flag_watch = '0;
      bucket_watched = '0;
      forget_channel(channel);
      returned_last = 0;
      full_returned_last = 0;
      stall_count = 0;
      refresh_count = 0;
      bucket_held[channel] = 0;
      owed_reads[channel] = 0;
      open_rows[channel] = '0;
      req_ready <= !ready_force_low[channel] && chance(ready_percent[channel]);
      bank_ready <= '1;
      closing = '0;
      for (int b = 0; b < 32; b++)
        low_count[b] = 0;
      rd_valid <= 0;
    end else begin
      cycle = cycle + 1;

      // Mark the reads owed across a core reset
      if (core_in_reset) begin
        release_cycle = cycle;
        foreach (owed[i])
          owed[i].before_reset = 1;
      end

      // Check the request protocol
      if (held_valid && (!req_valid || req_data != held_data))
        fail($sformatf("channel %0d: request %h withdrawn or changed before ready", channel, held_data));
      accept = req_valid && req_ready;
      fresh = req_valid && !held_valid;
      held_valid = req_valid && !req_ready;
      held_data = req_data;
      bank = req_data[9:5];
      if (fresh && req_data[44:41] != 0) begin
        note_request(req_data);
        check_lane_order(req_data);
      end

      // Drop the watched flags when the core reset discards the waiting buckets
      if (core_in_reset)
        flag_watch = '0;

      // Check the bank-flag rule, counting only cycles with ready high
      for (int b = 0; b < 32; b++) begin
        if (flag_watch[b]) begin
          if (req_valid && req_data[45] && req_data[9:5] == 5'(b)) begin
            flag_watch[b] = 0;
            flag_rule_checks++;
            if (flag_counted[b] + 1 > flag_rule_worst)
              flag_rule_worst = flag_counted[b] + 1;
          end else if (req_ready) begin
            flag_counted[b]++;
            if (flag_counted[b] == 5)
              fail_flag_rule($sformatf("channel %0d: bank %0d flag rose at cycle %0d (%0.3f ns) with requests waiting, no open_row after 5 cycles with ready high",
                                       channel, b, flag_rise[b], flag_rise_time[b]));
          end
        end
      end

      // Count down closing banks
      rising = '0;
      for (int b = 0; b < 32; b++) begin
        if (low_count[b] > 0) begin
          low_count[b]--;
          if (low_count[b] == 0) begin
            bank_ready[b] <= 1;
            rising[b] = 1;
          end
        end
      end

      // Lower the flags of the banks closed at the last edge. The interface lowers a flag on the edge
      // after the one that accepts close_row, so the partition first samples it low two edges later.
      for (int b = 0; b < 32; b++) begin
        if (closing[b]) begin
          closing[b] = 0;
          low_count[b] = CLOSE_CYCLES + flag_extra_fixed[channel] + flag_extra_bank[channel][b]
                       + int'(random_below(flag_extra_max[channel] + 1));
          bank_ready[b] <= 0;
        end
      end

      // Watch each rising flag whose bank surely has requests waiting. Flags that rise together are
      // not bound when another of them may have requests waiting, since no order is stated for them.
      for (int b = 0; b < 32; b++) begin
        bit together;
        if (!rising[b] || core_in_reset || !bank_waiting(b, 0))
          continue;
        if (!bank_waiting(b, 1)) begin
          flag_rule_unproven++;
          continue;
        end
        together = 0;
        for (int other = 0; other < 32; other++)
          if (other != b && rising[other] && bank_waiting(other, 0))
            together = 1;
        if (together) begin
          flag_rule_together++;
        end else begin
          flag_watch[b] = 1;
          flag_rise[b] = cycle;
          flag_rise_time[b] = $realtime;
          flag_counted[b] = 0;
          bucket_watched = bucket_watched | (row_open & ~(32'd1 << b));
        end
      end

      if (accept) begin
        check_request(req_data);
        if (req_data[46])
          closing[bank] = 1;
      end

      // Hold every return back during a refresh
      if (refresh_count > 0) begin
        refresh_count--;
      end else if (refresh_per_mille[channel] > 0 && random_below(1000) < refresh_per_mille[channel]) begin
        refresh_count = refresh_length();
      end

      // Return read data in order, 24 cycles after acceptance or later in bursts. A burst starts only
      // when its first read is twice the latency old, because merged reads leave the drain several
      // cycles apart and would otherwise seldom return back to back.
      rd_valid <= 0;
      if (refresh_count == 0 && owed.size() > 0 && cycle >= owed[0].accepted + READ_LATENCY - 1
          && (!bunch_returns[channel] || returned_last || cycle >= owed[0].accepted + 2 * READ_LATENCY)) begin
        if (owed[0].full_mask && full_returned_last)
          full_reads_back_to_back++;
        full_returned_last = owed[0].full_mask;
        returned_last = 1;
        rd_valid <= 1;
        rd_data <= owed[0].data;
        if (owed[0].before_reset && cycle >= release_cycle + LATE_RETURN_CYCLES)
          late_returns[channel]++;
        void'(owed.pop_front());
      end else begin
        returned_last = 0;
        full_returned_last = 0;
      end

      // Stop behind a bucket with several reads, its reads held back by a refresh
      if (!hold_open_bucket[channel] || row_open == 0) begin
        bucket_held[channel] = 0;
      end else if (!bucket_held[channel]) begin
        bucket_held[channel] = 1;
        if (refresh_count == 0)
          refresh_count = refresh_length();
      end

      // Drive ready
      if (ready_force_low[channel] || bucket_held[channel]) begin
        req_ready <= 0;
      end else if (stall_count > 0) begin
        stall_count--;
        req_ready <= 0;
      end else if (stall_per_mille[channel] > 0 && random_below(1000) < stall_per_mille[channel]) begin
        stall_count = 1 + int'(random_below(stall_max[channel]));
        req_ready <= 0;
      end else begin
        req_ready <= chance(ready_percent[channel]);
      end

      owed_reads[channel] = owed.size();
      open_rows[channel] = row_open;
    end
  end

endmodule
