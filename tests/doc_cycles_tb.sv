// ============================================================================
// doc_cycles_tb.sv
// Stated cycles of the launcher, driven from its ports
// ============================================================================

module doc_cycles_tb;

  localparam int NUM_BINS = 32;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  scan_out;
  logic         ingress_valid = 1'b0;
  logic         ingress_config = 1'b0;
  logic         ingress_half = 1'b0;
  logic [6:0]   ingress_slot = '0;
  logic [15:0]  ingress_active = '0;
  logic [127:0] ingress_key = '0;
  logic [319:0] ingress_handle = '0;
  logic         ingress_ready;
  logic         origin_valid;
  logic [31:0]  origin_mask;
  logic [383:0] origin_tag;
  logic         launch_valid;
  logic         launch_half;
  logic [5:0]   launch_id;
  logic [7:0]   launch_key;
  logic [15:0]  launch_active;
  logic [319:0] launch_handle;

  bude_wcl #(.NUM_BINS(NUM_BINS)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_clk0        (1'b0),
    .scan_clk1        (1'b0),
    .scan_clk2        (1'b0),
    .scan_clk3        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .ingress_valid    (ingress_valid),
    .ingress_config   (ingress_config),
    .ingress_half     (ingress_half),
    .ingress_slot     (ingress_slot),
    .ingress_active   (ingress_active),
    .ingress_key      (ingress_key),
    .ingress_handle   (ingress_handle),
    .ingress_ready    (ingress_ready),
    .origin_valid     (origin_valid),
    .origin_mask      (origin_mask),
    .origin_tag       (origin_tag),
    .launch_valid     (launch_valid),
    .launch_half      (launch_half),
    .launch_id        (launch_id),
    .launch_key       (launch_key),
    .launch_active    (launch_active),
    .launch_handle    (launch_handle),
    .completion_valid (1'b0),
    .completion_id    (6'd0),
    .completion_mask  (32'd0),
    .completion_last  (1'b0)
  );

  // Clock and cycle count
  // Cycle x starts at rising edge x. The stimulus changes 0.2 ns after an
  // edge and the record samples at the falling edge, so a transfer seen in
  // cycle x is taken at edge x+1.
  int cycle = 0;

  initial
    forever #0.4445 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Record
  bit recording = 1'b0;
  int transfer_cycles [$];
  int ready_low_cycles [$];
  int ready_rule_errors = 0;
  int launch_cycles [$];
  int launch_keys [$];
  int second_beat_cycles [$];
  int close_cycles [$];
  int close_bins [$];
  int evict_cycles [$];
  int pick_cycles [$];
  int pick_bins [$];
  int miss_cycles [$];
  int t_hold_cycles [$];
  int allocate_cycles [$];
  int allocate_bins [$];
  int data_pass_cycles [$];
  int data_pass_bins [$];
  int config_pass_cycles [$];
  int flush_in_f_cycles [$];
  int flush_marked_bins [$];
  int flush_marked_pending [$];
  int full_g_cycles [$];
  int empty_g_cycles [$];
  int empty_forward_cycles [$];
  int due_cycles [NUM_BINS][$];
  int close_timer [$];
  int lowest_allocatable [int];

  function automatic int lowest_bit(logic [NUM_BINS-1:0] bits);
    for (int b = 0; b < NUM_BINS; b++)
      if (bits[b])
        return b;
    return -1;
  endfunction

  always @(negedge clk) begin
    if (recording) begin
      // Ports
      if (ingress_valid && ingress_ready)
        transfer_cycles.push_back(cycle);
      if (!ingress_ready)
        ready_low_cycles.push_back(cycle);
      if (!dut.reset && ingress_ready != (dut.ingress_buffer.count_q <= 2'd1)) begin
        $display("ERROR cycle %0d: ingress_ready %b with %0d beats waiting", cycle, ingress_ready,
                 dut.ingress_buffer.count_q);
        ready_rule_errors++;
      end
      if (launch_valid && !launch_half) begin
        launch_cycles.push_back(cycle);
        launch_keys.push_back(int'(launch_key));
      end
      if (launch_valid && launch_half)
        second_beat_cycles.push_back(cycle);

      // Grouper
      if (dut.key_grouper.held_q && !dut.key_grouper.held_config_q) begin
        if (dut.key_grouper.remaining_q == 16'd0)
          empty_g_cycles.push_back(cycle);
        else
          full_g_cycles.push_back(cycle);
      end
      if ((dut.bin_classifier.group_valid && !dut.bin_classifier.group_config
           && dut.bin_classifier.group_mask == 16'd0)
          || (dut.bin_classifier.f_valid && !dut.bin_classifier.f_config && dut.bin_classifier.f_count == 5'd0))
        empty_forward_cycles.push_back(cycle);

      // Classifier
      if (dut.bin_classifier.miss_stall)
        miss_cycles.push_back(cycle);
      if (dut.bin_classifier.group_valid && !dut.bin_classifier.group_config && !dut.bin_classifier.group_take)
        t_hold_cycles.push_back(cycle);
      if (dut.bin_classifier.allocate) begin
        allocate_cycles.push_back(cycle);
        allocate_bins.push_back(lowest_bit(dut.bin_classifier.free_first));
      end
      lowest_allocatable[cycle] = lowest_bit(dut.bin_state.allocatable);

      // Bin stage
      if (dut.bin_classifier.f_valid && dut.bin_state.f_pass) begin
        if (dut.bin_classifier.f_config) begin
          config_pass_cycles.push_back(cycle);
        end else begin
          data_pass_cycles.push_back(cycle);
          data_pass_bins.push_back(int'(dut.bin_classifier.f_bin));
        end
      end
      if (dut.bin_scheduler.flush_in_f)
        flush_in_f_cycles.push_back(cycle);
      if (dut.bin_scheduler.flush_in_f && !dut.bin_scheduler.flush_started_q)
        for (int b = 0; b < NUM_BINS; b++)
          if (dut.bin_scheduler.open_nonempty[b]) begin
            flush_marked_bins.push_back(b);
            if (dut.bin_scheduler.pending[b])
              flush_marked_pending.push_back(b);
          end
      for (int b = 0; b < NUM_BINS; b++)
        if (dut.bin_state.due[b])
          due_cycles[b].push_back(cycle);

      // Scheduler
      if (dut.bin_scheduler.close_onehot != '0) begin
        close_cycles.push_back(cycle);
        close_bins.push_back(lowest_bit(dut.bin_scheduler.close_onehot));
        close_timer.push_back(int'(dut.bin_state.timer_q[lowest_bit(dut.bin_scheduler.close_onehot)]));
      end
      if (dut.bin_scheduler.evict)
        evict_cycles.push_back(cycle);
      if (dut.bin_scheduler.pick_valid) begin
        pick_cycles.push_back(cycle);
        pick_bins.push_back(int'(dut.bin_scheduler.pick_bin));
      end
    end
  end

  task automatic clear_record();
    transfer_cycles.delete();
    ready_low_cycles.delete();
    ready_rule_errors = 0;
    launch_cycles.delete();
    launch_keys.delete();
    second_beat_cycles.delete();
    close_cycles.delete();
    close_bins.delete();
    evict_cycles.delete();
    pick_cycles.delete();
    pick_bins.delete();
    miss_cycles.delete();
    t_hold_cycles.delete();
    allocate_cycles.delete();
    allocate_bins.delete();
    data_pass_cycles.delete();
    data_pass_bins.delete();
    config_pass_cycles.delete();
    flush_in_f_cycles.delete();
    flush_marked_bins.delete();
    flush_marked_pending.delete();
    full_g_cycles.delete();
    empty_g_cycles.delete();
    empty_forward_cycles.delete();
    for (int b = 0; b < NUM_BINS; b++)
      due_cycles[b].delete();
    close_timer.delete();
    lowest_allocatable.delete();
    recording = 1'b1;
  endtask

  // Checks
  int failures = 0;
  int failed_examples = 0;
  string example_name;

  function automatic string relative(int cycles[$], int base);
    string text = "";
    if (cycles.size() == 0)
      return "none";
    foreach (cycles[i]) begin
      if (i != 0)
        text = {text, " "};
      if (cycles[i] == base)
        text = {text, "t"};
      else if (cycles[i] > base)
        text = {text, $sformatf("t+%0d", cycles[i] - base)};
      else
        text = {text, $sformatf("t-%0d", base - cycles[i])};
    end
    return text;
  endfunction

  function automatic string values(int list[$]);
    string text = "";
    if (list.size() == 0)
      return "none";
    foreach (list[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", list[i])};
    return text;
  endfunction

  typedef int cycle_list [$];

  function automatic cycle_list between(int cycles[$], int base, int first, int last);
    int kept [$];
    foreach (cycles[i])
      if (cycles[i] >= base + first && cycles[i] <= base + last)
        kept.push_back(cycles[i]);
    return kept;
  endfunction

  function automatic bit same(int got[$], int want[$]);
    if (got.size() != want.size())
      return 1'b0;
    foreach (got[i])
      if (got[i] != want[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Cycles are compared as offsets from the example's reference cycle t
  function automatic void expect_cycles(string what, int got[$], int base, int offsets[$]);
    int want [$];
    foreach (offsets[i])
      want.push_back(base + offsets[i]);
    if (!same(got, want)) begin
      $display("ERROR %s: %s at %s, expected %s", example_name, what, relative(got, base), relative(want, base));
      failures++;
    end
  endfunction

  function automatic void expect_values(string what, int got[$], int want[$]);
    if (!same(got, want)) begin
      $display("ERROR %s: %s %s, expected %s", example_name, what, values(got), values(want));
      failures++;
    end
  endfunction

  function automatic void verdict(string observed);
    if (failures == 0) begin
      $display("PASS %s: %s", example_name, observed);
    end else begin
      $display("FAIL %s: %s", example_name, observed);
      failed_examples++;
    end
  endfunction

  // Stimulus
  task automatic next_cycle();
    @(posedge clk);
    #0.2;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      next_cycle();
  endtask

  task automatic reset_block(string name);
    recording = 1'b0;
    ingress_valid = 1'b0;
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(4);
    example_name = name;
    failures = 0;
  endtask

  // Offers a transfer from this cycle until it is taken
  task automatic offer(logic packet, logic half, logic [6:0] slot, logic [15:0] active, logic [127:0] key,
                       logic [319:0] handle, output int taken);
    ingress_valid  = 1'b1;
    ingress_config = packet;
    ingress_half   = half;
    ingress_slot   = slot;
    ingress_active = active;
    ingress_key    = key;
    ingress_handle = handle;
    while (!ingress_ready)
      next_cycle();
    taken = cycle;
    next_cycle();
    ingress_valid = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [19:0] data, output int taken);
    offer(1'b1, 1'b0, 7'd0, 16'd0, {120'd0, address}, {300'd0, data}, taken);
  endtask

  task automatic send_beat(logic [6:0] slot, logic half, logic [15:0] active, logic [127:0] key,
                           output int taken);
    logic [319:0] handle;
    for (int i = 0; i < 16; i++)
      handle[20*i +: 20] = {slot, half, 4'(i), 8'h5a};
    offer(1'b0, half, slot, active, key, handle, taken);
  endtask

  // One beat of count keys, two lanes each, from first_key up
  task automatic send_pairs(logic [6:0] slot, logic [7:0] first_key, int count, output int taken);
    logic [127:0] key = '0;
    logic [15:0]  active = '0;
    for (int k = 0; k < count; k++) begin
      key[16*k +: 16] = {2{8'(first_key + k)}};
      active[2*k +: 2] = 2'b11;
    end
    send_beat(slot, 1'b0, active, key, taken);
  endtask

  // Two lanes in each of the first count bins, keys from 0x40
  task automatic fill_bins(int count);
    int taken;
    for (int k = 0; k < count; k += 8)
      send_pairs(7'(k / 8), 8'(8'h40 + k), (count - k < 8) ? count - k : 8, taken);
    idle(40);
  endtask

  // Timeout close
  task automatic timeout_close(int timeout, output string observed);
    int t;
    int taken;
    int window;
    int offsets [$];

    reset_block("timeout close");
    write_register(8'h01, 20'(timeout), taken);
    idle(10);
    clear_record();

    send_beat(7'd1, 1'b0, 16'h0007, {16{8'h30}}, t);
    window = timeout + 30;
    idle(window);

    offsets = '{4};
    expect_cycles("lanes pass F", data_pass_cycles, t, offsets);
    offsets = '{timeout + 4};
    expect_cycles("close", close_cycles, t, offsets);
    expect_cycles("pick", pick_cycles, t, offsets);
    offsets = '{timeout};
    expect_values("timer at the close", close_timer, offsets);
    offsets = '{timeout + 10};
    expect_cycles("first beat", launch_cycles, t, offsets);
    offsets = '{timeout + 11};
    expect_cycles("second beat", second_beat_cycles, t, offsets);
    observed = $sformatf("TIMEOUT %0d lanes pass F %s, closed %s, launched %s and %s", timeout,
                         relative(data_pass_cycles, t), relative(close_cycles, t),
                         relative(launch_cycles, t), relative(second_beat_cycles, t));
  endtask

  // A coherent wave of a new key with all 32 bins holding lanes
  task automatic new_key_after_eviction(output int t);
    int taken;

    write_register(8'h01, 20'd0, taken);
    fill_bins(32);
    clear_record();

    send_beat(7'd9, 1'b0, 16'hffff, {16{8'ha0}}, t);
    send_beat(7'd9, 1'b1, 16'hffff, {16{8'ha0}}, taken);
    idle(40);
  endtask

  task automatic allocation_after_pick();
    int t;
    int offsets [$];
    int wanted_bins [$];
    int allocatable_cycles [$];

    reset_block("allocation after a pick");
    new_key_after_eviction(t);

    for (int c = t + 4; c <= t + 10; c++)
      if (lowest_allocatable[c] == 0)
        allocatable_cycles.push_back(c);

    offsets = '{0, 1};
    expect_cycles("transfers", transfer_cycles, t, offsets);
    offsets = '{3, 4, 5, 6, 7, 8};
    expect_cycles("miss held in T", miss_cycles, t, offsets);
    offsets = '{4, 11};
    expect_cycles("picks", pick_cycles, t, offsets);
    wanted_bins = '{0, 0};
    expect_values("picked bins", pick_bins, wanted_bins);
    offsets = '{9};
    expect_cycles("bin 0 allocatable", allocatable_cycles, t, offsets);
    expect_cycles("allocation", allocate_cycles, t, offsets);
    wanted_bins = '{0};
    expect_values("allocated bin", allocate_bins, wanted_bins);
    offsets = '{10, 11};
    expect_cycles("new beats pass F", data_pass_cycles, t, offsets);
    offsets = '{10, 17};
    expect_cycles("first beats", launch_cycles, t, offsets);
    wanted_bins = '{8'h40, 8'ha0};
    expect_values("launched keys", launch_keys, wanted_bins);
    offsets = '{11, 18};
    expect_cycles("second beats", second_beat_cycles, t, offsets);

    verdict($sformatf("picked %s, bin 0 allocatable %s, allocated %s, new beats pass F %s, launched %s and %s",
                      relative(pick_cycles, t), relative(allocatable_cycles, t), relative(allocate_cycles, t),
                      relative(data_pass_cycles, t), relative(launch_cycles, t), relative(second_beat_cycles, t)));
  endtask

  task automatic ingress_buffer_depth();
    int t;
    int taken;
    int offsets [$];
    int low [$];

    reset_block("ingress buffer");
    clear_record();

    send_beat(7'd2, 1'b0, 16'hffff, {{4{8'h13}}, {4{8'h12}}, {4{8'h11}}, {4{8'h10}}}, t);
    for (int i = 0; i < 3; i++)
      send_beat(7'd3 + 7'(i), 1'b0, 16'hffff, {16{8'h14}}, taken);
    idle(20);

    low = between(ready_low_cycles, t, 0, 6);
    offsets = '{0, 1, 2, 6};
    expect_cycles("transfers", transfer_cycles, t, offsets);
    offsets = '{3, 4, 5};
    expect_cycles("ingress_ready low", low, t, offsets);
    if (ready_rule_errors != 0) begin
      $display("ERROR %s: ingress_ready differs from the buffer occupancy in %0d cycles", example_name,
               ready_rule_errors);
      failures++;
    end
    if ($bits(dut.ingress_buffer.g_entry[0].entry_q) != 473 || $bits(dut.ingress_buffer.g_entry[1].entry_q) != 473) begin
      $display("ERROR %s: beat entries are not 473 bits", example_name);
      failures++;
    end

    verdict($sformatf("transfers %s, ingress_ready low %s, two entries of %0d bits", relative(transfer_cycles, t),
                      relative(low, t), $bits(dut.ingress_buffer.g_entry[0].entry_q)));
  endtask

  task automatic eviction_cycle(output string observed);
    int t;
    int offsets [$];
    int wanted_bins [$];

    reset_block("eviction");
    new_key_after_eviction(t);

    offsets = '{3, 4, 5, 6, 7, 8};
    expect_cycles("miss held in T", miss_cycles, t, offsets);
    offsets = '{4};
    expect_cycles("eviction", evict_cycles, t, offsets);
    expect_cycles("close", close_cycles, t, offsets);
    wanted_bins = '{0};
    expect_values("closed bin", close_bins, wanted_bins);
    observed = $sformatf("miss held in T %s, evicted %s, bin %s picked %s",
                         relative(miss_cycles, t), relative(evict_cycles, t), values(close_bins),
                         relative(between(pick_cycles, t, 0, 4), t));
  endtask

  // The miss reaches T one cycle before the last picked bin becomes
  // allocatable, so T allocates and the scheduler evicts in the same cycle.
  task automatic eviction_with_allocation(output string observed);
    int s;
    int t;
    int taken;
    int offsets [$];
    int wanted_bins [$];

    reset_block("eviction");
    write_register(8'h01, 20'd0, taken);
    fill_bins(31);
    clear_record();

    send_beat(7'd10, 1'b0, 16'hffff, {16{8'hb0}}, s);
    send_beat(7'd10, 1'b1, 16'hffff, {16{8'hb0}}, taken);
    idle(s + 6 - cycle);
    send_beat(7'd11, 1'b0, 16'h0007, {16{8'hc0}}, t);
    idle(40);

    offsets = '{-6, -5, 0};
    expect_cycles("transfers", transfer_cycles, t, offsets);
    offsets = '{-1, 4};
    expect_cycles("picks", pick_cycles, t, offsets);
    wanted_bins = '{31, 0};
    expect_values("picked bins", pick_bins, wanted_bins);
    offsets = '{3};
    expect_cycles("miss held in T", miss_cycles, t, offsets);
    offsets = '{-3, 4};
    expect_cycles("allocations", allocate_cycles, t, offsets);
    wanted_bins = '{31, 31};
    expect_values("allocated bins", allocate_bins, wanted_bins);
    offsets = '{4};
    expect_cycles("eviction", evict_cycles, t, offsets);
    expect_cycles("close", close_cycles, t, offsets);
    wanted_bins = '{0};
    expect_values("closed bin", close_bins, wanted_bins);
    offsets = '{5, 10};
    expect_cycles("first beats", launch_cycles, t, offsets);
    wanted_bins = '{8'hb0, 8'h40};
    expect_values("launched keys", launch_keys, wanted_bins);
    observed = $sformatf("miss in T %s, bin 31 allocated and bin %s evicted %s", relative(miss_cycles, t),
                         values(close_bins), relative(evict_cycles, t));
  endtask

  task automatic eviction();
    string first;
    string second;
    int    first_failures;

    eviction_cycle(first);
    first_failures = failures;
    eviction_with_allocation(second);
    failures += first_failures;
    verdict({first, "; ", second});
  endtask

  task automatic flush_closes();
    int t;
    int taken;
    int offsets [$];
    int wanted_bins [$];

    reset_block("flush");
    write_register(8'h01, 20'd0, taken);
    send_pairs(7'd4, 8'h20, 3, taken);
    idle(30);
    clear_record();

    write_register(8'h02, 20'd0, t);
    idle(30);

    offsets = '{4, 5, 6};
    expect_cycles("FLUSH in F", flush_in_f_cycles, t, offsets);
    expect_cycles("closes", close_cycles, t, offsets);
    wanted_bins = '{0, 1, 2};
    expect_values("closed bins", close_bins, wanted_bins);
    offsets = '{6};
    expect_cycles("FLUSH leaves F", config_pass_cycles, t, offsets);
    offsets = '{10, 12, 14};
    expect_cycles("first beats", launch_cycles, t, offsets);
    wanted_bins = '{8'h20, 8'h21, 8'h22};
    expect_values("launched keys", launch_keys, wanted_bins);

    verdict($sformatf("reaches F %s, closes %s, launched %s, leaves F %s",
                      relative(between(flush_in_f_cycles, t, 0, 4), t), relative(close_cycles, t),
                      relative(launch_cycles, t), relative(config_pass_cycles, t)));
  endtask

  // Bins 0 and 1 fill exactly and bins 2 and 3 fill with four lanes over, in
  // consecutive cycles, so the FLUSH behind them finds both marked bins with
  // a wave still waiting for its pick.
  task automatic flush_behind_pending();
    int t;
    int taken;
    int offsets [$];
    int wanted_bins [$];

    reset_block("flush behind pending waves");
    write_register(8'h01, 20'd0, taken);
    for (int k = 0; k < 4; k++)
      send_beat(7'd20 + 7'(k), 1'b0, 16'hffff, {16{8'(8'h70 + k)}}, taken);
    send_beat(7'd24, 1'b0, 16'h00ff, {64'd0, {4{8'h73}}, {4{8'h72}}}, taken);
    idle(30);
    clear_record();

    send_beat(7'd25, 1'b0, 16'hffff, {16{8'h70}}, taken);
    for (int k = 1; k < 4; k++)
      send_beat(7'd25 + 7'(k), 1'b0, 16'hffff, {16{8'(8'h70 + k)}}, taken);
    write_register(8'h02, 20'd0, t);
    idle(40);

    offsets = '{-4, -3, -2, -1, 0};
    expect_cycles("transfers", transfer_cycles, t, offsets);
    offsets = '{0, 1, 2, 3};
    expect_cycles("filling groups pass F", data_pass_cycles, t, offsets);
    offsets = '{4, 5, 6, 7};
    expect_cycles("FLUSH in F", flush_in_f_cycles, t, offsets);
    wanted_bins = '{2, 3};
    expect_values("marked bins", flush_marked_bins, wanted_bins);
    expect_values("marked bins with a pending wave", flush_marked_pending, wanted_bins);
    offsets = '{0, 2, 4, 6, 8, 10};
    expect_cycles("picks", pick_cycles, t, offsets);
    wanted_bins = '{0, 1, 2, 3, 2, 3};
    expect_values("picked bins", pick_bins, wanted_bins);
    offsets = '{5, 7};
    expect_cycles("closes", close_cycles, t, offsets);
    wanted_bins = '{2, 3};
    expect_values("closed bins", close_bins, wanted_bins);
    offsets = '{7};
    expect_cycles("FLUSH leaves F", config_pass_cycles, t, offsets);
    offsets = '{6, 8, 10, 12, 14, 16};
    expect_cycles("first beats", launch_cycles, t, offsets);
    wanted_bins = '{8'h70, 8'h71, 8'h72, 8'h73, 8'h72, 8'h73};
    expect_values("launched keys", launch_keys, wanted_bins);

    verdict({$sformatf("reaches F %s with bins %s pending, picks %s (bins %s), ",
                       relative(between(flush_in_f_cycles, t, 0, 4), t), values(flush_marked_pending),
                       relative(pick_cycles, t), values(pick_bins)),
             $sformatf("closes %s (bins %s), launched %s, leaves F %s", relative(close_cycles, t),
                       values(close_bins), relative(launch_cycles, t), relative(config_pass_cycles, t))});
  endtask

  task automatic empty_beat();
    int t;
    int taken;
    int offsets [$];

    reset_block("empty beat");
    write_register(8'h01, 20'd0, taken);
    fill_bins(32);
    clear_record();

    send_beat(7'd12, 1'b0, 16'hffff, {16{8'ha0}}, t);
    send_beat(7'd13, 1'b0, 16'h0000, {16{8'ha0}}, taken);
    send_beat(7'd14, 1'b0, 16'hffff, {16{8'h41}}, taken);
    idle(40);

    offsets = '{0, 1, 2};
    expect_cycles("transfers", transfer_cycles, t, offsets);
    offsets = '{3, 4, 5, 6, 7, 8};
    expect_cycles("miss held in T", t_hold_cycles, t, offsets);
    offsets = '{3};
    expect_cycles("empty beat in G", empty_g_cycles, t, offsets);
    offsets = '{2, 4, 5, 6, 7, 8, 9};
    expect_cycles("beats with lanes in G", full_g_cycles, t, offsets);
    offsets = '{};
    expect_cycles("empty beat in T or F", empty_forward_cycles, t, offsets);

    verdict($sformatf("T holds %s, empty beat in G %s, beats with lanes in G %s, empty beat in T or F %s",
                      relative(t_hold_cycles, t), relative(empty_g_cycles, t), relative(full_g_cycles, t),
                      relative(empty_forward_cycles, t)));
  endtask

  // Bins 0 and 1 become due together on a TIMEOUT write, while a group for
  // bin 0 is in F
  task automatic due_bins();
    int t;
    int taken;
    int offsets [$];
    int wanted_bins [$];

    reset_block("due bins");
    write_register(8'h01, 20'd0, taken);
    send_beat(7'd5, 1'b0, 16'h0003, {112'd0, 8'h51, 8'h50}, taken);
    idle(20);
    clear_record();

    write_register(8'h01, 20'd5, t);
    send_beat(7'd6, 1'b0, 16'h0001, {16{8'h50}}, taken);
    idle(30);

    offsets = '{4};
    expect_cycles("TIMEOUT passes F", config_pass_cycles, t, offsets);
    offsets = '{5};
    expect_cycles("group of bin 0 in F", data_pass_cycles, t, offsets);
    expect_cycles("bin 1 due", due_cycles[1], t, offsets);
    offsets = '{5, 6};
    expect_cycles("bin 0 due", due_cycles[0], t, offsets);
    expect_cycles("closes", close_cycles, t, offsets);
    wanted_bins = '{1, 0};
    expect_values("closed bins", close_bins, wanted_bins);
    offsets = '{11, 13};
    expect_cycles("first beats", launch_cycles, t, offsets);
    wanted_bins = '{8'h51, 8'h50};
    expect_values("launched keys", launch_keys, wanted_bins);

    verdict($sformatf("TIMEOUT passes F %s, bins 0 and 1 due %s, group of bin 0 in F %s, closes %s (bins %s)",
                      relative(config_pass_cycles, t), relative(due_cycles[1], t), relative(data_pass_cycles, t),
                      relative(close_cycles, t), values(close_bins)));
  endtask

  // A miss waits in T behind a FLUSH that closes bins 0 to 5
  task automatic allocation_cycle();
    int t;
    int taken;
    int offsets [$];
    int wanted_bins [$];

    reset_block("allocation cycle");
    write_register(8'h01, 20'd0, taken);
    send_pairs(7'd7, 8'h60, 6, taken);
    idle(30);
    clear_record();

    write_register(8'h02, 20'd0, t);
    send_beat(7'd8, 1'b0, 16'h0007, {16{8'ha0}}, taken);
    idle(40);

    offsets = '{4, 5, 6, 7, 8};
    expect_cycles("miss held in T", t_hold_cycles, t, offsets);
    wanted_bins = '{6};
    expect_values("lowest allocatable bin when it reaches T", '{lowest_allocatable[t + 4]}, wanted_bins);
    offsets = '{4, 5, 6, 7, 8, 9};
    expect_cycles("flush closes", close_cycles, t, offsets);
    offsets = '{9};
    expect_cycles("FLUSH leaves F", config_pass_cycles, t, offsets);
    expect_cycles("allocation", allocate_cycles, t, offsets);
    wanted_bins = '{0};
    expect_values("allocated bin", allocate_bins, wanted_bins);
    offsets = '{10};
    expect_cycles("group passes F", data_pass_cycles, t, offsets);
    expect_values("bin in F", data_pass_bins, wanted_bins);

    verdict($sformatf("miss in T %s with bin %0d lowest allocatable, allocated %s to bin %s, passes F %s",
                      relative(t_hold_cycles, t), lowest_allocatable[t + 4], relative(allocate_cycles, t),
                      values(allocate_bins), relative(data_pass_cycles, t)));
  endtask

  initial begin : run
    int    timeouts [$] = '{5, 1, 65535};
    int    timeout_failures = 0;
    string observed;
    string all_observed = "";

    // Timeout close at TIMEOUT 5 and at both ends of its range
    foreach (timeouts[i]) begin
      timeout_close(timeouts[i], observed);
      timeout_failures += failures;
      all_observed = {all_observed, (i == 0) ? "" : "; ", observed};
    end
    failures = timeout_failures;
    verdict(all_observed);

    allocation_after_pick();
    ingress_buffer_depth();
    eviction();
    flush_closes();
    flush_behind_pending();
    empty_beat();
    due_bins();
    allocation_cycle();

    if (failed_examples == 0)
      $display("DOC CYCLES PASS");
    else
      $display("DOC CYCLES FAIL (%0d)", failed_examples);
    $finish;
  end

endmodule
