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
  int stall_count;
  int refresh_count;
  logic [63:0] cycle;
  logic [63:0] release_cycle;

  // request held without ready at the last edge
  logic held_valid;
  logic [47:0] held_data;

  // 5-cycle rule: edge by which an open_row request must reach a bank whose flag rose
  logic [63:0] flag_deadline [32];
  logic [31:0] flag_watch;
  logic [63:0] flag_rise [32];
  logic [63:0] rose_at [32];
  logic [31:0] closed_for_more;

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
    cycle = 0;
    held_valid = 0;
    flag_watch = '0;
    closed_for_more = '0;
    reset_fell = 0.0;
    reset_rose = -1.0;
    stall_count = 0;
    refresh_count = 0;
    release_cycle = 0;
    returned_last = 0;
    full_returned_last = 0;
    for (int b = 0; b < 32; b++) begin
      low_count[b] = 0;
      rose_at[b] = 0;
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

  // The 5-cycle rule binds only while the drain is otherwise idle. A bucket of several reads meets it
  // only when nothing else waits, because a bucket of another bank may be armed in its place.
  function automatic bit flag_rule_applies(int bank);
    if (!flag_rule_armed[channel] || requests_to_come[channel][bank] == 0 || !closed_for_more[bank])
      return 0;
    for (int b = 0; b < 32; b++) begin
      if (b == bank)
        continue;
      if (requests_to_come[channel][b] > 0 && !single_read_banks[channel][bank])
        return 0;
      if (rose_at[b] != 0 && cycle - rose_at[b] <= 32)
        return 0;
    end
    return 1;
  endfunction

  function automatic int refresh_length();
    refreshes[channel]++;
    return refresh_shortest[channel]
           + int'(random_below(refresh_longest[channel] - refresh_shortest[channel] + 1));
  endfunction

  function automatic void check_request(logic [47:0] data);
    logic close_row;
    logic open_row_bit;
    logic [3:0] mask;
    logic [8:0] tag;
    logic [21:0] row;
    logic [4:0] bank;
    logic [34:0] granule;
    owed_t read;
    close_row = data[46];
    open_row_bit = data[45];
    mask = data[44:41];
    tag = data[40:32];
    row = data[31:10];
    bank = data[9:5];

    if (^data)
      fail($sformatf("channel %0d: request %h has bad parity", channel, data));
    if (mask == 0)
      fail($sformatf("channel %0d: request %h has an empty mask", channel, data));

    // Check the bank state
    if (open_row_bit) begin
      if (!bank_ready[bank])
        fail($sformatf("channel %0d: open_row to bank %0d while its flag is low", channel, bank));
      if (row_open[bank])
        fail($sformatf("channel %0d: open_row to bank %0d while row %h is open", channel, bank, open_row[bank]));
      row_open[bank] = 1;
      open_row[bank] = row;
    end else if (!row_open[bank]) begin
      fail($sformatf("channel %0d: request without open_row to bank %0d, which has no open row", channel, bank));
    end else if (open_row[bank] != row) begin
      fail($sformatf("channel %0d: request to row %h of bank %0d, open row %h", channel, row, bank, open_row[bank]));
    end

    // Map the tag back to the granule
    if (!resolve_request(channel, tag, data[31:0], mask, granule)) begin
      fail($sformatf("channel %0d: tag %0d does not match granule %h, mask %b", channel, tag, data[31:0], mask));
      granule = '0;
    end

    read.accepted = cycle;
    read.before_reset = core_in_reset;
    read.full_mask = (mask == 4'hF);
    read.data = memory_granule(granule);
    owed.push_back(read);
    reads[channel]++;

    if (close_row)
      row_open[bank] = 0;
  endfunction

  // The controller shares the channel reset, so owed reads and open rows go at once
  always @(posedge clk or negedge rst_n) begin
    logic accept;
    logic [4:0] bank;

    if (!rst_n) begin
      owed.delete();
      row_open = '0;
      held_valid = 0;
      flag_watch = '0;
      closed_for_more = '0;
      returned_last = 0;
      full_returned_last = 0;
      stall_count = 0;
      refresh_count = 0;
      bucket_held[channel] = 0;
      owed_reads[channel] = 0;
      open_rows[channel] = '0;
      req_ready <= !ready_force_low[channel] && chance(ready_percent[channel]);
      bank_ready <= '1;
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
      held_valid = req_valid && !req_ready;
      held_data = req_data;
      bank = req_data[9:5];

      // Check the 5-cycle rule
      for (int b = 0; b < 32; b++) begin
        if (flag_watch[b]) begin
          if (req_valid && req_data[45] && req_data[9:5] == 5'(b)) begin
            flag_watch[b] = 0;
            flag_rule_checks++;
            if (int'(cycle - flag_rise[b]) > flag_rule_worst)
              flag_rule_worst = int'(cycle - flag_rise[b]);
            if (cycle > flag_deadline[b])
              fail($sformatf("channel %0d: bank %0d flag rose at cycle %0d, open_row came %0d cycles later",
                             channel, b, flag_rise[b], cycle - flag_rise[b]));
          end else if (cycle > flag_deadline[b]) begin
            flag_watch[b] = 0;
            fail($sformatf("channel %0d: bank %0d flag rose at cycle %0d, open_row not there by %0d",
                           channel, b, flag_rise[b], flag_deadline[b]));
          end
        end
      end

      // Count down closing banks
      for (int b = 0; b < 32; b++) begin
        if (low_count[b] > 0) begin
          low_count[b]--;
          if (low_count[b] == 0) begin
            bank_ready[b] <= 1;

            // Two flags that rise close together compete for the drain, so neither is bound
            if (flag_rule_applies(b)) begin
              flag_watch[b] = 1;
              flag_rise[b] = cycle;
              flag_deadline[b] = cycle + 5;
            end
            for (int other = 0; other < 32; other++)
              if (other != b)
                flag_watch[other] = 0;
            rose_at[b] = cycle;
            closed_for_more[b] = 0;
          end
        end
      end

      if (accept) begin
        check_request(req_data);
        if (requests_to_come[channel][bank] > 0)
          requests_to_come[channel][bank]--;
        if (req_data[46]) begin
          // Watch the flag only when this bucket closed it, so that the next bucket is already waiting
          closed_for_more[bank] = requests_to_come[channel][bank] > 0;
          low_count[bank] = CLOSE_CYCLES + flag_extra_fixed[channel] + flag_extra_bank[channel][bank]
                          + int'(random_below(flag_extra_max[channel] + 1));
          bank_ready[bank] <= 0;
        end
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
