// Huchen-GE top-level testbench
module huchen_ge_tb;
  import huchen_ge_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks, resets and test pins
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic scan_clk = 0;
  logic clk_ch [8];
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;
  logic rst_ch_n [8];
  logic test_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Index and element streams
  logic idx_valid = 0;
  logic idx_ready;
  logic [255:0] idx_data = '0;
  logic elem_valid;
  logic elem_ready = 0;
  logic [511:0] elem_data;
  logic [7:0] elem_error;

  // Configuration
  logic cfg_awvalid = 0;
  logic cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_wvalid = 0;
  logic cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_bvalid;
  logic cfg_bready = 0;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid = 0;
  logic cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic cfg_rvalid;
  logic cfg_rready = 0;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;

  // Channels
  logic ch_req_valid [8];
  logic ch_req_ready [8];
  logic [47:0] ch_req_data [8];
  logic [31:0] ch_bank_ready [8];
  logic ch_rd_valid [8];
  logic [255:0] ch_rd_data [8];

  huchen_ge dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .clk_ch0(clk_ch[0]),
    .clk_ch1(clk_ch[1]),
    .clk_ch2(clk_ch[2]),
    .clk_ch3(clk_ch[3]),
    .clk_ch4(clk_ch[4]),
    .clk_ch5(clk_ch[5]),
    .clk_ch6(clk_ch[6]),
    .clk_ch7(clk_ch[7]),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_ch0_n(rst_ch_n[0]),
    .rst_ch1_n(rst_ch_n[1]),
    .rst_ch2_n(rst_ch_n[2]),
    .rst_ch3_n(rst_ch_n[3]),
    .rst_ch4_n(rst_ch_n[4]),
    .rst_ch5_n(rst_ch_n[5]),
    .rst_ch6_n(rst_ch_n[6]),
    .rst_ch7_n(rst_ch_n[7]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_data(idx_data),
    .elem_valid(elem_valid),
    .elem_ready(elem_ready),
    .elem_data(elem_data),
    .elem_error(elem_error),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .ch0_req_valid(ch_req_valid[0]),
    .ch0_req_ready(ch_req_ready[0]),
    .ch0_req_data(ch_req_data[0]),
    .ch0_bank_ready(ch_bank_ready[0]),
    .ch0_rd_valid(ch_rd_valid[0]),
    .ch0_rd_data(ch_rd_data[0]),
    .ch1_req_valid(ch_req_valid[1]),
    .ch1_req_ready(ch_req_ready[1]),
    .ch1_req_data(ch_req_data[1]),
    .ch1_bank_ready(ch_bank_ready[1]),
    .ch1_rd_valid(ch_rd_valid[1]),
    .ch1_rd_data(ch_rd_data[1]),
    .ch2_req_valid(ch_req_valid[2]),
    .ch2_req_ready(ch_req_ready[2]),
    .ch2_req_data(ch_req_data[2]),
    .ch2_bank_ready(ch_bank_ready[2]),
    .ch2_rd_valid(ch_rd_valid[2]),
    .ch2_rd_data(ch_rd_data[2]),
    .ch3_req_valid(ch_req_valid[3]),
    .ch3_req_ready(ch_req_ready[3]),
    .ch3_req_data(ch_req_data[3]),
    .ch3_bank_ready(ch_bank_ready[3]),
    .ch3_rd_valid(ch_rd_valid[3]),
    .ch3_rd_data(ch_rd_data[3]),
    .ch4_req_valid(ch_req_valid[4]),
    .ch4_req_ready(ch_req_ready[4]),
    .ch4_req_data(ch_req_data[4]),
    .ch4_bank_ready(ch_bank_ready[4]),
    .ch4_rd_valid(ch_rd_valid[4]),
    .ch4_rd_data(ch_rd_data[4]),
    .ch5_req_valid(ch_req_valid[5]),
    .ch5_req_ready(ch_req_ready[5]),
    .ch5_req_data(ch_req_data[5]),
    .ch5_bank_ready(ch_bank_ready[5]),
    .ch5_rd_valid(ch_rd_valid[5]),
    .ch5_rd_data(ch_rd_data[5]),
    .ch6_req_valid(ch_req_valid[6]),
    .ch6_req_ready(ch_req_ready[6]),
    .ch6_req_data(ch_req_data[6]),
    .ch6_bank_ready(ch_bank_ready[6]),
    .ch6_rd_valid(ch_rd_valid[6]),
    .ch6_rd_data(ch_rd_data[6]),
    .ch7_req_valid(ch_req_valid[7]),
    .ch7_req_ready(ch_req_ready[7]),
    .ch7_req_data(ch_req_data[7]),
    .ch7_bank_ready(ch_bank_ready[7]),
    .ch7_rd_valid(ch_rd_valid[7]),
    .ch7_rd_data(ch_rd_data[7])
  );

  for (genvar c = 0; c < 8; c++) begin : channel
    huchen_ge_tb_channel model (
      .channel(3'(c)),
      .clk(clk_ch[c]),
      .rst_n(rst_ch_n[c]),
      .req_valid(ch_req_valid[c]),
      .req_ready(ch_req_ready[c]),
      .req_data(ch_req_data[c]),
      .bank_ready(ch_bank_ready[c]),
      .rd_valid(ch_rd_valid[c]),
      .rd_data(ch_rd_data[c])
    );

    // Give each channel clock its own phase
    initial begin
      clk_ch[c] = 0;
      rst_ch_n[c] = 0;
      #(0.05 + 0.113 * c);
      forever #0.5 clk_ch[c] = !clk_ch[c];
    end
  end

  // Core and configuration clocks from one process, so their rising edges coincide
  real period_ns = 1.111;
  real core_high_ns;
  real core_low_ns;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #1.0;
    forever begin
      clk_core = 1;
      clk_cfg = !clk_cfg;
      #(core_high_ns);
      clk_core = 0;
      #(core_low_ns);
    end
  end

  function automatic logic [63:0] now_ps();
    return 64'($realtime * 1000.0);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Settings in force and as written
  settings_t active = reset_settings();
  settings_t shadow = reset_settings();
  settings_t apply_next;
  bit apply_open = 0;
  int apply_id = 0;
  logic [63:0] apply_received [int];
  int apply_switched = -1;
  bit enable_model = 0;
  logic [4:0] age_limit_model = 14;
  bit idx_blocked = 1;

  // Beats accepted and not yet returned
  typedef struct packed {
    logic [255:0] indices;
    logic two_sets;
    settings_t [1:0] settings;
    logic [31:0] apply;
    logic [63:0] accepted;
    int number;
  } beat_t;

  beat_t expected [$];
  logic [255:0] beat_queue [$];
  logic [8:0] next_sequence = 0;
  logic [63:0] core_cycle = 0;
  int accepted_beats = 0;
  int delivered_beats = 0;
  int error_elements = 0;
  int idx_gap_percent = 0;

  // Channel aborts during which error elements are allowed
  typedef struct packed {
    logic [2:0] channel;
    logic [63:0] start;
    logic [63:0] stop;
  } abort_t;

  abort_t aborts [$];

  // A channel in reset or in an abort may complete its entries as errors, which never reach its drain
  function automatic bit channel_serving(logic [2:0] channel);
    if (!rst_ch_n[channel])
      return 0;
    foreach (aborts[a])
      if (aborts[a].channel == channel && now_ps() >= aborts[a].start && now_ps() <= aborts[a].stop)
        return 0;
    return 1;
  endfunction

  function automatic void record_beat(logic [255:0] indices);
    beat_t beat;
    sequence_entry_t entry;
    place_t place;
    waiting_t wait_entry;
    beat.indices = indices;
    beat.two_sets = apply_open;
    beat.settings[0] = active;
    beat.settings[1] = apply_open ? apply_next : active;
    beat.apply = apply_id;
    beat.accepted = now_ps();
    beat.number = accepted_beats;
    for (int i = 0; i < 8; i++) begin
      entry.valid = 1;
      entry.two_sets = beat.two_sets;
      entry.index = indices[32*i +: 32];
      entry.settings = beat.settings;
      sequence_table[0][next_sequence + 9'(i)] = entry;
      sequence_beat[0][next_sequence + 9'(i)] = accepted_beats;

      // Add the entry to its channel's waiting list when its bank is known
      place = locate(active, entry.index);
      if (!entry.two_sets && channel_serving(place.channel)) begin
        wait_entry.number = next_sequence + 9'(i);
        wait_entry.beat = accepted_beats;
        wait_entry.lane = 3'(i);
        wait_entry.bank = place.bank;
        wait_entry.granule = place.granule;
        wait_entry.element = place.element;
        waiting[place.channel].push_back(wait_entry);
      end
    end
    next_sequence = next_sequence + 8;
    expected.push_back(beat);
    accepted_beats++;
    // A beat frees its window entries when its row is read, and up to three read beats still wait to leave
    if (expected.size() > 67)
      fail($sformatf("%0d beats outstanding, more than the 512-entry window and three read beats",
                     expected.size()));
  endfunction

  function automatic bit error_allowed(logic [2:0] channel, logic [63:0] accepted);
    foreach (aborts[a])
      if (aborts[a].channel == channel && now_ps() >= aborts[a].start && accepted <= aborts[a].stop)
        return 1;
    return 0;
  endfunction

  // Compare a returned beat with the memory model under either settings set
  function automatic void check_beat(beat_t beat, logic [511:0] data, logic [7:0] error);
    int matched;
    string problem;
    place_t place;
    logic [63:0] word;
    matched = -1;
    problem = "";
    for (int set = 0; set < 2; set++) begin
      bit good;
      if (matched >= 0 || (set == 1 && !beat.two_sets))
        continue;
      good = 1;
      for (int i = 0; i < 8; i++) begin
        place = locate(beat.settings[set], beat.indices[32*i +: 32]);
        word = memory_word(place.address);
        if (error[i]) begin
          if (data[64*i +: 64] != 0 || !error_allowed(place.channel, beat.accepted)) begin
            good = 0;
            if (problem == "")
              problem = $sformatf("element %0d (index %h, channel %0d) flagged as error, data %h",
                                  i, beat.indices[32*i +: 32], place.channel, data[64*i +: 64]);
          end
        end else if (data[64*i +: 64] != word) begin
          good = 0;
          if (problem == "")
            problem = $sformatf("element %0d (index %h, address %h, channel %0d) is %h, expected %h",
                                i, beat.indices[32*i +: 32], place.address, place.channel, data[64*i +: 64], word);
        end
      end
      if (good)
        matched = set;
    end

    if (matched < 0) begin
      fail($sformatf("beat %0d: %s", delivered_beats, problem));
    end else if (beat.two_sets) begin
      if (matched == 1) begin
        if (apply_received.exists(beat.apply) && beat.accepted < apply_received[beat.apply])
          fail($sformatf("beat %0d accepted before the APPLY write was received uses the new settings", delivered_beats));
        apply_switched = beat.apply;
      end else if (apply_switched == int'(beat.apply)) begin
        fail($sformatf("beat %0d uses the old settings after an earlier beat used the new ones", delivered_beats));
      end
    end
    error_elements += $countones(error);
  endfunction

  // Reset edges, so that a clock edge compares with the reset level from before its own time step. An
  // edge in the time step of a reset change may see either side of it, which the checks 20 ps after
  // the assertion cover instead.
  realtime core_reset_fell = 0.0;
  realtime core_reset_rose = -1.0;
  realtime cfg_reset_fell = 0.0;
  realtime cfg_reset_rose = -1.0;

  always @(negedge rst_core_n)
    core_reset_fell = $realtime;

  always @(posedge rst_core_n)
    core_reset_rose = $realtime;

  always @(negedge rst_cfg_n)
    cfg_reset_fell = $realtime;

  always @(posedge rst_cfg_n)
    cfg_reset_rose = $realtime;

  function automatic bit core_reset_held();
    return !rst_core_n && core_reset_fell > core_reset_rose && core_reset_fell < $realtime;
  endfunction

  function automatic bit cfg_reset_held();
    return !rst_cfg_n && cfg_reset_fell > cfg_reset_rose && cfg_reset_fell < $realtime;
  endfunction

  // Check a returned beat and drop any of its entries still listed as waiting, such as error elements
  function automatic void retire_beat(beat_t beat, logic [511:0] data, logic [7:0] error);
    check_beat(beat, data, error);
    for (int c = 0; c < 8; c++)
      for (int i = waiting[c].size() - 1; i >= 0; i--)
        if (waiting[c][i].beat == beat.number)
          waiting[c].delete(i);
  endfunction

  // Index stream
  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (core_reset_held() && idx_ready)
      fail("idx_ready is 1 during core reset");

    // Take no beat at an edge that a core reset shares, since the reset discards it
    if (idx_valid && idx_ready && rst_core_n) begin
      if (idx_blocked)
        fail("beat accepted while CTRL.ENABLE is 0");
      record_beat(idx_data);
    end
    if (!idx_valid || idx_ready) begin
      if (beat_queue.size() > 0 && !chance(idx_gap_percent)) begin
        idx_valid <= 1;
        idx_data <= beat_queue.pop_front();
      end else begin
        idx_valid <= 0;
      end
    end
  end

  // Element stream
  int elem_ready_percent = 100;
  int elem_stall_per_mille = 0;
  int elem_stall_max = 0;
  int elem_stall_count = 0;
  bit elem_force_low = 0;
  bit elem_held = 0;
  logic [511:0] elem_held_data;
  logic [7:0] elem_held_error;
  bit core_reset_seen = 0;
  realtime last_progress = 0;
  real hang_limit_ns = 4000.0;

  always @(posedge clk_core) begin
    if (core_reset_held() && elem_valid)
      fail("elem_valid is 1 during core reset");
    if (elem_held && !core_reset_seen && (!elem_valid || elem_data != elem_held_data || elem_error != elem_held_error))
      fail("element beat withdrawn or changed before elem_ready");
    core_reset_seen = 0;

    if (elem_valid && elem_ready && rst_core_n) begin
      if (expected.size() == 0)
        fail("element beat returned with no beat outstanding");
      else
        retire_beat(expected.pop_front(), elem_data, elem_error);
      delivered_beats++;
    end
    elem_held = elem_valid && !elem_ready;
    elem_held_data = elem_data;
    elem_held_error = elem_error;

    // Watch for a stuck stream
    if (expected.size() == 0 || (elem_valid && elem_ready) || !elem_ready)
      last_progress = $realtime;
    else if ($realtime - last_progress > hang_limit_ns) begin
      fail($sformatf("no element beat for %0.0f ns with %0d beats outstanding", hang_limit_ns, expected.size()));
      finish_run();
    end

    // Drive ready
    if (elem_force_low) begin
      elem_ready <= 0;
    end else if (elem_stall_count > 0) begin
      elem_stall_count--;
      elem_ready <= 0;
    end else if (elem_stall_per_mille > 0 && random_below(1000) < elem_stall_per_mille) begin
      elem_stall_count = 1 + int'(random_below(elem_stall_max));
      elem_ready <= 0;
    end else begin
      elem_ready <= chance(elem_ready_percent);
    end
  end

  // Core reset: nothing accepted before it returns, numbering and settings restart
  always @(negedge rst_core_n) begin
    core_reset_seen = 1;
    core_in_reset = 1;
    expected.delete();
    next_sequence = 0;
    for (int s = 0; s < 512; s++) begin
      sequence_table[1][s] = sequence_table[0][s];
      sequence_beat[1][s] = sequence_beat[0][s];
      sequence_table[0][s].valid = 0;
    end
    for (int c = 0; c < 8; c++)
      forget_channel(c);
    active = reset_settings();
    apply_open = 0;
    #0.02;
    if (!rst_core_n && (idx_ready || elem_valid))
      fail("idx_ready or elem_valid still 1 just after core reset asserted");
  end

  always @(posedge rst_core_n)
    core_in_reset = 0;

  // Configuration reset: shadows and ENABLE return to reset values
  int cfg_resets = 0;

  always @(negedge rst_cfg_n) begin
    cfg_resets++;
    shadow = reset_settings();
    enable_model = 0;
    age_limit_model = 14;
    #0.02;
    if (!rst_cfg_n && (cfg_awready || cfg_wready || cfg_bvalid || cfg_arready || cfg_rvalid
                       || cfg_bresp != 0 || cfg_rresp != 0 || cfg_rdata != 0))
      fail("cfg outputs not 0 just after rst_cfg_n asserted");
    wait_core(4);
    if (!enable_model)
      idx_blocked = 1;
  end

  // AXI4-Lite slave checks
  bit write_owed = 0;
  bit read_owed = 0;
  logic bvalid_held = 0;
  logic [1:0] bresp_held;
  logic rvalid_held = 0;
  logic [33:0] read_held;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      if (cfg_reset_held() && (cfg_awready || cfg_wready || cfg_bvalid || cfg_arready || cfg_rvalid
                               || cfg_bresp != 0 || cfg_rresp != 0 || cfg_rdata != 0))
        fail("cfg outputs not 0 during rst_cfg_n");
      bvalid_held = 0;
      rvalid_held = 0;
    end else begin
      if (bvalid_held && (!cfg_bvalid || cfg_bresp != bresp_held))
        fail("cfg_bvalid withdrawn or cfg_bresp changed before cfg_bready");
      if (rvalid_held && (!cfg_rvalid || {cfg_rresp, cfg_rdata} != read_held))
        fail("cfg_rvalid withdrawn or read data changed before cfg_rready");
      if (cfg_bvalid && !write_owed)
        fail("cfg_bvalid with no write owed, so a write was taken without its ready or twice");
      if (cfg_rvalid && !read_owed)
        fail("cfg_rvalid with no read owed, so a read was taken without cfg_arready or twice");
      bvalid_held = cfg_bvalid && !cfg_bready;
      bresp_held = cfg_bresp;
      rvalid_held = cfg_rvalid && !cfg_rready;
      read_held = {cfg_rresp, cfg_rdata};
    end
  end

  // AXI4-Lite master; a response of 2'b11 means that rst_cfg_n ended the transfer. The tasks run in
  // initial processes, where Verilator makes every assignment blocking, so inputs change 50 ps after
  // the edge at which the outputs were sampled.
  bit write_busy = 0;
  bit read_busy = 0;
  localparam real DRIVE_NS = 0.05;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF, input int order = 0, input int delay = 0,
                           input bit align = 1);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit apply;
    int cycles;
    while (write_busy)
      @(posedge clk_cfg);
    write_busy = 1;
    if (align) begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
    end
    apply = address[11:2] == 0 && strobe[0] && data[1];
    if (apply) begin
      apply_id++;
      apply_next = shadow;
      apply_open = 1;
    end
    if (address[11:2] == 0 && strobe[0] && data[0])
      idx_blocked = 0;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_awvalid = order != 2;
    cfg_wvalid = order != 1;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    response = 2'b11;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      cycles++;
      address_taken = cfg_awvalid && cfg_awready;
      data_taken = cfg_wvalid && cfg_wready;
      #(DRIVE_NS);
      if (!rst_cfg_n || cycles > 100) begin
        if (rst_cfg_n)
          fail($sformatf("write to %h not accepted in 100 cycles", address));
        cfg_awvalid = 0;
        cfg_wvalid = 0;
        write_busy = 0;
        return;
      end
      if (address_taken) begin
        address_done = 1;
        cfg_awvalid = 0;
      end
      if (data_taken) begin
        data_done = 1;
        cfg_wvalid = 0;
      end
      if (order == 1 && !data_done && !cfg_wvalid && (address_done || cycles >= 3))
        cfg_wvalid = 1;
      if (order == 2 && !address_done && !cfg_awvalid && (data_done || cycles >= 3))
        cfg_awvalid = 1;
    end
    write_owed = 1;
    if (apply)
      apply_received[apply_id] = now_ps() - 64'(DRIVE_NS * 1000.0);

    // Take the response
    repeat (delay) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        write_owed = 0;
        write_busy = 0;
        return;
      end
    end
    #(DRIVE_NS);
    cfg_bready = 1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (!cfg_bvalid && rst_cfg_n && cycles < 200);
    if (rst_cfg_n && cfg_bvalid) begin
      response = cfg_bresp;
      if (apply && response == OKAY) begin
        active = apply_next;
        apply_open = 0;
      end
    end else if (rst_cfg_n) begin
      fail($sformatf("no write response for %h in 200 cycles", address));
    end
    #(DRIVE_NS);
    cfg_bready = 0;
    write_owed = 0;
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int delay = 0, input bit align = 1);
    int cycles;
    while (read_busy)
      @(posedge clk_cfg);
    read_busy = 1;
    if (align) begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
    end
    cfg_araddr = address;
    cfg_arvalid = 1;
    response = 2'b11;
    data = '0;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (!(cfg_arvalid && cfg_arready) && rst_cfg_n && cycles < 100);
    #(DRIVE_NS);
    cfg_arvalid = 0;
    if (!rst_cfg_n || cycles >= 100) begin
      if (rst_cfg_n)
        fail($sformatf("read of %h not accepted in 100 cycles", address));
      read_busy = 0;
      return;
    end
    read_owed = 1;
    repeat (delay) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        read_owed = 0;
        read_busy = 0;
        return;
      end
    end
    #(DRIVE_NS);
    cfg_rready = 1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (!cfg_rvalid && rst_cfg_n && cycles < 200);
    if (rst_cfg_n && cfg_rvalid) begin
      response = cfg_rresp;
      data = cfg_rdata;
    end else if (rst_cfg_n) begin
      fail($sformatf("no read data for %h in 200 cycles", address));
    end
    #(DRIVE_NS);
    cfg_rready = 0;
    read_owed = 0;
    read_busy = 0;
  endtask

  // Register model
  function automatic bit mapped(logic [11:0] address);
    logic [11:0] offset;
    offset = {address[11:2], 2'b00};
    return offset == CTRL || offset == STATUS || offset == AGE_LIMIT || offset == BASE_LO || offset == BASE_HI
           || (offset >= HASH_BANK0 && offset <= 12'h03C);
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address);
    logic [11:0] offset;
    offset = {address[11:2], 2'b00};
    case (offset)
      CTRL: return {31'b0, enable_model};
      AGE_LIMIT: return {27'b0, age_limit_model};
      BASE_LO: return {shadow.base[31:3], 3'b000};
      BASE_HI: return {24'b0, shadow.base[39:32]};
      default: begin
        if (offset >= HASH_BANK0 && offset < HASH_CH0)
          return {10'b0, shadow.bank_mask[(offset - HASH_BANK0) >> 2]};
        if (offset >= HASH_CH0 && offset <= 12'h03C)
          return {10'b0, shadow.channel_mask[(offset - HASH_CH0) >> 2]};
        return '0;
      end
    endcase
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        old[8*b +: 8] = data[8*b +: 8];
    return old;
  endfunction

  // Write a register and check the response against the map
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input int order = 0, input int delay = 0);
    logic [1:0] response;
    logic [1:0] wanted;
    logic [11:0] offset;
    logic [31:0] value;
    int resets;
    offset = {address[11:2], 2'b00};
    value = merge_bytes(register_value(address), data, strobe);
    wanted = OKAY;
    if (!mapped(address) || offset == STATUS || (offset == AGE_LIMIT && (value[4:0] < 12 || value[4:0] > 16)))
      wanted = SLVERR;
    // Skip the model when rst_cfg_n fell after the response was sampled, since the reset already set it
    resets = cfg_resets;
    axi_write(address, data, response, strobe, order, delay);
    if (response == 2'b11 || resets != cfg_resets)
      return;
    if (response != wanted)
      fail($sformatf("write of %h to %h: response %b, expected %b", data, address, response, wanted));
    if (response != OKAY)
      return;

    // Update the shadow model
    case (offset)
      CTRL: begin
        if (strobe[0]) begin
          enable_model = value[0];
          if (!value[0])
            fork
              begin
                wait_core(4);
                if (!enable_model)
                  idx_blocked = 1;
              end
            join_none
        end
      end
      AGE_LIMIT: age_limit_model = value[4:0];
      BASE_LO: shadow.base[31:3] = value[31:3];
      BASE_HI: shadow.base[39:32] = value[7:0];
      default: begin
        if (offset >= HASH_BANK0 && offset < HASH_CH0)
          shadow.bank_mask[(offset - HASH_BANK0) >> 2] = value[21:0];
        else
          shadow.channel_mask[(offset - HASH_CH0) >> 2] = value[21:0];
      end
    endcase
  endtask

  // Read a register and check it against the map; STATUS is returned unchecked
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input int delay = 0,
                               input bit align = 1);
    logic [1:0] response;
    logic [31:0] wanted;
    int resets;
    resets = cfg_resets;
    axi_read(address, data, response, delay, align);
    if (response == 2'b11 || resets != cfg_resets)
      return;
    if (!mapped(address)) begin
      if (response != SLVERR || data != 0)
        fail($sformatf("read of unmapped %h: response %b, data %h", address, response, data));
      return;
    end
    if (response != OKAY)
      fail($sformatf("read of %h: response %b", address, response));
    if ({address[11:2], 2'b00} == STATUS) begin
      if (data[31:10] != 0)
        fail($sformatf("STATUS unlisted bits set: %h", data));
      return;
    end
    wanted = register_value(address);
    if (data != wanted)
      fail($sformatf("read of %h: %h, expected %h", address, data, wanted));
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  // Write the shadows and apply them
  task automatic apply_settings(input settings_t settings, input int order = 0);
    write_register(BASE_LO, settings.base[31:0], 4'hF, order);
    write_register(BASE_HI, {24'b0, settings.base[39:32]}, 4'hF, order);
    for (int k = 0; k < 5; k++)
      write_register(HASH_BANK0 + 12'(4 * k), {10'b0, settings.bank_mask[k]});
    for (int k = 0; k < 3; k++)
      write_register(HASH_CH0 + 12'(4 * k), {10'b0, settings.channel_mask[k]});
    write_register(CTRL, 32'h3, 4'hF, order);
  endtask

  function automatic logic [31:0] random32();
    logic [63:0] value;
    value = random64();
    return value[63:32];
  endfunction

  function automatic settings_t random_settings();
    settings_t settings;
    logic [63:0] value;
    value = random64();
    settings.base = {value[39:3], 3'b000};
    for (int k = 0; k < 5; k++)
      settings.bank_mask[k] = 22'(random32());
    for (int k = 0; k < 3; k++)
      settings.channel_mask[k] = 22'(random32());
    return settings;
  endfunction

  // Wait until STATUS shows partition N ready, then end its abort window
  task automatic wait_partition_ready(input int channel);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    do begin
      read_register(STATUS, status);
      if ($realtime - start > 2000.0) begin
        fail($sformatf("partition %0d not ready 2 us after its channel reset", channel));
        finish_run();
      end
    end while (!status[channel]);
    foreach (aborts[a])
      if (aborts[a].channel == 3'(channel) && aborts[a].stop == '1)
        aborts[a].stop = now_ps() + 64'(30 * int'(period_ns * 1000.0));
  endtask

  // Assert a channel reset, after which that channel may return error elements until it is ready again
  function automatic void channel_abort(input int channel);
    abort_t abort;
    abort.channel = 3'(channel);
    abort.start = now_ps();
    abort.stop = '1;
    aborts.push_back(abort);
    rst_ch_n[channel] = 0;
  endfunction

  task automatic channel_reset(input int channel, input real length_ns = 16.0);
    channel_abort(channel);
    #(length_ns);
    rst_ch_n[channel] = 1;
  endtask

  // Index generators
  localparam int UNIFORM = 0;
  localparam int CLUSTERED = 1;
  localparam int CONFLICT = 2;
  localparam int MIXED = 3;
  localparam int DUPLICATE = 4;

  bit feeding = 0;
  int feed_kind = UNIFORM;
  logic [31:0] cluster [8];
  logic [31:0] pool [16];
  int conflict_seed = 0;

  function automatic void new_clusters();
    for (int k = 0; k < 8; k++)
      cluster[k] = random32();
    for (int k = 0; k < 16; k++)
      pool[k] = random32();
    conflict_seed = int'(random_below(60000));
  endfunction

  function automatic logic [31:0] make_index(int kind);
    case (kind)
      CLUSTERED: return cluster[random_below(8)] + 32'(random_below(4096));
      CONFLICT: begin
        logic [2:0] channel;
        channel = 3'(random_below(8));
        return index_for(active, channel, 5'(random_below(2)) + 5'(channel), 
                         reachable_row(active, conflict_seed + random_below(3)),
                         5'(random_below(4)), 2'(random_below(4)));
      end
      DUPLICATE: return pool[random_below(16)];
      default: return random32();
    endcase
  endfunction

  function automatic logic [255:0] make_beat(int kind);
    logic [255:0] beat;
    if (kind == MIXED)
      kind = int'(random_below(5));
    if (kind == MIXED)
      kind = UNIFORM;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = make_index(kind);
    return beat;
  endfunction

  always @(posedge clk_core)
    if (feeding && beat_queue.size() < 3)
      beat_queue.push_back(make_beat(feed_kind));

  // Place an index on a chosen channel, bank, row, column and element under the active settings
  function automatic logic [31:0] aim(int channel, int bank, logic [21:0] row, int column, int element);
    return index_for(active, 3'(channel), 5'(bank), row, 5'(column), 2'(element));
  endfunction

  function automatic logic [31:0] avoid_channel(int channel);
    logic [31:0] index;
    do
      index = random32();
    while (locate(active, index).channel == 3'(channel));
    return index;
  endfunction

  // Wait until every offered beat has returned
  task automatic drain(input real limit_ns = 20000.0);
    realtime start;
    start = $realtime;
    feeding = 0;
    while (beat_queue.size() > 0 || idx_valid || expected.size() > 0) begin
      @(posedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d beats still outstanding after %0.0f ns", expected.size() + beat_queue.size(), limit_ns));
        finish_run();
      end
    end
    wait_core(40);

    // Check that every bucket was closed
    for (int c = 0; c < 8; c++)
      if (open_rows[c] != 0)
        fail($sformatf("channel %0d: rows still open in banks %h with every beat returned", c, open_rows[c]));
  endtask

  task automatic finish_run();
    $display("%0.3f ns: %0d beats accepted, %0d returned, %0d error elements", $realtime, accepted_beats,
             delivered_beats, error_elements);
    $display("bank-flag rule: %0d rising flags checked, %0d late, slowest %0d counted cycles; %0d long buckets passed by a rising flag; not bound: %0d rising together, %0d with requests not yet known in the drain",
             flag_rule_checks, flag_rule_failures, flag_rule_worst, flag_rule_midbucket, flag_rule_together, flag_rule_unproven);
    $display("open-only requests: %0d", open_only_requests);
    $display("lane order: %0d reads checked against an earlier read of their lane, bank and row, %0d out of order",
             lane_order_checks, lane_order_failures);
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed, %0d of them the bank-flag rule", failures, flag_rule_failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Bring every domain out of reset, the channels first, and enable the engine
  task automatic start_up(input bit enable = 1);
    #(30.0 + 0.37 * real'(random_below(7)));
    for (int c = 0; c < 8; c++) begin
      #(0.21 * real'(random_below(4)));
      rst_ch_n[c] = 1;
    end
    #(0.29 * real'(random_below(5)));
    rst_cfg_n = 1;
    #(0.29 * real'(random_below(5)));
    rst_core_n = 1;
    wait_core(8);
    if (enable)
      write_register(CTRL, 32'h1);
    wait_core(4);
  endtask

  // Channel model settings used by several runs
  task automatic channel_stalls(input int ready_low, input int ready_high, input int per_mille, input int longest,
                                input int flag_extra);
    for (int c = 0; c < 8; c++) begin
      ready_percent[c] = ready_low + int'(random_below(ready_high - ready_low + 1));
      stall_per_mille[c] = per_mille;
      stall_max[c] = longest;
      flag_extra_max[c] = flag_extra;
    end
  endtask

  `include "huchen_ge_tb_runs.svh"

  // Run selection and watchdog
  string test_name = "workload";
  int seed = 1;
  real watchdog_ns = 40000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    new_clusters();
    $display("huchen_ge_tb: test=%s seed=%0d", test_name, seed);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "backpressure_long": run_backpressure_long();
      "merge": run_merge();
      "two_rows": run_two_rows();
      "flag_rule": run_flag_rule();
      "axi_apply": run_axi_apply();
      "reset_core": run_reset_core();
      "reset_channel": run_reset_channel();
      "abort_wait": run_abort_wait();
      "reset_all": run_reset_all();
      "flag_midbucket": run_flag_midbucket();
      "flag_together": run_flag_together();
      "apply_core_reset": run_apply_core_reset();
      "reset_idle": run_reset_idle();
      "reset_twice": run_reset_twice();
      "reset_after_core": run_reset_after_core();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
