// Huchen-GE testbench runs

  // Lane c of beat k carries entry k of channel c
  logic [31:0] lane_entries [8][$];

  task automatic send_lanes();
    int beats;
    logic [255:0] beat;
    beats = 0;
    for (int c = 0; c < 8; c++)
      if (lane_entries[c].size() > beats)
        beats = lane_entries[c].size();
    for (int k = 0; k < beats; k++) begin
      for (int c = 0; c < 8; c++)
        beat[32*c +: 32] = k < lane_entries[c].size() ? lane_entries[c][k] : avoid_channel(c);
      beat_queue.push_back(beat);
    end
    for (int c = 0; c < 8; c++)
      lane_entries[c].delete();
  endtask

  // Held channels can stop the index stream, so give up waiting after 2000 cycles
  task automatic wait_sent(input int extra = 0);
    int cycles;
    cycles = 0;
    while ((beat_queue.size() > 0 || idx_valid) && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    wait_core(extra);
  endtask

  task automatic shuffle(inout int order [10]);
    int pick;
    int value;
    for (int r = 9; r > 0; r--) begin
      pick = int'(random_below(r + 1));
      value = order[r];
      order[r] = order[pick];
      order[pick] = value;
    end
  endtask

  task automatic hold_channels(input bit low);
    for (int c = 0; c < 8; c++)
      ready_force_low[c] = low;
  endtask

  // Sustained throughput on uniform random indices. One seed's figure scatters by about 0.05 over 5,000
  // cycles and by about 0.015 over this window, under half its distance from the 4.5 floor
  localparam int WORKLOAD_WARMUP = 1000;
  localparam int WORKLOAD_WINDOW = 60000;
  task automatic run_workload();
    int first_beats;
    logic [63:0] first_cycle;
    real rate;
    watchdog_ns = 1.2 * period_ns * real'(WORKLOAD_WARMUP + WORKLOAD_WINDOW) + 12000.0;
    start_up();
    $display("%0.3f ns: workload warm-up", $realtime);
    feed_kind = UNIFORM;
    feeding = 1;
    wait_core(WORKLOAD_WARMUP);
    first_beats = delivered_beats;
    first_cycle = core_cycle;
    wait_core(WORKLOAD_WINDOW);
    rate = 8.0 * real'(delivered_beats - first_beats) / real'(core_cycle - first_cycle);
    $display("%0.3f ns: measured over %0d cycles", $realtime, core_cycle - first_cycle);
    $display("FIGURE elements_per_cycle %0.3f", rate);
    drain();
  endtask

  // Short random stalls on every stream and flag
  task automatic run_backpressure();
    watchdog_ns = 12000.0;
    start_up();
    idx_gap_percent = 30;
    elem_ready_percent = 70;
    channel_stalls(40, 95, 20, 6, 6);
    feed_kind = MIXED;
    feeding = 1;
    for (int phase = 0; phase < 3; phase++) begin
      $display("%0.3f ns: short stalls, phase %0d", $realtime, phase);
      wait_core(1000);
      channel_stalls(40, 95, 20, 6, 6);
      elem_ready_percent = 50 + 20 * phase;
    end
    drain();
  endtask

  // Long stalls: full window, stalled channels, long closing banks
  task automatic run_backpressure_long();
    watchdog_ns = 15000.0;
    hang_limit_ns = 8000.0;
    start_up();
    feed_kind = MIXED;
    feeding = 1;
    wait_core(300);

    $display("%0.3f ns: element stream held until the window is full", $realtime);
    elem_force_low = 1;
    wait_core(800);

    // Beats already read from the reorder banks free their window entries while they wait to leave
    if (expected.size() < 64 || expected.size() > 67)
      fail($sformatf("%0d beats accepted with the element stream stalled, expected 64 to 67", expected.size()));
    $display("%0.3f ns: %0d beats outstanding with the element stream stalled", $realtime, expected.size());
    elem_force_low = 0;

    $display("%0.3f ns: long channel and flag stalls", $realtime);
    channel_stalls(70, 100, 4, 150, 0);
    for (int c = 0; c < 4; c++)
      flag_extra_max[c] = 150;
    elem_stall_per_mille = 5;
    elem_stall_max = 250;
    elem_ready_percent = 90;
    wait_core(1500);

    $display("%0.3f ns: channel 3 held for 400 cycles", $realtime);
    ready_force_low[3] = 1;
    wait_core(400);
    ready_force_low[3] = 0;
    wait_core(300);
    drain(40000.0);

    // Four held partitions gather only elements of reorder bank 0, the other lanes going to the four running
    // channels. Once released they return them together, and bank 0 takes one a cycle, so their return
    // queues fill up to their eight credits.
    channel_stalls(100, 100, 0, 0, 0);
    elem_stall_per_mille = 0;
    elem_ready_percent = 100;
    wait_core(200);
    for (int round = 0; round < 2; round++) begin
      logic [255:0] beat;
      logic [21:0] row;
      $display("%0.3f ns: return queues of channels %0d to %0d filled through one reorder bank", $realtime,
               4 * round, 4 * round + 3);
      for (int c = 4 * round; c < 4 * round + 4; c++)
        ready_force_low[c] = 1;
      row = reachable_row(active, random_below(60000));
      for (int k = 0; k < 60; k++) begin
        beat[31:0] = aim(4 * round + k % 4, k / 4, row, k % 4, 0);
        for (int i = 1; i < 8; i++)
          beat[32*i +: 32] = aim(4 * (1 - round) + int'(random_below(4)), int'(random_below(32)),
                                 reachable_row(active, random_below(60000)), int'(random_below(32)), i % 4);
        beat_queue.push_back(beat);
      end
      wait_sent(100);
      hold_channels(0);
      drain();
    end
  endtask

  // Merged reads: G, H, G and fully merged reads back to back
  localparam int MERGE_FILLERS = 12;

  task automatic run_merge();
    int base_reads [8];
    int bank;
    logic [21:0] row;
    int banks [8];
    logic [21:0] rows [8];
    string merged_reads;
    watchdog_ns = 12000.0;
    start_up();
    write_register(AGE_LIMIT, 16);

    for (int round = 0; round < 2; round++) begin
      $display("%0.3f ns: G, H, G round %0d", $realtime, round);
      for (int c = 0; c < 8; c++) begin
        bank = int'(random_below(32));
        row = reachable_row(active, random_below(60000));
        for (int k = 0; k < 4; k++)
          lane_entries[c].push_back(aim(c, (bank + 1 + k) % 32, row, 3 * k, 0));
        lane_entries[c].push_back(aim(c, bank, row, 7, int'(random_below(4))));
        lane_entries[c].push_back(aim(c, bank, row, 9, int'(random_below(4))));
        lane_entries[c].push_back(aim(c, bank, row, 7, int'(random_below(4))));
        base_reads[c] = reads[c];
      end
      hold_channels(1);
      send_lanes();
      wait_sent(150);
      hold_channels(0);
      drain();
      for (int c = 0; c < 8; c++)
        if (reads[c] - base_reads[c] != 7)
          fail($sformatf("channel %0d: %0d reads for 4 single reads and G, H, G, expected 7",
                         c, reads[c] - base_reads[c]));
    end

    // Return half of the channels' reads in bursts, stall the other half's requests
    for (int c = 0; c < 8; c++)
      bunch_returns[c] = c < 4;
    for (int round = 0; round < 3; round++) begin
      $display("%0.3f ns: fully merged reads, round %0d", $realtime, round);
      hold_channels(1);
      for (int c = 0; c < 8; c++) begin
        banks[c] = int'(random_below(32));
        rows[c] = reachable_row(active, random_below(60000));
        base_reads[c] = reads[c];
      end

      // Fill every bucket-store part with single requests to one other bank, spaced so that each closes
      // its own batch. The bank's busy bit stops the drain at the first of them, so no part comes free
      // and the next batch grows to 16 requests.
      for (int k = 0; k < MERGE_FILLERS; k++) begin
        for (int c = 0; c < 8; c++)
          lane_entries[c].push_back(aim(c, (banks[c] + 1) % 32, rows[c], k, 0));
        send_lanes();
        wait_core(10);
      end

      // Five granules of one bank and row, of five and four entries, in one batch
      for (int c = 0; c < 8; c++) begin
        for (int e = 0; e < 5; e++)
          lane_entries[c].push_back(aim(c, banks[c], rows[c], 20, e % 4));
        for (int column = 21; column < 25; column++)
          for (int e = 0; e < 4; e++)
            lane_entries[c].push_back(aim(c, banks[c], rows[c], column, (column % 2 == 1) ? 3 - e : e));
        ready_percent[c] = c < 4 ? 100 : 35;
      end
      send_lanes();
      wait_sent(100);
      hold_channels(0);
      drain();

      // Five reads mean that all 21 entries met in one bucket, and each batch that ends inside a granule
      // adds one. More than seven mean that entries of one granule in one bucket went out as separate reads.
      merged_reads = "";
      for (int c = 0; c < 8; c++) begin
        merged_reads = $sformatf("%s %0d", merged_reads, reads[c] - base_reads[c] - MERGE_FILLERS);
        if (reads[c] - base_reads[c] - MERGE_FILLERS > 7)
          fail($sformatf("channel %0d: %0d reads for 21 entries in five granules", c,
                         reads[c] - base_reads[c] - MERGE_FILLERS));
      end
      $display("%0.3f ns: reads for the five granules, channels 0 to 7:%s", $realtime, merged_reads);
    end

    // Sixteen fully merged reads for each channel, held back by a refresh of 100 cycles and then
    // returned one a cycle. Their 64 elements are twice what the partition can hold, so they only fit
    // when the reads wait for room in the element buffer.
    $display("%0.3f ns: sixteen fully merged reads per channel behind a refresh", $realtime);
    hold_channels(1);
    for (int c = 0; c < 8; c++) begin
      rows[c] = reachable_row(active, random_below(60000));
      for (int g = 0; g < 16; g++)
        for (int e = 0; e < 4; e++)
          lane_entries[c].push_back(aim(c, (banks[c] + 2 + g) % 32, rows[c], g, e));
      ready_percent[c] = 100;
      refresh_shortest[c] = 100;
      refresh_longest[c] = 100;
    end
    send_lanes();
    wait_sent(100);
    for (int c = 0; c < 8; c++)
      refresh_per_mille[c] = 1000;
    hold_channels(0);
    wait_core(3);
    for (int c = 0; c < 8; c++) begin
      refresh_per_mille[c] = 0;
      refresh_shortest[c] = 20;
      refresh_longest[c] = 200;
    end
    drain();

    if (full_reads_back_to_back == 0)
      fail("no two fully merged reads were returned back to back");
    $display("%0.3f ns: %0d fully merged reads returned right behind another", $realtime,
             full_reads_back_to_back);

    $display("%0.3f ns: repeated indices", $realtime);
    channel_stalls(50, 100, 10, 8, 4);
    feed_kind = DUPLICATE;
    feeding = 1;
    wait_core(500);
    feed_kind = CLUSTERED;
    wait_core(500);
    drain();
  endtask

  // Batches: two rows in a bank, a third row, slot reuse, 64 requests, closing by age, lane order
  localparam int LANE_ORDER_BEATS = 24;

  task automatic run_two_rows();
    int bank;
    int lane_checks;
    logic [21:0] rows [3];
    logic [21:0] lane_rows [8];
    int pattern [4][8] = '{'{0, 1, 0, 1, 0, 1, 0, 1}, '{0, 1, 2, 0, 1, 2, 2, 0},
                           '{0, 1, 0, 2, 2, 1, 0, 1}, '{2, 0, 1, 0, 2, 1, 2, 0}};
    int targets [4] = '{1, 3, 4, 6};
    watchdog_ns = 12000.0;
    start_up();

    for (int round = 0; round < 6; round++) begin
      $display("%0.3f ns: rows in one bank, round %0d", $realtime, round);
      for (int c = 0; c < 8; c++) begin
        bank = int'(random_below(32));
        for (int r = 0; r < 3; r++)
          rows[r] = reachable_row(active, random_below(60000));
        for (int k = 0; k < 8; k++) begin
          if (round >= 4 && k % 2 == 1)
            lane_entries[c].push_back(aim(c, (bank + 5) % 32, rows[k % 3], k, 0));
          lane_entries[c].push_back(aim(c, bank, rows[pattern[round % 4][k]], k % 5, k % 4));
        end
      end
      if (round % 2 == 1)
        hold_channels(1);
      send_lanes();
      wait_sent(round % 2 == 1 ? 120 : 0);
      hold_channels(0);
      if (round % 3 == 2)
        drain();
    end
    drain();

    $display("%0.3f ns: 64 requests to each of channels 1, 3, 4, 6", $realtime);
    foreach (targets[t]) begin
      logic [255:0] beat;
      int target;
      target = targets[t];
      ready_force_low[target] = 1;
      rows[0] = reachable_row(active, random_below(60000));
      rows[1] = reachable_row(active, random_below(60000));
      for (int k = 0; k < 8; k++)
        beat[32*k +: 32] = aim(target, int'(random_below(32)), rows[0], k, 0);
      beat_queue.push_back(beat);
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 8; k++)
          beat[32*k +: 32] = aim(target, (8 * b + k) % 32, rows[b / 4], b, k % 4);
        beat_queue.push_back(beat);
      end
    end
    wait_sent(200);
    hold_channels(0);
    drain();

    $display("%0.3f ns: batches closed by age", $realtime);
    for (int limit = 12; limit <= 16; limit += 4) begin
      write_register(AGE_LIMIT, limit);
      hold_channels(limit == 12);
      for (int k = 0; k < 12; k++) begin
        for (int c = 0; c < 8; c++) begin
          bank = int'(random_below(32));
          lane_entries[c].push_back(aim(c, bank, reachable_row(active, random_below(3)), k, 0));
        end
        send_lanes();
        wait_core(limit + 5);
      end
      wait_sent(60);
      hold_channels(0);
      drain();
    end

    // Send all eight lanes to one channel, each lane to a bank and row of its own and each beat to
    // another column. The partition takes one entry a cycle, so every lane queue stays full.
    $display("%0.3f ns: eight lanes to each of channels 1, 3, 4, 6, in lane order", $realtime);
    lane_checks = lane_order_checks;
    foreach (targets[t]) begin
      logic [255:0] beat;
      bank = int'(random_below(32));
      for (int k = 0; k < 8; k++)
        lane_rows[k] = reachable_row(active, random_below(60000));
      for (int b = 0; b < LANE_ORDER_BEATS; b++) begin
        for (int k = 0; k < 8; k++)
          beat[32*k +: 32] = aim(targets[t], (bank + 4 * k) % 32, lane_rows[k], b, int'(random_below(4)));
        beat_queue.push_back(beat);
      end
    end
    drain();

    // Each entry makes a read of its own, so every beat after a lane's first is checked
    $display("%0.3f ns: %0d reads checked in lane order", $realtime, lane_order_checks - lane_checks);
    if (lane_order_checks - lane_checks < 8 * (LANE_ORDER_BEATS - 1) * 4)
      fail($sformatf("only %0d reads checked in lane order, expected %0d", lane_order_checks - lane_checks,
                     8 * (LANE_ORDER_BEATS - 1) * 4));
  endtask

  // A rising flag reaches the waiting bucket's open_row request within 5 cycles
  task automatic run_flag_rule();
    int bank;
    int banks [8];
    int base_reads [8];
    int row_base;
    logic [21:0] rows [3];
    int pattern [3][8] = '{'{0, 1, 0, 1, 0, 1, 0, 1}, '{0, 0, 0, 0, 1, 1, 1, 1}, '{0, 1, 2, 0, 1, 2, 0, 1}};
    watchdog_ns = 9000.0;
    start_up();
    for (int c = 0; c < 8; c++)
      flag_extra_fixed[c] = 48;
    for (int round = 0; round < 3; round++) begin
      $display("%0.3f ns: flag rule, round %0d", $realtime, round);
      for (int c = 0; c < 8; c++) begin
        bank = int'(random_below(32));
        for (int r = 0; r < 3; r++)
          rows[r] = reachable_row(active, random_below(60000));
        for (int k = 0; k < 8; k++)
          lane_entries[c].push_back(aim(c, bank, rows[pattern[round][k]], 2 * k, int'(random_below(4))));
      end
      send_lanes();
      drain();
    end

    // Twenty granules of one row arrive a request a cycle, so buckets of several reads wait in every part
    $display("%0.3f ns: flag rule, twenty granules of one row", $realtime);
    for (int c = 0; c < 8; c++) begin
      bank = int'(random_below(32));
      rows[0] = reachable_row(active, random_below(60000));
      for (int k = 0; k < 20; k++)
        lane_entries[c].push_back(aim(c, bank, rows[0], k, int'(random_below(4))));
    end
    send_lanes();
    drain();

    // One-read buckets of a second bank, whose flags rise while a bucket of the first may be armed
    $display("%0.3f ns: flag rule, one-read buckets beside another bank", $realtime);
    for (int c = 0; c < 8; c++) begin
      bank = int'(random_below(31));
      rows[0] = reachable_row(active, random_below(60000));
      row_base = int'(random_below(60000));
      for (int k = 0; k < 8; k++) begin
        lane_entries[c].push_back(aim(c, bank, rows[0], k, int'(random_below(4))));
        lane_entries[c].push_back(aim(c, bank + 1, reachable_row(active, row_base + k), k, int'(random_below(4))));
      end
      flag_extra_bank[c][bank] = 40;
      banks[c] = bank;
    end
    send_lanes();
    drain();
    for (int c = 0; c < 8; c++)
      flag_extra_bank[c][banks[c]] = 0;

    // Seven batches wait on one closed bank, each in its own part, and the eighth part takes another bank
    $display("%0.3f ns: flag rule, seven parts waiting on one bank", $realtime);
    for (int c = 0; c < 8; c++) begin
      banks[c] = int'(random_below(32));
      flag_extra_bank[c][banks[c]] = 400;
      base_reads[c] = reads[c];
    end
    row_base = int'(random_below(60000));
    for (int k = 0; k < 8; k++) begin
      for (int c = 0; c < 8; c++)
        lane_entries[c].push_back(aim(c, banks[c], reachable_row(active, row_base + k), k, 0));
      send_lanes();

      // Start once every channel has closed the bank
      if (k == 0)
        for (int cycles = 0; cycles < 300 && total(reads) < total(base_reads) + 8; cycles++)
          @(posedge clk_core);
      wait_core(12);
    end
    for (int c = 0; c < 8; c++) begin
      lane_entries[c].push_back(aim(c, (banks[c] + 16) % 32, reachable_row(active, row_base), 9, 0));
      base_reads[c] = reads[c];
    end
    send_lanes();
    wait_core(150);
    for (int c = 0; c < 8; c++) begin
      if (reads[c] != base_reads[c] + 1)
        fail($sformatf("channel %0d: a request to another bank waited behind seven batches of a closed bank", c));
      flag_extra_bank[c][banks[c]] = 0;
    end
    drain();
    flags_rise_together();

    if (flag_rule_checks < 8)
      fail($sformatf("the 5-cycle rule was checked only %0d times", flag_rule_checks));
    $display("%0.3f ns: 5-cycle rule checked %0d times, slowest %0d cycles", $realtime, flag_rule_checks,
             flag_rule_worst);
  endtask

  // A flag rises while a long bucket of another bank is at the port
  task automatic run_flag_midbucket();
    int waiting_bank [8];
    int long_bank [8];
    logic [21:0] waiting_row [8];
    logic [21:0] long_row [8];
    watchdog_ns = 14000.0;
    start_up();
    write_register(AGE_LIMIT, 16);

    // Sweep the waiting bank's flag against the long bucket, a different phase on each channel
    for (int round = 0; round < 6; round++) begin
      $display("%0.3f ns: long bucket with a flag rising beside it, round %0d", $realtime, round);
      hold_channels(1);
      for (int c = 0; c < 8; c++) begin
        waiting_bank[c] = int'(random_below(32));
        long_bank[c] = (waiting_bank[c] + 1 + int'(random_below(31))) % 32;
        waiting_row[c] = reachable_row(active, random_below(60000));
        long_row[c] = reachable_row(active, random_below(60000));
        flag_extra_bank[c][waiting_bank[c]] = 4 * round + c;
      end

      // Fill every bucket-store part with one-read batches of the waiting bank, so that its flag is low
      // when the long bucket arrives and the next batch grows to 16 requests
      for (int k = 0; k < MERGE_FILLERS; k++) begin
        for (int c = 0; c < 8; c++)
          lane_entries[c].push_back(aim(c, waiting_bank[c], waiting_row[c], k, 0));
        send_lanes();
        wait_core(10);
      end

      // Sixteen granules of one row of another bank, one element each, so that no two reads merge
      for (int c = 0; c < 8; c++)
        for (int k = 0; k < 16; k++)
          lane_entries[c].push_back(aim(c, long_bank[c], long_row[c], 16 + k, int'(random_below(4))));
      send_lanes();
      wait_sent(100);
      hold_channels(0);
      drain();
      for (int c = 0; c < 8; c++)
        flag_extra_bank[c][waiting_bank[c]] = 0;
    end

    $display("%0.3f ns: %0d buckets of 12 or more reads had a waiting bank's flag rise during them", $realtime,
             flag_rule_midbucket);
    if (flag_rule_midbucket < 8)
      fail($sformatf("only %0d buckets of 12 or more reads had a waiting bank's flag rise during them, expected 8",
                     flag_rule_midbucket));
  endtask

  // Registers, responses, handshake orders, settings applied in mid-stream, then configuration resets
  task automatic run_axi_apply();
    logic [11:0] writable [11] = '{CTRL, AGE_LIMIT, BASE_LO, BASE_HI, 12'h020, 12'h024, 12'h028, 12'h02C,
                                   12'h030, 12'h034, 12'h038};
    logic [11:0] unmapped [6] = '{12'h00C, 12'h018, 12'h01C, 12'h040, 12'h400, 12'hFFC};
    logic [31:0] data;
    logic [1:0] response;
    settings_t next;
    watchdog_ns = 14000.0;
    start_up(0);

    $display("%0.3f ns: reset values", $realtime);
    for (int a = 0; a < 16; a++)
      check_register(12'(4 * a));
    foreach (unmapped[a])
      check_register(unmapped[a]);

    $display("%0.3f ns: writes that the map refuses", $realtime);
    foreach (unmapped[a])
      write_register(unmapped[a], 32'hFFFF_FFFF);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(AGE_LIMIT, 11);
    write_register(AGE_LIMIT, 17);
    write_register(AGE_LIMIT, 31);
    check_register(AGE_LIMIT);
    write_register(AGE_LIMIT, 12);
    check_register(AGE_LIMIT);
    write_register(AGE_LIMIT, 16);
    check_register(AGE_LIMIT);

    $display("%0.3f ns: unlisted bits, strobes and address bits 1:0", $realtime);
    for (int a = 1; a < 11; a++) begin
      if (writable[a] != AGE_LIMIT) begin
        write_register(writable[a], 32'hFFFF_FFFF);
        check_register(writable[a]);
        write_register(writable[a], random32(), 4'(1 + random_below(15)));
        check_register(writable[a] + 12'(random_below(4)));
      end
    end
    write_register(AGE_LIMIT + 12'h003, 13, 4'h1);
    check_register(AGE_LIMIT + 12'h002);

    $display("%0.3f ns: handshake orders and held responses", $realtime);
    write_register(BASE_LO, random32(), 4'hF, 1);
    check_register(BASE_LO);
    write_register(BASE_HI, random32(), 4'hF, 2, 3);
    read_register(BASE_HI, data, 4);
    fork
      write_register(HASH_BANK0, random32(), 4'hF, 2, 2);
      read_register(HASH_CH0, data, 3);
    join
    check_register(HASH_BANK0);
    fork
      write_register(12'h050, random32());
      read_register(12'h050, data);
    join

    $display("%0.3f ns: settings rewritten in mid-stream", $realtime);
    write_register(CTRL, 32'h1);
    channel_stalls(70, 100, 0, 0, 4);
    elem_ready_percent = 90;
    feed_kind = MIXED;
    feeding = 1;
    for (int round = 0; round < 5; round++) begin
      next = random_settings();
      if (round == 0)
        next.base = 40'h0F_FFFF_F000;
      if (round == 1)
        next.base = 40'h10_0000_0000;
      if (round == 3)
        next.base = 40'hFF_FFFF_FF00;
      wait_core(100);

      // Leave BASE half written for a while; nothing may change until APPLY
      write_register(BASE_HI, {24'b0, next.base[39:32]}, 4'hF, round % 3);
      wait_core(60);
      write_register(BASE_LO, next.base[31:0], 4'hF, (round + 1) % 3);
      for (int k = 0; k < 5; k++)
        write_register(HASH_BANK0 + 12'(4 * k), {10'b0, next.bank_mask[k]});
      for (int k = 0; k < 3; k++)
        write_register(HASH_CH0 + 12'(4 * k), {10'b0, next.channel_mask[k]});
      wait_core(60);
      write_register(CTRL, 32'h3, 4'hF, round % 3, round % 2);
      check_register(CTRL);
    end

    $display("%0.3f ns: STATUS while busy and idle", $realtime);
    elem_force_low = 1;
    wait_core(100);
    read_register(STATUS, data);
    if (!data[8] || data[7:0] != 8'hFF)
      fail($sformatf("STATUS %h with beats outstanding, expected BUSY and all partitions ready", data));
    elem_force_low = 0;

    $display("%0.3f ns: ENABLE cleared in mid-stream", $realtime);
    write_register(CTRL, 32'h0);
    wait_core(200);
    write_register(CTRL, 32'h1);
    wait_core(200);
    drain();
    read_register(STATUS, data);
    if (data[9:0] != 10'h0FF)
      fail($sformatf("STATUS %h when idle, expected 0x0FF", data));
    apply_settings(reset_settings(), 1);

    configuration_resets();
  endtask

  // Configuration traffic in the background of the reset runs; CTRL is left alone
  bit cfg_background = 0;

  task automatic run_cfg_background();
    logic [31:0] data;
    logic [11:0] address;
    forever begin
      wait (cfg_background && rst_cfg_n);
      repeat (4 + random_below(8))
        @(posedge clk_cfg);
      if (!(cfg_background && rst_cfg_n))
        continue;
      address = 12'(4 * (1 + random_below(15)));
      if (chance(50))
        read_register(address, data);
      else if (address != STATUS && address != AGE_LIMIT && mapped(address))
        write_register(address, random32());
    end
  endtask

  function automatic int total(int counts [8]);
    int sum;
    sum = 0;
    for (int c = 0; c < 8; c++)
      sum += counts[c];
    return sum;
  endfunction

  // Core reset alone, 16 cycles, swept across the clock phases, with buckets open and reads owed
  task automatic run_reset_core();
    int held;
    int held_resets;
    int late_before;
    int late_resets;
    int release_cycles;
    watchdog_ns = 20000.0;
    start_up();
    channel_stalls(70, 100, 0, 0, 4);
    for (int c = 0; c < 8; c++)
      refresh_per_mille[c] = 5;
    elem_ready_percent = 85;
    feed_kind = MIXED;
    feeding = 1;
    held_resets = 0;
    late_resets = 0;
    late_before = 0;
    for (int k = 0; k < 12; k++) begin
      if (k % 3 == 1)
        apply_settings(random_settings());
      wait_core(200 + random_below(100));

      // Count the previous reset if reads owed across it came back late
      if (k > 0 && total(late_returns) > late_before)
        late_resets++;

      // Stop the channels behind buckets with several reads, with their reads held back for 100 to 200
      // cycles, until two of them owe reads. Every fourth time hold them for 40 cycles and reset at the
      // first, so that the reads come back before the buckets go on.
      feed_kind = CONFLICT;
      for (int c = 0; c < 8; c++) begin
        refresh_shortest[c] = k % 4 == 3 ? 40 : 100;
        refresh_longest[c] = k % 4 == 3 ? 40 : 200;
        hold_open_bucket[c] = 1;
      end
      held = 0;
      for (int cycles = 0; cycles < 300; cycles++) begin
        @(posedge clk_core);
        held = 0;
        for (int c = 0; c < 8; c++)
          if (bucket_held[c] && owed_reads[c] > 0)
            held++;
        if (held >= 2 || (held == 1 && (k % 4 == 3 || cycles >= 60)))
          break;
      end
      if (held > 0)
        held_resets++;
      late_before = total(late_returns);

      #(0.013 + 0.0925 * k);
      $display("%0.3f ns: core reset %0d, %0d channels stopped in a bucket with reads owed", $realtime, k, held);
      rst_core_n = 0;

      // Let the buckets go on during the reset, at its release or after it
      release_cycles = k % 4 == 3 ? 48 : 12 * (k % 4);
      fork
        begin
          #(real'(release_cycles) * period_ns);
          for (int c = 0; c < 8; c++)
            hold_open_bucket[c] = 0;
        end
      join_none
      #(16.0 * period_ns);
      rst_core_n = 1;
      feed_kind = MIXED;
      for (int c = 0; c < 8; c++) begin
        refresh_shortest[c] = 20;
        refresh_longest[c] = 200;
      end
    end
    wait_core(300);
    if (total(late_returns) > late_before)
      late_resets++;
    drain();

    $display("%0.3f ns: %0d refresh stalls, %0d resets with a bucket stopped, %0d with reads returned %0d or more cycles after release",
             $realtime, total(refreshes), held_resets, late_resets, LATE_RETURN_CYCLES);
    if (held_resets < 12)
      fail($sformatf("only %0d of 12 core resets came with a bucket of several reads open and reads owed", held_resets));
    if (late_resets < 6)
      fail($sformatf("only %0d of 12 core resets had reads returned %0d clk_ch cycles after their release",
                     late_resets, LATE_RETURN_CYCLES));
    apply_in_core_reset();
  endtask

  // Configuration reset alone, 4 cycles, during register traffic
  task automatic configuration_resets();
    logic [31:0] data;
    apply_settings(random_settings());
    fork
      run_cfg_background();
    join_none
    channel_stalls(70, 100, 0, 0, 4);
    elem_ready_percent = 85;
    feed_kind = MIXED;
    feeding = 1;
    for (int k = 0; k < 12; k++) begin
      cfg_background = 1;
      wait_core(100 + random_below(100));
      #(0.011 + 0.185 * k);
      $display("%0.3f ns: configuration reset %0d", $realtime, k);
      rst_cfg_n = 0;
      #(8.0 * period_ns);
      cfg_background = 0;
      rst_cfg_n = 1;

      // Access in the first cycle after the reset
      read_register(CTRL, data, 0, 0);
      check_register(BASE_LO);
      wait_core(30);
      write_register(CTRL, 32'h1);
    end
    cfg_background = 0;
    wait_core(100);
    drain();
  endtask

  // Channel resets alone, 16 cycles, swept across the clock phases
  task automatic run_reset_channel();
    int channel;
    int beats_before;
    realtime start;
    watchdog_ns = 28000.0;
    hang_limit_ns = 6000.0;
    start_up();
    idle_channel_resets();
    channel_stalls(75, 100, 0, 0, 4);
    elem_ready_percent = 90;
    feed_kind = MIXED;
    feeding = 1;
    for (int k = 0; k < 16; k++) begin
      channel = k < 8 ? k : 15 - k;
      wait_core(100 + random_below(100));

      // Hold a request at the port on every other reset
      if (k % 2 == 1) begin
        ready_force_low[channel] = 1;
        wait_core(12);
      end
      #(0.007 + 0.0625 * k);
      $display("%0.3f ns: channel %0d reset", $realtime, channel);
      beats_before = accepted_beats;
      channel_reset(channel);
      ready_force_low[channel] = 0;
      wait_partition_ready(channel);

      // The partition shows ready only once the top has completed every outstanding sequence number of
      // the channel, so the beats accepted before the reset leave at the usual pace
      start = $realtime;
      while (delivered_beats < beats_before && $realtime - start < 1000.0)
        @(posedge clk_core);
      if (delivered_beats < beats_before)
        fail($sformatf("channel %0d: %0d beats accepted before its reset still outstanding 1 us after it was ready",
                       channel, beats_before - delivered_beats));
    end
    wait_core(200);
    drain();
  endtask

  // Channel reset while that channel's elements wait at the top
  task automatic run_abort_wait();
    int channel;
    realtime start;
    watchdog_ns = 32000.0;
    hang_limit_ns = 6000.0;
    start_up();
    feed_kind = UNIFORM;
    feeding = 1;
    for (int k = 0; k < 5; k++) begin
      channel = int'(random_below(8));
      elem_force_low = 1;
      start = $realtime;
      while (expected.size() < 64 && $realtime - start < 3000.0)
        @(posedge clk_core);
      wait_core(150);
      #(0.019 * k);
      $display("%0.3f ns: channel %0d reset with a full window", $realtime, channel);
      channel_reset(channel);
      wait_core(k == 4 ? 0 : 80);
      elem_force_low = 0;
      elem_ready_percent = k % 2 == 0 ? 100 : 60;
      wait_partition_ready(channel);
      wait_core(150);
    end
    drain();
    second_channel_resets();
    channel_resets_after_core();
  endtask

  // Every reset together, from a random state, then overlapping resets swept across the core reset
  localparam int OVERLAP_ROUNDS = 6;
  localparam real OVERLAP_STEP_NS = 2.0;

  task automatic run_reset_all();
    logic [31:0] data;
    int order [10];
    logic [7:0] late;
    watchdog_ns = 14000.0;
    start_up();
    fork
      run_cfg_background();
    join_none
    for (int k = 0; k < 5; k++) begin
      channel_stalls(int'(random_below(60)), 100, int'(random_below(10)), 40, int'(random_below(20)));
      elem_ready_percent = 50 + int'(random_below(51));
      idx_gap_percent = int'(random_below(40));
      feed_kind = int'(random_below(4));
      feeding = 1;
      if (k % 2 == 1)
        apply_settings(random_settings());
      cfg_background = 1;
      wait_core(150 + random_below(450));

      // Assert and release in random orders, each within 2 ns
      for (int r = 0; r < 10; r++)
        order[r] = r;
      shuffle(order);
      $display("%0.3f ns: all resets %0d", $realtime, k);
      for (int r = 0; r < 10; r++) begin
        #(0.2 * real'(random_below(3)));
        if (order[r] == 8) begin
          rst_core_n = 0;
        end else if (order[r] == 9) begin
          rst_cfg_n = 0;
        end else begin
          rst_ch_n[order[r]] = 0;

          // A channel reset ahead of the core reset aborts the beats already accepted
          if (rst_core_n) begin
            abort_t abort;
            abort.channel = 3'(order[r]);
            abort.start = now_ps();
            abort.stop = now_ps();
            aborts.push_back(abort);
          end
        end
      end
      #(16.0 * period_ns);
      cfg_background = 0;
      shuffle(order);
      late = '0;
      for (int r = 0; r < 10; r++) begin
        #(0.2 * real'(random_below(3)));
        if (order[r] == 8) begin
          rst_core_n = 1;
        end else if (order[r] == 9) begin
          rst_cfg_n = 1;
        end else begin
          rst_ch_n[order[r]] = 1;
          late[order[r]] = rst_core_n;
        end
      end

      // A channel that leaves reset after the core may be taken as aborted
      for (int c = 0; c < 8; c++) begin
        if (late[c]) begin
          abort_t abort;
          abort.channel = 3'(c);
          abort.start = now_ps();
          abort.stop = '1;
          aborts.push_back(abort);
        end
      end

      // Access in the first cycle after the configuration reset
      read_register(CTRL, data, 0, 0);
      write_register(CTRL, 32'h1);
      for (int c = 0; c < 8; c++)
        if (late[c])
          wait_partition_ready(c);
    end

    // Overlap the resets so that each partition's crossing restart is caught in another cycle. Every
    // channel reset asserts at once, channel N is released 16 + kS + N/2 ns later in round k, and the
    // core reset asserts at 26 ns. Six rounds 2 ns apart sweep the release from 10 ns before the core
    // reset to 3.5 ns after it. A second channel reset, from 12 to 28 ns into the core reset, ends well
    // before it.
    for (int k = 0; k < OVERLAP_ROUNDS; k++) begin
      realtime start;
      wait_core(200 + random_below(200));
      $display("%0.3f ns: overlapping resets %0d", $realtime, k);
      start = $realtime;
      for (int c = 0; c < 8; c++)
        channel_abort(c);
      fork
        begin
          #(16.0 + OVERLAP_STEP_NS * real'(k));
          for (int c = 0; c < 8; c++) begin
            rst_ch_n[c] = 1;
            #0.5;
          end
        end
        begin
          #26.0;
          rst_core_n = 0;
          foreach (aborts[a])
            if (aborts[a].stop == '1)
              aborts[a].stop = now_ps();
        end
      join
      #(start + 38.0 - $realtime);
      for (int c = 0; c < 8; c++)
        rst_ch_n[c] = 0;
      #16.0;
      for (int c = 0; c < 8; c++)
        rst_ch_n[c] = 1;
      #(start + 26.0 + 40.0 * period_ns - $realtime);
      rst_core_n = 1;
      for (int c = 0; c < 8; c++)
        wait_partition_ready(c);
    end
    channel_stalls(100, 100, 0, 0, 0);
    elem_ready_percent = 100;
    idx_gap_percent = 0;
    wait_core(300);
    drain();
  endtask

  // Two fresh banks' flags rising at one edge while the drain lacks element credits
  localparam int TOGETHER_EXTRA = 220;
  localparam int TOGETHER_HOLD = 450;
  localparam int TOGETHER_QUIET = 20;

  task automatic flags_rise_together();
    int channel;
    int bank_of [2] = '{1, 7};
    int edges;
    int first_close;
    int quiet;
    int quiet_at_rise;
    int served;
    int rise_edge [2];
    int counted [2];
    int delay [2];
    int order [2];
    bit closed [2];
    bit open_only [2];
    bit lined_up;
    logic [31:0] last_flags;
    logic [47:0] data;
    logic [255:0] beat;
    logic [21:0] filler_row;
    int filler;
    realtime rise_time;

    channel = int'(random_below(8));
    $display("%0.3f ns: flags of banks 1 and 7 rising at one edge on channel %0d, element credits held", $realtime,
             channel);
    foreach (bank_of[k]) begin
      flag_extra_bank[channel][bank_of[k]] = TOGETHER_EXTRA;
      rise_edge[k] = -1;
      counted[k] = 0;
      delay[k] = -1;
      order[k] = -1;
      closed[k] = 0;
      open_only[k] = 0;
    end
    first_close = -1;
    quiet = 0;
    quiet_at_rise = 0;
    served = 0;
    edges = 0;
    lined_up = 0;
    last_flags = '1;

    fork
      // Watch the channel port, sampling at the falling edge what the next rising edge will take
      begin
        while (edges < 4000 && (served < 2 || rise_edge[0] < 0) && !(rise_edge[0] >= 0 && edges > rise_edge[0] + 60)) begin
          @(negedge clk_ch[channel]);
          edges++;
          data = ch_req_data[channel];

          // Give the second close_row the first one's extension less the cycles between them, so that both
          // flags rise at one edge. Keep the extensions until both flags are low, because the model reads
          // them on the edge after the close_row acceptance.
          if (first_close >= 0 && !lined_up) begin
            foreach (bank_of[k])
              if (!closed[k])
                flag_extra_bank[channel][bank_of[k]] = TOGETHER_EXTRA - (edges - first_close);
            if (closed[0] && closed[1] && !ch_bank_ready[channel][bank_of[0]] && !ch_bank_ready[channel][bank_of[1]]) begin
              foreach (bank_of[k])
                flag_extra_bank[channel][bank_of[k]] = 0;
              lined_up = 1;
            end
          end
          if (ch_req_valid[channel] && ch_req_ready[channel] && data[46])
            foreach (bank_of[k])
              if (data[9:5] == 5'(bank_of[k]) && !closed[k]) begin
                closed[k] = 1;
                if (first_close < 0)
                  first_close = edges;
              end

          // Note the rises, then count cycles with ready high up to each bank's first request
          if (lined_up) begin
            foreach (bank_of[k]) begin
              if (rise_edge[k] < 0 && ch_bank_ready[channel][bank_of[k]] && !last_flags[bank_of[k]]) begin
                rise_edge[k] = edges;
                quiet_at_rise = quiet;
                rise_time = $realtime;
              end
              if (rise_edge[k] >= 0 && delay[k] < 0) begin
                if (ch_req_valid[channel] && data[45] && data[9:5] == 5'(bank_of[k])) begin
                  delay[k] = counted[k] + 1;
                  order[k] = served;
                  open_only[k] = !data[46] && data[44:41] == 0;
                  served++;
                end else if (ch_req_ready[channel]) begin
                  counted[k]++;
                end
              end
            end
          end
          quiet = ch_req_valid[channel] ? 0 : quiet + 1;
          last_flags = ch_bank_ready[channel];
        end
      end

      // Close a row of each bank, then leave one bucket of bank 1 and one of two reads of bank 7 waiting
      begin
        beat[31:0] = aim(channel, bank_of[0], reachable_row(active, random_below(60000)), 0, 0);
        beat[63:32] = aim(channel, bank_of[1], reachable_row(active, random_below(60000)), 0, 0);
        for (int i = 2; i < 8; i++)
          beat[32*i +: 32] = avoid_channel(channel);
        beat_queue.push_back(beat);
        for (int cycles = 0; cycles < 400 && !(closed[0] && closed[1]); cycles++)
          @(posedge clk_core);
        for (int i = 0; i < 8; i++)
          beat[32*i +: 32] = avoid_channel(channel);
        beat[31:0] = aim(channel, bank_of[0], reachable_row(active, random_below(60000)), 2, 0);
        beat_queue.push_back(beat);
        filler_row = reachable_row(active, random_below(60000));
        beat[31:0] = aim(channel, bank_of[1], filler_row, 4, 1);
        beat[63:32] = aim(channel, bank_of[1], filler_row, 6, 2);
        beat_queue.push_back(beat);
        wait_sent(40);

        // Hold the channel's read data back, so that the reads of thirty one-read buckets of the other banks
        // take 30 of the 32 element credits and the port then goes quiet
        refresh_shortest[channel] = TOGETHER_HOLD;
        refresh_longest[channel] = TOGETHER_HOLD;
        refresh_per_mille[channel] = 1000;
        wait_core(3);
        refresh_per_mille[channel] = 0;
        filler_row = reachable_row(active, random_below(60000));
        filler = 0;
        for (int b = 0; b < 4; b++) begin
          for (int i = 0; i < 8; i++) begin
            while (filler == bank_of[0] || filler == bank_of[1])
              filler++;
            beat[32*i +: 32] = filler < 32 ? aim(channel, filler, filler_row, i, 0) : avoid_channel(channel);
            filler++;
          end
          beat_queue.push_back(beat);
        end
        wait_sent();
      end
    join

    // Judge the rises and the first requests
    if (rise_edge[0] < 0 || rise_edge[1] < 0 || rise_edge[0] != rise_edge[1]) begin
      fail($sformatf("channel %0d: the flags of banks 1 and 7 did not rise at one edge (edges %0d and %0d)", channel,
                     rise_edge[0], rise_edge[1]));
    end else begin
      if (quiet_at_rise < TOGETHER_QUIET)
        fail($sformatf("channel %0d: the port was quiet for only %0d cycles before the flags rose, %0d needed",
                       channel, quiet_at_rise, TOGETHER_QUIET));
      $display("%0.3f ns: flags of banks 1 and 7 rose together after %0d quiet cycles at the port", rise_time,
               quiet_at_rise);
      foreach (bank_of[k]) begin
        if (delay[k] < 0) begin
          fail_flag_rule($sformatf("channel %0d: bank %0d flag rose together with another at %0.3f ns, no open_row after 60 cycles",
                                   channel, bank_of[k], rise_time));
          continue;
        end
        $display("%0.3f ns: bank %0d first request %0s, number %0d to leave, after %0d counted cycles (bound %0d)",
                 $realtime, bank_of[k], open_only[k] ? "open-only" : "with a read", order[k] + 1, delay[k],
                 5 + order[k]);
        if (delay[k] > 5 + order[k])
          fail_flag_rule($sformatf("channel %0d: bank %0d flag rose together with another at %0.3f ns, its first request followed %0d other and came after %0d counted cycles, more than %0d",
                                   channel, bank_of[k], rise_time, order[k], delay[k], 5 + order[k]));
        if (order[k] == 0 && !open_only[k])
          fail($sformatf("channel %0d: bank %0d first request has a read, so the drain was not short of element credits",
                         channel, bank_of[k]));
      end
    end
    foreach (bank_of[k])
      flag_extra_bank[channel][bank_of[k]] = 0;
    wait_core(TOGETHER_HOLD);
    refresh_shortest[channel] = 20;
    refresh_longest[channel] = 200;
    drain();
  endtask

  task automatic run_flag_together();
    watchdog_ns = 6000.0;
    start_up();
    flags_rise_together();
  endtask

  // APPLY written while the core reset is asserted, with the configuration side running
  task automatic apply_in_core_reset();
    settings_t written;
    realtime asserted;
    int responded_beats;
    int moved;

    $display("%0.3f ns: ten beats under the reset settings", $realtime);
    for (int k = 0; k < 10; k++)
      beat_queue.push_back(make_beat(UNIFORM));
    drain();

    $display("%0.3f ns: BASE 0 and new hash masks in the shadows", $realtime);
    written = random_settings();
    written.base = '0;
    write_register(BASE_LO, 32'h0);
    write_register(BASE_HI, 32'h0);
    for (int k = 0; k < 5; k++)
      write_register(HASH_BANK0 + 12'(4 * k), {10'b0, written.bank_mask[k]});
    for (int k = 0; k < 3; k++)
      write_register(HASH_CH0 + 12'(4 * k), {10'b0, written.channel_mask[k]});

    // Assert the core reset between two clk_core edges and write APPLY two cycles into it
    @(posedge clk_core);
    #(period_ns / 2.0);
    asserted = $realtime;
    $display("%0.3f ns: core reset", $realtime);
    rst_core_n = 0;
    responded_beats = -1;
    fork
      begin
        wait_core(2);
        $display("%0.3f ns: APPLY written", $realtime);
        write_register(CTRL, 32'h3);
        responded_beats = accepted_beats;
        $display("%0.3f ns: APPLY answered with the core reset %s", $realtime,
                 rst_core_n ? "released" : "asserted");
      end
    join_none
    #(asserted + 16.0 * period_ns - $realtime);
    rst_core_n = 1;
    $display("%0.3f ns: core reset released", $realtime);

    // Send beats, most of whose elements change channel or bank under the written masks
    moved = 0;
    for (int k = 0; k < 40; k++) begin
      logic [255:0] beat;
      place_t new_place;
      place_t old_place;
      beat = make_beat(UNIFORM);
      for (int i = 0; i < 8; i++) begin
        new_place = locate(written, beat[32*i +: 32]);
        old_place = locate(reset_settings(), beat[32*i +: 32]);
        if (new_place.channel != old_place.channel || new_place.bank != old_place.bank)
          moved++;
      end
      beat_queue.push_back(beat);
    end
    wait_sent();
    drain();

    // The channel models check every request against the settings in force when its beat was accepted
    if (responded_beats < 0)
      fail("no write response to the APPLY");
    else if (accepted_beats - responded_beats < 30)
      fail($sformatf("only %0d beats accepted after the APPLY response", accepted_beats - responded_beats));
    $display("%0.3f ns: %0d beats accepted after the APPLY response, %0d of 320 elements in another channel or bank than under the reset masks",
             $realtime, accepted_beats - responded_beats, moved);
    if (moved < 160)
      fail($sformatf("only %0d of 320 elements in another channel or bank than under the reset masks", moved));
  endtask

  task automatic run_apply_core_reset();
    watchdog_ns = 8000.0;
    start_up();
    apply_in_core_reset();
  endtask

  // Index on a chosen channel under the active settings
  function automatic logic [31:0] pick_on_channel(int channel);
    logic [31:0] index;
    do
      index = random32();
    while (locate(active, index).channel != 3'(channel));
    return index;
  endfunction

  // Queue beats with two lanes on the channel and the rest elsewhere, and return how many on the channel
  function automatic int queue_channel_beats(int channel, int beats);
    logic [255:0] beat;
    int lane;
    for (int k = 0; k < beats; k++) begin
      for (int i = 0; i < 8; i++)
        beat[32*i +: 32] = avoid_channel(channel);
      lane = int'(random_below(7));
      beat[32*lane +: 32] = pick_on_channel(channel);
      beat[32*(lane + 1) +: 32] = pick_on_channel(channel);
      beat_queue.push_back(beat);
    end
    return 2 * beats;
  endfunction

  // Wait until every queued beat has returned, up to a limit, and report whether they all did
  task automatic wait_returned(input real limit_ns, output bit returned);
    realtime start;
    start = $realtime;
    while ((beat_queue.size() > 0 || idx_valid || expected.size() > 0) && $realtime - start < limit_ns)
      @(posedge clk_core);
    returned = beat_queue.size() == 0 && !idx_valid && expected.size() == 0;
  endtask

  // Check that STATUS shows the partition not served
  task automatic check_not_served(input int channel, input string when);
    logic [31:0] status;
    read_register(STATUS, status);
    if (status[channel])
      fail($sformatf("STATUS %h shows partition %0d served %s", status, channel, when));
  endtask

  // Channel resets of an idle partition: with no request since power-up, with none since its last
  // abort, and with none since an abort that had requests. Each must abort, so the top completes the
  // channel's elements as errors while the reset is still held.
  task automatic idle_channel_resets();
    int channel;
    int errors_before;
    int on_channel;
    bit returned;
    channel = int'(random_below(8));
    for (int k = 0; k < 3; k++) begin
      // Keep the other channels busy before the second and third resets
      if (k > 0) begin
        for (int b = 0; b < 40; b++) begin
          logic [255:0] beat;
          for (int i = 0; i < 8; i++)
            beat[32*i +: 32] = avoid_channel(channel);
          beat_queue.push_back(beat);
        end
        wait_returned(3000.0, returned);
        if (!returned)
          fail($sformatf("beats away from channel %0d not returned", channel));
      end
      wait_core(50 + random_below(50));
      #(0.013 + 0.17 * k);
      if (k == 0)
        $display("%0.3f ns: channel %0d reset with no request since power-up", $realtime, channel);
      else
        $display("%0.3f ns: channel %0d reset with no request since its last abort", $realtime, channel);
      channel_abort(channel);
      #40.0;
      check_not_served(channel, "40 ns into its reset");

      // Send the channel work while its reset is held
      errors_before = error_elements;
      on_channel = queue_channel_beats(channel, 12);
      wait_returned(700.0, returned);
      if (!returned)
        fail($sformatf("channel %0d: %0d beats still outstanding 700 ns into its reset, so the partition did not abort",
                       channel, expected.size() + beat_queue.size()));
      else if (error_elements - errors_before != on_channel)
        fail($sformatf("channel %0d: %0d error elements for %0d elements sent during its reset", channel,
                       error_elements - errors_before, on_channel));
      check_not_served(channel, "at the end of its reset");
      if (rst_ch_n[channel])
        fail("channel reset released early");
      $display("%0.3f ns: channel %0d released", $realtime, channel);
      rst_ch_n[channel] = 1;
      wait_partition_ready(channel);
      wait_returned(3000.0, returned);

      // Serve the channel again, as data, once the second reset is over
      if (k > 0) begin
        errors_before = error_elements;
        void'(queue_channel_beats(channel, 8));
        wait_returned(3000.0, returned);
        if (!returned)
          fail($sformatf("channel %0d: beats not returned after it was ready", channel));
        else if (error_elements != errors_before)
          fail($sformatf("channel %0d: %0d error elements after it was ready", channel, error_elements - errors_before));
      end

      // Abort with requests in the partition before the third reset
      if (k == 1) begin
        void'(queue_channel_beats(channel, 20));
        wait_core(20);
        $display("%0.3f ns: channel %0d reset with requests", $realtime, channel);
        channel_reset(channel);
        wait_partition_ready(channel);
        wait_returned(3000.0, returned);
      end
    end
    wait_core(100);
    drain();
  endtask

  // Reset a channel for 80 ns, release it, and reset it again after the gap for 80 ns. While the second
  // reset is held, STATUS must show the partition not served, and the top must complete the channel's
  // elements as errors rather than steer them to the partition.
  task automatic reset_twice_round(input int channel, input real gap_ns);
    int errors_before;
    int on_channel;
    int reads;
    bit returned;
    realtime second;
    feeding = 1;
    wait_core(150 + random_below(100));
    feeding = 0;
    wait_returned(3000.0, returned);
    if (!returned)
      fail("beats not returned before the resets");

    $display("%0.3f ns: channel %0d reset, then again %0.2f ns after its release", $realtime, channel, gap_ns);
    channel_abort(channel);
    #80.0;
    rst_ch_n[channel] = 1;
    #(gap_ns);
    second = $realtime;
    channel_abort(channel);

    // Read STATUS and send the channel work while the second reset is held
    #20.0;
    errors_before = error_elements;
    on_channel = queue_channel_beats(channel, 6);
    reads = 0;
    while ($realtime < second + 70.0) begin
      check_not_served(channel, "during its second reset");
      reads++;
    end
    #(second + 80.0 - $realtime);
    if (rst_ch_n[channel])
      fail("channel reset released early");
    rst_ch_n[channel] = 1;
    $display("%0.3f ns: channel %0d released, %0d STATUS reads", $realtime, channel, reads);

    wait_returned(3000.0, returned);
    if (!returned)
      fail($sformatf("channel %0d: beats sent during its second reset not returned", channel));
    else if (error_elements - errors_before != on_channel)
      fail($sformatf("channel %0d: %0d error elements for %0d elements sent during its second reset, so some were steered to the partition",
                     channel, error_elements - errors_before, on_channel));
    wait_partition_ready(channel);
  endtask

  // A second channel reset 3 to 8 ns after the release of the first, on every channel, then a finer
  // sweep from 2 ns that meets the channel side as it clears and becomes ready
  task automatic second_channel_resets();
    feed_kind = UNIFORM;
    for (int k = 0; k < 8; k++)
      reset_twice_round(k, 3.0 + 0.7 * real'(k) + 0.03 * real'(random_below(10)));
    for (int k = 0; k < 16; k++)
      reset_twice_round(k % 8, 2.0 + 0.125 * real'(k));
    wait_core(100);
    feeding = 1;
    wait_core(300);
    drain();
  endtask

  // Channel resets that assert after a core reset, before the partition is served again. The partition
  // may take such a reset as part of the core reset, with no abort, or abort (Huchen-GE interface, Abort
  // of channel N). Either way STATUS must show it not served while the channel reset is held, the
  // channel's elements sent meanwhile must all come back, correct or as error elements, and once the
  // partition is ready its elements must come back correct. A first core reset alone measures, for
  // each partition, how long after the release STATUS still shows it not served: a read that starts
  // then and returns 0 for it proves it. Each round asserts its channel reset within that time.
  task automatic channel_resets_after_core();
    logic [31:0] status;
    realtime released;
    realtime read_start;
    real unserved_ns [8];
    real delay_ns;
    int errors_before;
    int on_channel;
    int channel;
    int aborted;
    int joined;
    bit returned;
    feeding = 0;
    wait_returned(3000.0, returned);
    if (!returned)
      fail("beats not returned before the core resets");

    // Measure: for each partition, the last STATUS read that starts after the release and shows it not served
    wait_core(20);
    rst_core_n = 0;
    #(16.0 * period_ns);
    rst_core_n = 1;
    released = $realtime;
    foreach (unserved_ns[c])
      unserved_ns[c] = 0.0;
    do begin
      read_start = $realtime;
      read_register(STATUS, status);
      for (int c = 0; c < 8; c++)
        if (!status[c])
          unserved_ns[c] = read_start - released;
      if ($realtime - released > 2000.0) begin
        fail("partitions not all ready 2 us after a core reset");
        finish_run();
      end
    end while (status[7:0] != 8'hff);
    for (int c = 0; c < 8; c++) begin
      $display("%0.3f ns: STATUS showed partition %0d not served %0.2f ns after the core reset's release",
               $realtime, c, unserved_ns[c]);
      if (unserved_ns[c] < 2.0)
        fail($sformatf("STATUS showed partition %0d not served only %0.2f ns after the core reset's release, too short to place a channel reset in it",
                       c, unserved_ns[c]));
    end

    aborted = 0;
    joined = 0;
    for (int k = 0; k < 16; k++) begin
      channel = k % 8;
      wait_core(30 + random_below(30));
      rst_core_n = 0;
      #(16.0 * period_ns);
      rst_core_n = 1;
      delay_ns = unserved_ns[channel] * (real'(k / 8) + 0.5 + 0.4 * real'(random_below(11)) / 10.0) / 2.0;
      #(delay_ns);
      $display("%0.3f ns: channel %0d reset %0.2f ns after a core reset's release", $realtime, channel, delay_ns);
      channel_abort(channel);

      // Send the channel work and read STATUS while the channel reset is held
      #20.0;
      errors_before = error_elements;
      on_channel = queue_channel_beats(channel, 6);
      check_not_served(channel, "during a channel reset after a core reset");
      #40.0;
      check_not_served(channel, "at the end of a channel reset after a core reset");
      if (rst_ch_n[channel])
        fail("channel reset released early");
      rst_ch_n[channel] = 1;
      wait_partition_ready(channel);
      wait_returned(3000.0, returned);
      if (!returned)
        fail($sformatf("channel %0d: beats sent during a channel reset after a core reset not returned", channel));
      else if (error_elements - errors_before == on_channel)
        aborted++;
      else if (error_elements == errors_before)
        joined++;

      // Serve the channel again, as data
      errors_before = error_elements;
      void'(queue_channel_beats(channel, 8));
      wait_returned(3000.0, returned);
      if (!returned)
        fail($sformatf("channel %0d: beats not returned after it was ready", channel));
      else if (error_elements != errors_before)
        fail($sformatf("channel %0d: %0d error elements after it was ready", channel, error_elements - errors_before));
    end
    $display("%0.3f ns: 16 channel resets after a core reset: %0d aborted with every element sent during it as an error element, %0d taken into the core reset with every element correct, %0d mixed",
             $realtime, aborted, joined, 16 - aborted - joined);
    wait_core(100);
    drain();
  endtask

  task automatic run_reset_after_core();
    watchdog_ns = 14000.0;
    hang_limit_ns = 6000.0;
    start_up();
    channel_resets_after_core();
  endtask

  task automatic run_reset_idle();
    watchdog_ns = 14000.0;
    hang_limit_ns = 6000.0;
    start_up();
    idle_channel_resets();
  endtask

  task automatic run_reset_twice();
    watchdog_ns = 20000.0;
    hang_limit_ns = 6000.0;
    start_up();
    second_channel_resets();
  endtask
