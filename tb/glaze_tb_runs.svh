// =============================================================================
// glaze_tb_runs.svh
// Test sequences of the bench runs
// =============================================================================

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit block_quiet();
    if (request_queue.size() > 0 || presenting || outstanding > 0)
      return 1'b0;
    if (return_tag >= 0 || return_queue.size() > 0)
      return 1'b0;
    return cycle - last_activity >= QUIET_CYCLES;
  endfunction

  function automatic void report_outstanding();
    int shown = 0;
    for (int i = 0; i < 256 && shown < 4; i++) begin
      if (id_busy[i]) begin
        $display("  outstanding ID %02x line %09x accepted %0d", i, id_line[i], id_accept[i]);
        shown++;
      end
    end
    $display("  %0d outstanding, %0d queued, %0d link returns pending, block credits %0d",
             outstanding, request_queue.size(), return_queue.size(), block_credits);
  endfunction

  task automatic wait_quiet(int limit = 3000);
    int waited = 0;
    while (!block_quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("quiet", $sformatf("block not idle after %0d cycles", limit));
        report_outstanding();
        return;
      end
    end
  endtask

  task automatic wait_sent(int limit = 2000);
    int waited = 0;
    while (request_queue.size() > 0 || presenting) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("request", $sformatf("requests not accepted after %0d cycles", limit));
        report_outstanding();
        return;
      end
    end
  endtask

  task automatic wait_links(longint count, int limit);
    int waited = 0;
    while (link_sent_total < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("link", $sformatf("%0d link requests sent, %0d expected within %0d cycles",
                               link_sent_total, count, limit));
        return;
      end
    end
  endtask

  task automatic send(logic [33:0] line, int context_index, bit acquire = 1'b0,
                      int gap = 1, int label = -1, longint not_before = 0);
    queue_request(line, 8'(context_index), 1'b0, acquire, gap, not_before, label);
  endtask

  task automatic start_block();
    rst_n   = 1'b0;
    presetn = 1'b0;
    rst_n_fall_time = $realtime;
    #(60.0 + real'(random_range(0, 20)));
    presetn           = 1'b1;
    presetn_rise_time = $realtime;
    #(5.0 + real'(random_range(0, 20)));
    rst_n = 1'b1;
    wait_cycles(8);
    if (!core_req_ready)
      fail("reset", "core_req_ready low after the first reset");
    #(6.0 * PCLK_PERIOD);
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_sent();
  endtask

  task automatic set_traffic(int pool_size, int fresh_percent, int acquire_percent);
    traffic_pool.delete();
    for (int i = 0; i < pool_size; i++)
      traffic_pool.push_back(fresh_line());
    for (int i = 0; i < shared_count; i++)
      traffic_pool.push_back(shared_line[i]);
    traffic_fresh_percent   = fresh_percent;
    traffic_acquire_percent = acquire_percent;
    traffic_percent         = 100;
  endtask

  task automatic finish_run();
    traffic_on        = 1'b0;
    producer_percent  = 0;
    rsp_ready_percent = 100;
    hold_returns      = 1'b0;
    wait_quiet(6000);
    if (outstanding != 0)
      fail("drain", $sformatf("%0d requests never answered", outstanding));
  endtask

  // ===========================================================================
  // Model cases from tests/cases
  // ===========================================================================

  task automatic run_directed();
    logic [127:0] operations [DIRECTED_LIMIT];
    logic [7:0]   code;
    logic [7:0]   flags;
    logic [31:0]  data;
    int           count = 0;

    for (int i = 0; i < DIRECTED_LIMIT; i++)
      operations[i] = '0;
    for (int i = 0; i < DIRECTED_LIMIT; i++)
      expected_links[i] = '1;
    $readmemh("tests/cases/directed.hex", operations);
    $readmemh("tests/cases/directed_link.hex", expected_links);
    if (operations[0][127:120] == 8'd0 || expected_links[0] === '1) begin
      fail("directed", "tests/cases/directed.hex or directed_link.hex is missing or empty");
      return;
    end

    start_block();
    directed_on     = 1'b1;
    expect_links_on = 1'b1;

    for (int index = 0; index < DIRECTED_LIMIT; index++) begin
      code  = operations[index][127:120];
      flags = operations[index][119:112];
      data  = operations[index][51:20];
      if (code == 8'd0)
        break;
      case (code)
        8'd1: begin
          if (!flags[2])
            wait_quiet();
          directed_hit[index] = flags[1];
          queue_request(operations[index][103:70], operations[index][111:104], 1'b1,
                        flags[0], 1, 0, index);
          request_queue[request_queue.size() - 1].address = operations[index][103:64];
          count++;
        end
        8'd2: begin
          wait_quiet();
          write_register(operations[index][63:52], data);
        end
        8'd3: begin
          wait_quiet();
          expect_register(operations[index][63:52], data);
        end
        default: fail("directed", $sformatf("operation %0d has unknown code %0d", index, code));
      endcase
    end

    wait_quiet();
    if (completions.size() != count)
      fail("directed", $sformatf("%0d of %0d directed requests answered", completions.size(), count));
    if (expected_links[expected_link_index] !== '1)
      fail("directed", $sformatf("only %0d link requests, more expected", expected_link_index));
    $display("directed: %0d requests, %0d link requests as expected", count, expected_link_index);
    expect_links_on = 1'b0;
    directed_on     = 1'b0;
    finish_run();
  endtask

  // ===========================================================================
  // Latency of uncontended hits
  // ===========================================================================

  task automatic run_latency();
    logic [33:0] lines [48];
    int          worst = 0;
    longint      previous;

    start_block();
    for (int s = 0; s < 48; s++) begin
      lines[s] = fresh_line_in_set(s);
      send(lines[s], random_range(0, 31));
    end
    wait_quiet();

    // isolated hits
    for (int s = 0; s < 48; s++) begin
      send(lines[s], random_range(0, 31), 1'b0, 1, 1);
      wait_quiet();
    end

    // back-to-back hits
    for (int s = 0; s < 48; s++)
      send(lines[(s * 7) % 48], s % 32, 1'b0, 1, 2);
    wait_quiet();

    // random spacing
    for (int i = 0; i < 96; i++)
      send(lines[random_range(0, 47)], random_range(0, 31), 1'b0, random_range(1, 5), 3);
    wait_quiet();

    previous = -1;
    foreach (completions[i]) begin
      if (completions[i].latency > worst)
        worst = completions[i].latency;
      if (completions[i].latency != HIT_LATENCY)
        fail("latency", $sformatf("hit (phase %0d) answered after %0d cycles",
                                  completions[i].label, completions[i].latency));
      if (completions[i].label == 2) begin
        if (previous >= 0 && completions[i].finished != previous + 1)
          fail("latency", $sformatf("back-to-back hits answered at cycles %0d and %0d",
                                    previous, completions[i].finished));
        previous = completions[i].finished;
      end
    end
    if (completions.size() != 48 + 48 + 96)
      fail("latency", $sformatf("%0d of %0d hits answered", completions.size(), 48 + 48 + 96));
    $display("FIGURE hit_latency_cycles %0d", worst);
    finish_run();
  endtask

  // ===========================================================================
  // Full-rate misses, then hits at one per cycle
  // ===========================================================================

  task automatic run_workload();
    longint      misses;
    longint      start;
    longint      hits = 3000;
    int          rate;
    counters_t   counters;
    logic [33:0] cached[$];
    int          waited = 0;

    start_block();

    // miss stream on distinct lines
    set_traffic(0, 100, 0);
    traffic_on = 1'b1;
    while (first_fill_cycle < 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (first_fill_cycle < 0)
      fail("workload", "no line returned within 400 cycles");
    while (cycle < first_fill_cycle + FILL_WINDOW + 200)
      @(posedge clk);
    stop_traffic();
    wait_quiet();
    misses = accepted_total;

    rate = int'(window_fills * 1000 / FILL_WINDOW);
    $display("FIGURE fill_lines_per_kcycle %0d", rate);
    $display("workload: %0d lines filled in %0d cycles from cycle %0d, %0d link stall cycles",
             window_fills, FILL_WINDOW, first_fill_cycle, link_stall_cycles);
    if (window_fills * 1000 < FILL_GOAL * FILL_WINDOW)
      fail("workload", $sformatf("%0d lines per 1000 cycles, goal %0d", rate, FILL_GOAL));

    // hits at one per cycle
    for (int s = 0; s < 64; s++)
      for (int k = 0; k < recent_count[s]; k++)
        cached.push_back(recent_fill[s][k]);
    traffic_pool.delete();
    foreach (cached[i])
      traffic_pool.push_back(cached[i]);
    traffic_fresh_percent = 0;
    traffic_label         = 4;
    completions.delete();
    start = cycle;
    traffic_on = 1'b1;
    while (accepted_total < misses + hits)
      @(posedge clk);
    traffic_on = 1'b0;
    request_queue.delete();
    wait_quiet();
    if (cycle - start > hits + 60)
      fail("workload", $sformatf("%0d hits took %0d cycles", hits, cycle - start));
    foreach (completions[i])
      if (completions[i].latency != HIT_LATENCY) begin
        fail("workload", $sformatf("hit of ID %02x answered after %0d cycles",
                                   completions[i].id, completions[i].latency));
        break;
      end

    // counters
    read_counters(counters);
    if (counters.hit != accepted_total - misses || counters.miss != misses || counters.merge != 0 ||
        counters.fence != 0 || counters.fill != link_filled_total)
      fail("counters", $sformatf("HIT %0d MISS %0d MERGE %0d FENCE %0d FILL %0d after %0d misses, %0d hits",
                                 counters.hit, counters.miss, counters.merge, counters.fence,
                                 counters.fill, misses, accepted_total - misses));
    check_counter_totals("workload");
    traffic_label = -1;
    finish_run();
  endtask

  // ===========================================================================
  // Acquires against fills in every stage
  // ===========================================================================

  task automatic run_fence();
    localparam int LINES = 16;
    logic [33:0] fillers [8];
    int          marker;
    longint      first_sent;
    int          offsets [12] = '{-12, -2, 0, 1, 2, 3, 4, 6, 8, 11, 14, 18};

    start_block();
    for (int k = 0; k < LINES; k++)
      add_shared(fresh_line_in_set(8 + k % 4));
    for (int k = 0; k < 8; k++)
      fillers[k] = fresh_line_in_set(8 + k % 4);

    // warm, rewrite, acquire, read again
    for (int k = 0; k < LINES; k++)
      send(shared_line[k], k);
    wait_quiet();
    bump_all();
    for (int k = 0; k < LINES; k++)
      send(shared_line[k], k);
    wait_quiet();
    send(shared_line[0], 20, 1'b1);
    for (int k = 0; k < LINES; k++)
      send(shared_line[k], k, 1'b0, random_range(1, 3));
    wait_quiet();

    // acquire while older fills are in flight, in fill buffers and in the pipeline
    for (int i = 0; i < 12; i++) begin
      send(fresh_line(), 21, 1'b1);
      marker = link_records.size();
      for (int k = 0; k < 8; k++)
        send(shared_line[k], k);
      wait_sent();
      wait_cycles(8);
      first_sent = link_records[marker + 1].sent;
      bump_all();
      while (cycle + 1 < first_sent + LINK_LATENCY + offsets[i])
        @(posedge clk);
      if (i % 3 == 1)
        rsp_hold_until = cycle + 40;
      send(i % 2 ? shared_line[i % 8] : fresh_line(), 22, 1'b1);
      for (int k = 0; k < LINES; k++)
        send(shared_line[k], k, 1'b0, random_range(1, 2));
      send(fillers[i % 8], 23);
      wait_quiet();
    end

    // acquires back to back, and next to a load of the same line
    send(fresh_line(), 24, 1'b1);
    send(fresh_line(), 25, 1'b1, 1);
    wait_quiet();
    begin
      logic [33:0] line = fresh_line();
      send(line, 26, 1'b1);
      send(line, 27, 1'b0, 1);
      send(line, 28, 1'b1, 1);
      send(line, 29, 1'b0, 1);
    end
    wait_quiet();
    send(shared_line[3], 1);
    send(shared_line[3], 2, 1'b1, 2);
    send(shared_line[3], 3, 1'b0, 1);
    wait_quiet();

    // acquire around the last beat of a prefetched line
    for (int k = -4; k <= 4; k++) begin
      logic [33:0] base   = fresh_line() & ~34'hFF;
      logic [33:0] target = base + 4;
      int          waited = 0;
      add_shared(target);
      add_shared(target + 1);
      for (int step = 0; step < 4; step++)
        send(base + step, 14, 1'b0, 1);
      while (!link_newest.exists(target) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (!link_newest.exists(target)) begin
        fail("fence", $sformatf("stream to line %09x proposed no prefetch of it", target));
        continue;
      end
      first_sent = link_records[link_newest[target]].sent;
      bump_version(shared_index[target]);
      bump_version(shared_index[target + 1]);
      send(fresh_line(), 15, 1'b1, 1, -1, first_sent + LINK_LATENCY + k);
      send(target, 16, 1'b0, 1);
      send(target + 1, 17, 1'b0, 1);
      wait_quiet();
      if (fetch_count(target) != 2)
        fail("fence", $sformatf("prefetched line %09x fetched %0d times, acquire %0d cycles from its last beat",
                                target, fetch_count(target), k));
    end

    // acquire with the credits used up
    write_register(REG_CTRL, 32'h0);
    wait_cycles(120);
    credit_paused = 1'b1;
    for (int k = 0; k < 40; k++)
      send(fresh_line(), k % 32);
    wait_sent();
    wait_cycles(20);
    bump_all();
    send(shared_line[5], 30, 1'b1);
    for (int k = 0; k < 6; k++)
      send(fresh_line(), k, 1'b0, 1);
    send(shared_line[6], 7, 1'b0, 1);
    wait_sent();
    wait_cycles(60);
    credit_paused = 1'b0;
    wait_quiet();

    // two acquires back to back without credits, then one credit at a time
    begin
      logic [33:0] first  = fresh_line();
      logic [33:0] second = fresh_line();
      add_shared(first);
      add_shared(second);
      credit_paused = 1'b1;
      for (int k = 0; k < 36; k++)
        send(fresh_line(), k % 32);
      wait_sent();
      wait_cycles(20);
      bump_all();
      send(first, 31, 1'b1);
      send(second, 0, 1'b1, 1);
      for (int k = 0; k < 3; k++)
        send(fresh_line(), k + 1, 1'b0, 1);
      wait_sent();
      wait_cycles(40);
      credit_interval = 8;
      credit_paused   = 1'b0;
      wait_quiet(4000);
      credit_interval = 0;
    end
    write_register(REG_CTRL, 32'h1);

    // random mix with the producer running
    set_traffic(8, 10, 4);
    producer_percent  = 3;
    rsp_ready_percent = 85;
    return_extra_max  = 40;
    traffic_on        = 1'b1;
    wait_cycles(2500);
    stop_traffic();
    producer_percent  = 0;
    rsp_ready_percent = 100;
    wait_quiet();
    return_extra_max  = 0;
    check_counter_totals("fence");
    finish_run();
  endtask

  // ===========================================================================
  // core_rsp_ready and link_rsp_ready held off
  // ===========================================================================

  // Lines are returned back to back while core_rsp_ready is low, so every one
  // that the link hands over waits in a fill buffer, the response queue or the
  // response register. The link must be held off exactly when all are taken.
  task automatic hold_fill_buffers(int line_count);
    int     marker;
    int     capacity = FILL_BUFFERS + RSP_QUEUE_DEPTH + 1;
    longint filled_before;
    longint taken;
    longint held_until;
    int     stall_run = 0;
    bit     judged    = 1'b0;

    marker = link_records.size();
    for (int k = 0; k < line_count; k++)
      send(fresh_line(), k % 32);
    wait_sent();
    filled_before  = link_filled_total;
    held_until     = link_records[marker].sent + LINK_LATENCY + 2 * line_count + 80;
    rsp_hold_until = held_until;

    while (cycle + 2 < held_until) begin
      @(posedge clk);
      taken = link_filled_total - filled_before;
      if (link_rsp_valid && link_rsp_ready && !link_rsp_last && taken >= capacity)
        fail("fill", $sformatf("beat 0 of tag %0d accepted with %0d lines held and core_rsp_ready low, room for %0d",
                               link_rsp_tag, taken, capacity));
      if (link_rsp_valid && !link_rsp_ready && !link_rsp_last)
        stall_run++;
      else
        stall_run = 0;
      if (stall_run == 8 && !judged) begin
        judged = 1'b1;
        if (taken < capacity)
          fail("fill", $sformatf("link held off with %0d lines held and core_rsp_ready low, room for %0d",
                                 taken, capacity));
      end
    end
    if (!judged)
      fail("fill", $sformatf("link never held off while core_rsp_ready was low, %0d lines taken",
                             link_filled_total - filled_before));
    wait_quiet();
    $display("backpressure: %0d lines returned out of order, %0d taken while core_rsp_ready was low",
             line_count, taken);
  endtask

  task automatic run_backpressure();
    int     marker;
    longint stalls;

    start_block();

    // core_rsp_ready low through a fill burst
    for (int round = 0; round < 3; round++) begin
      marker = link_records.size();
      for (int k = 0; k < 30; k++)
        send(fresh_line(), k);
      wait_sent();
      wait_cycles(8);
      while (cycle + 1 < link_records[marker].sent + LINK_LATENCY - 4 + 6 * round)
        @(posedge clk);
      stalls = link_stall_cycles;
      rsp_hold_until = cycle + 40 + 20 * round;
      wait_quiet();
      $display("backpressure: round %0d, core_rsp_ready low %0d cycles, link held %0d cycles",
               round, 40 + 20 * round, link_stall_cycles - stalls);
    end

    // every fill buffer held, returns out of order
    return_extra_max = 24;
    for (int round = 0; round < 2; round++)
      hold_fill_buffers(24 + 4 * round);
    return_extra_max = 0;

    // repeated holds with mixed traffic and gaps between beats
    set_traffic(40, 30, 0);
    beat_gap_percent = 30;
    traffic_on       = 1'b1;
    for (int i = 0; i < 10; i++) begin
      wait_cycles(random_range(60, 140));
      rsp_hold_until = cycle + random_range(30, 50);
    end
    stop_traffic();
    wait_quiet();

    // random core_rsp_ready and out-of-order returns
    rsp_ready_percent = 40;
    return_extra_max  = 30;
    traffic_on        = 1'b1;
    wait_cycles(1500);
    stop_traffic();
    rsp_ready_percent = 100;
    wait_quiet();
    beat_gap_percent  = 0;
    return_extra_max  = 0;
    check_counter_totals("backpressure");
    finish_run();
  endtask

  // ===========================================================================
  // Requests that meet on one line or entry
  // ===========================================================================

  task automatic run_collide();
    logic [33:0] line;
    logic [33:0] base;
    longint      sent;
    int          marker;
    int          acquire_gaps [7] = '{1, 2, 3, 5, 20, 100, 140};

    start_block();

    // two misses to one line, one to three cycles apart
    for (int gap = 1; gap <= 3; gap++)
      for (int i = 0; i < 4; i++) begin
        line = fresh_line();
        send(line, 2 * i);
        send(line, 2 * i + 1, 1'b0, gap);
      end
    wait_quiet();

    // demand against a proposal, in both orders
    for (int k = 1; k <= 10; k++) begin
      base = fresh_line() & ~34'hFF;
      for (int step = 0; step < 4; step++)
        send(base + step, 7);
      send(base + 4, 9, 1'b0, k);
      wait_quiet();
      if (fetch_count(base + 4) != 1)
        fail("collide", $sformatf("line %09x fetched %0d times, demand %0d cycles after the proposal",
                                  base + 4, fetch_count(base + 4), k));
    end

    // load to the acquire's own line
    foreach (acquire_gaps[i]) begin
      line = fresh_line();
      send(line, 3, 1'b1);
      send(line, 4, 1'b0, acquire_gaps[i]);
      wait_quiet();
    end

    // miss in the cycles around the last beat of the line's fill, then a miss
    // that takes the released entry
    for (int k = -4; k <= 8; k++) begin
      line   = fresh_line();
      marker = link_records.size();
      send(line, 5);
      wait_links(link_sent_total + 1, 40);
      sent = link_records[marker].sent;
      send(line, 6, 1'b0, 1, -1, sent + LINK_LATENCY + k);
      send(fresh_line(), 7, 1'b0, 1);
      wait_quiet();
      if (fetch_count(line) != 1)
        fail("collide", $sformatf("line %09x fetched %0d times, second miss %0d cycles from the last beat",
                                  line, fetch_count(line), k));
    end

    // merged requests with core_rsp_ready high and low
    for (int round = 0; round < 6; round++) begin
      line   = fresh_line();
      marker = link_records.size();
      send(line, 1);
      send(line, 2, 1'b0, 1);
      if (round % 2)
        send(line, 3, 1'b0, 1 + round / 2);
      wait_links(link_sent_total + 1, 40);
      sent = link_records[marker].sent;
      if (round >= 2) begin
        while (cycle + 1 < sent + LINK_LATENCY - 4 + 2 * round)
          @(posedge clk);
        rsp_hold_until = cycle + 6 + 3 * round;
      end
      wait_quiet();
    end

    // released entry taken again at once, with the table full
    for (int round = 0; round < 2; round++) begin
      logic [33:0] target = fresh_line();
      logic [33:0] other  = fresh_line();
      int          target_tag;
      hold_returns         = 1'b1;
      release_line[target] = 1'b1;
      send(target, 10);
      for (int k = 0; k < OLT_ENTRIES - 1; k++)
        send(fresh_line(), k % 32, 1'b0, 1);
      send(target, 11, 1'b0, 1);
      send(other, 12, 1'b0, 1);
      wait_cycles(LINK_LATENCY + 120);
      target_tag = link_records[link_newest[target]].tag;
      if (link_newest.exists(other))
        $display("collide: released tag %0d, next miss took tag %0d",
                 target_tag, link_records[link_newest[other]].tag);
      hold_returns = 1'b0;
      release_line.delete();
      wait_quiet();
      if (fetch_count(target) != 1)
        fail("collide", $sformatf("line %09x fetched %0d times around its release", target, fetch_count(target)));
    end

    // out-of-order returns
    set_traffic(24, 40, 2);
    return_extra_max  = 80;
    rsp_ready_percent = 90;
    traffic_on        = 1'b1;
    wait_cycles(1500);
    stop_traffic();
    rsp_ready_percent = 100;
    wait_quiet();
    return_extra_max  = 0;

    // no demand reserve, one entry left, a proposal against a demand or an acquire
    write_register(REG_RESERVE, 32'h0000_0200);
    for (int gap = 1; gap <= 8; gap++) begin
      hold_returns = 1'b1;
      for (int k = 0; k < OLT_ENTRIES - 5; k++)
        send(fresh_line(), k % 12, 1'b0, 1);
      base = fresh_line() & ~34'hFF;
      for (int step = 0; step < 4; step++)
        send(base + step, 12, 1'b0, 1);
      send(fresh_line(), 13, gap % 2, gap);
      send(fresh_line(), 14, 1'b0, 1);
      wait_cycles(LINK_LATENCY + 60);
      hold_returns = 1'b0;
      wait_quiet();
    end

    // no demand reserve, deep prefetch, table nearly full
    write_register(REG_PF_DEPTH, 32'd15);
    hold_returns = 1'b1;
    for (int k = 0; k < OLT_ENTRIES - 10; k++)
      send(fresh_line(), k % 12);
    base = fresh_line() & ~34'hFF;
    for (int step = 0; step < 20; step++) begin
      send(base + step, 12, 1'b0, 2);
      send(fresh_line(), 13 + step % 8, 1'b0, 1);
    end
    wait_cycles(300);
    hold_returns = 1'b0;
    wait_quiet(6000);
    write_register(REG_RESERVE, {18'b0, RESET_CREDIT_RESERVE, 1'b0, RESET_DEMAND_RESERVE});
    write_register(REG_PF_DEPTH, {28'b0, RESET_PREFETCH_DEPTH});

    check_counter_totals("collide");
    finish_run();
  endtask

  // ===========================================================================
  // Core resets in mid-traffic
  // ===========================================================================

  task automatic core_reset_in_traffic(real low_ns, bit between_beats);
    int waited = 0;
    if (between_beats) begin
      while (!(return_tag >= 0 && return_beat) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      #(period_ns * 0.4);
    end else begin
      mid_clk();
    end
    traffic_on = 1'b0;
    if (request_queue.size() == 0 && !presenting)
      send(fresh_line(), random_range(0, 31));
    core_reset_pulse(low_ns);
  endtask

  task automatic run_reset_core();
    logic [33:0] base;

    start_block();
    set_traffic(32, 40, 2);
    rsp_ready_percent = 90;
    return_extra_max  = 20;

    for (int i = 0; i < 8; i++) begin
      traffic_on = 1'b1;
      wait_cycles(random_range(150, 400));

      case (i)
        // credits in the first three cycles after link_rsp_ready rises
        2: begin
          credit_pool        = 3;
          credit_per_request = 1'b0;
          core_reset_in_traffic(CORE_RESET_NS, 1'b0);
          request_queue.delete();
          for (int k = 0; k < 4; k++)
            send(fresh_line(), k);
          wait_links(3, 80);
          wait_cycles(40);
          if (link_sent_total != 3)
            fail("reset", $sformatf("%0d link requests sent on the 3 credits of the first cycles", link_sent_total));
          credit_pool        = CREDIT_POOL;
          credit_per_request = 1'b1;
          credits_ready      = credits_ready + CREDIT_POOL;
          wait_quiet();
          check_counter_totals("after the credit reset");
        end

        // registers kept over a core reset and sent again
        3: begin
          stop_traffic();
          wait_quiet();
          write_register(REG_CTRL, 32'h0);
          write_register(REG_PF_DEPTH, 32'd7);
          traffic_on = 1'b1;
          wait_cycles(50);
          core_reset_in_traffic(CORE_RESET_NS + 10.0, 1'b0);
          request_queue.delete();
          wait_quiet();
          expect_register(REG_CTRL, 32'h0);
          expect_register(REG_PF_DEPTH, 32'd7);
          prefetch_off_from = cycle;
          base = fresh_line() & ~34'hFF;
          for (int step = 0; step < 10; step++)
            send(base + step, 2);
          wait_quiet();
          expect_register(REG_PREFETCH_COUNT, 32'h0);
          check_counter_totals("after the reset with PF_EN 0");
          write_register(REG_CTRL, 32'h1);
          write_register(REG_PF_DEPTH, {28'b0, RESET_PREFETCH_DEPTH});
        end

        // long reset with APB accesses during it
        4: begin
          fork
            core_reset_in_traffic(400.0, 1'b0);
            begin
              #(80.0);
              expect_register(REG_STATUS, 32'h1);
              expect_register(REG_MISS_COUNT, 32'h0);
              expect_register(REG_FILL_COUNT, 32'h0);
            end
          join
          wait_quiet();
          expect_register(REG_STATUS, 32'h0);
          check_counter_totals("after the long reset");
        end

        // between beat 0 and beat 1
        1: begin
          core_reset_in_traffic(CORE_RESET_NS, 1'b1);
          wait_quiet();
          check_counter_totals("after the reset between beats");
        end

        default: begin
          core_reset_in_traffic(CORE_RESET_NS + real'(random_range(0, 20)), 1'b0);
          wait_quiet();
          check_counter_totals("after a core reset");
        end
      endcase
    end
    finish_run();
  endtask

  // ===========================================================================
  // APB resets in mid-traffic and in transfers
  // ===========================================================================

  task automatic expect_config_reset();
    expect_register(REG_CTRL, register_reset(REG_CTRL));
    expect_register(REG_PF_DEPTH, register_reset(REG_PF_DEPTH));
    expect_register(REG_RESERVE, register_reset(REG_RESERVE));
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [31:0] value;
    bit          aborted;

    start_block();
    set_traffic(32, 40, 1);
    rsp_ready_percent = 90;
    traffic_on        = 1'b1;

    // alone, in mid-traffic, with an access in the first cycle after it
    for (int i = 0; i < 3; i++) begin
      write_register(REG_PF_DEPTH, 32'd9);
      write_register(REG_RESERVE, 32'h0000_0305);
      read_register(REG_MISS_COUNT, earlier);
      mid_pclk();
      apb_reset_pulse(APB_RESET_NS);
      expect_register(REG_ID, ID_VALUE);
      expect_config_reset();
      read_register(REG_MISS_COUNT, value);
      if (value < earlier)
        fail("reset", $sformatf("MISS_COUNT fell from %0d to %0d over an APB reset", earlier, value));
      wait_cycles(random_range(100, 300));
    end

    // in each cycle of a configuration write
    for (int k = 0; k < 11; k++) begin
      fork
        apb_write(REG_PF_DEPTH, 32'd11, aborted);
        begin
          repeat (k + 1) @(posedge pclk);
          #(PCLK_PERIOD * 0.3);
          apb_reset_pulse(APB_RESET_NS);
        end
      join
      expect_register(REG_PF_DEPTH, register_reset(REG_PF_DEPTH));
    end

    // in each cycle of a counter read
    for (int k = 0; k < 11; k++) begin
      fork
        apb_read(REG_HIT_COUNT, data, aborted);
        begin
          repeat (k + 1) @(posedge pclk);
          #(PCLK_PERIOD * 0.6);
          apb_reset_pulse(APB_RESET_NS);
        end
      join
      expect_register(REG_ID, ID_VALUE);
    end

    stop_traffic();
    wait_quiet();
    check_counter_totals("after the APB resets");

    // in crossing handshakes, clk running then stopped
    rsp_ready_percent = 100;
    reset_apb_clock_case(1'b0);
    reset_apb_clock_case(1'b1);
    finish_run();
  endtask

  // ===========================================================================
  // Core resets in transfers, and both together
  // ===========================================================================

  task automatic run_reset_both();
    logic [31:0] data;
    bit          aborted;

    start_block();
    set_traffic(32, 40, 1);
    rsp_ready_percent = 90;
    traffic_on        = 1'b1;

    // core reset in each cycle of a configuration write
    for (int k = 0; k < 11; k++) begin
      traffic_on = 1'b1;
      wait_cycles(random_range(60, 160));
      fork
        apb_write(REG_PF_DEPTH, 32'(k + 1), aborted);
        begin
          repeat (k + 1) @(posedge pclk);
          #(PCLK_PERIOD * 0.5);
          traffic_on = 1'b0;
          core_reset_pulse(CORE_RESET_NS);
        end
      join
      if (aborted)
        fail("reset", "configuration write aborted by a core reset");
      expect_register(REG_PF_DEPTH, 32'(k + 1));
    end
    wait_quiet();
    check_counter_totals("after core resets in writes");

    // core reset in each cycle of a counter read
    for (int k = 0; k < 11; k++) begin
      traffic_on = 1'b1;
      wait_cycles(random_range(60, 160));
      fork
        apb_read(REG_MISS_COUNT, data, aborted);
        begin
          repeat (k + 1) @(posedge pclk);
          #(PCLK_PERIOD * 0.5);
          traffic_on = 1'b0;
          core_reset_pulse(CORE_RESET_NS);
        end
      join
      if (aborted)
        fail("reset", "counter read aborted by a core reset");
    end
    wait_quiet();
    check_counter_totals("after core resets in reads");

    // both together at their minimum lengths
    for (int i = 0; i < 4; i++) begin
      traffic_on = 1'b1;
      wait_cycles(random_range(200, 500));
      traffic_on = 1'b0;
      mid_clk();
      if (request_queue.size() == 0 && !presenting)
        send(fresh_line(), random_range(0, 31));
      fork
        core_reset_pulse(i % 2 ? CORE_RESET_NS : CORE_RESET_NS + 20.0);
        begin
          apb_reset_pulse(APB_RESET_NS);
          expect_register(REG_ID, ID_VALUE);
        end
      join
      expect_config_reset();
      wait_quiet();
      check_counter_totals("after both resets");
    end
    finish_run();
  endtask

  // ===========================================================================
  // APB resets in crossing handshakes, with clk stopped or running
  // ===========================================================================

  // Lines base to base + lines - 1 of a stride-1 stream are each fetched
  // once, and no line past them is fetched.
  function automatic void expect_stream(logic [33:0] base, int lines, string where);
    int reached = -1;
    for (int step = 0; step < lines + 8; step++)
      if (fetch_count(base + step) > 0)
        reached = step;
    if (reached != lines - 1)
      fail("prefetch", $sformatf("%0s: stream from line %09x fetched up to line +%0d, expected +%0d",
                                 where, base, reached, lines - 1));
    for (int step = 0; step < lines; step++)
      if (fetch_count(base + step) != 1)
        fail("prefetch", $sformatf("%0s: line %09x fetched %0d times, expected once",
                                   where, base + step, fetch_count(base + step)));
  endfunction

  // The expected stream reaches 12 lines and expect_stream looks 8 past it.
  localparam int STREAM_SPAN = 20;

  // aligned base of unused lines
  function automatic logic [33:0] fresh_stream_base(int lines);
    logic [33:0] base;
    bit          clear;
    do begin
      base  = fresh_line() & ~34'hFF;
      clear = 1'b1;
      for (int step = 0; step < lines; step++)
        if (used_lines.exists(base + step) || fetch_count(base + step) > 0)
          clear = 1'b0;
    end while (!clear);
    for (int step = 0; step < lines; step++)
      used_lines[base + step] = 1'b1;
    return base;
  endfunction

  // one demand at a time, each answered before the next
  task automatic send_stream(logic [33:0] base, int first, int count, int context_index);
    for (int step = first; step < first + count; step++) begin
      send(base + step, context_index);
      wait_quiet();
    end
  endtask

  // clk held low from 1 ns after presetn falls to 160 ns after it rises
  task automatic apb_reset_window(bit stop_clock, string name, realtime launch);
    realtime fall;
    realtime last_rise;
    wait (!presetn);
    fall = $realtime;
    if (stop_clock) begin
      #(1.0);
      clk_stopped = 1'b1;
    end
    wait (presetn);
    if (!stop_clock) begin
      $display("reset_apb_clock: %0s request rose at %0.3f ns, presetn low from %0.3f to %0.3f ns, clk running",
               name, launch, fall, $realtime);
      return;
    end
    last_rise = clk_rise_time;
    #(160.0);
    clk_stopped = 1'b0;
    @(posedge clk);
    $display("reset_apb_clock: %0s request rose at %0.3f ns, presetn low from %0.3f to %0.3f ns, clk stopped after its rise at %0.3f ns and started at %0.3f ns",
             name, launch, fall, presetn_rise_time, last_rise, $realtime);
  endtask

  // The core side takes a crossing word a few clk edges after the request
  // rises. With clk stopped its acknowledge then stays high through the APB
  // reset, and the pclk side must not take it for the acknowledge of the
  // handshake that it starts after the reset.
  //
  // Counters are kept over an APB reset, so each check is a difference from a
  // count read before its step. The block must be quiet on entry.
  task automatic reset_apb_clock_case(bit stop_clock);
    localparam real RESET_DELAY_NS = 5.0;
    localparam real RESET_LOW_NS   = 40.0;
    logic [33:0] base;
    logic [31:0] hits;
    logic [31:0] prefetches;
    logic [31:0] data;
    bit          aborted;
    bit          error;
    int          waits;
    int          allowance;
    realtime     launch;

    wait_quiet();

    // stream with PF_EN 0
    write_register(REG_CTRL, 32'h0);
    read_register(REG_PREFETCH_COUNT, prefetches);
    base = fresh_stream_base(STREAM_SPAN);
    for (int step = 0; step < 6; step++)
      send(base + step, 5);
    wait_quiet();
    expect_stream(base, 6, "PF_EN 0");
    expect_register(REG_PREFETCH_COUNT, prefetches);

    // APB reset in a PF_DEPTH write
    fork
      begin
        apb_write(REG_PF_DEPTH, 32'd5, aborted);
        if (!aborted)
          fail("reset", "PF_DEPTH write completed before presetn fell");
      end
      begin
        @(posedge pclk iff apb_psel);
        launch = $realtime;
        #(RESET_DELAY_NS);
        fork
          apb_reset_pulse(RESET_LOW_NS);
          apb_reset_window(stop_clock, "configuration", launch);
        join
      end
    join
    wait_cycles(200);
    expect_config_reset();

    // reset values in use by the core
    read_register(REG_PREFETCH_COUNT, prefetches);
    base = fresh_stream_base(STREAM_SPAN);
    send_stream(base, 0, 4, 6);
    expect_stream(base, 6, "four demands after the APB reset");
    read_register(REG_PREFETCH_COUNT, data);
    $display("reset_apb_clock: clk %0s, PREFETCH_COUNT +%0d after four demands of a stream",
             stop_clock ? "stopped" : "running", data - prefetches);
    if (data - prefetches != 32'd2)
      fail("prefetch", $sformatf("PREFETCH_COUNT rose by %0d after four demands, expected 2",
                                 data - prefetches));
    send_stream(base, 4, 4, 6);
    expect_stream(base, 12, "eight demands after the APB reset");
    expect_register(REG_PREFETCH_COUNT, prefetches + 32'd8);

    // APB reset in a HIT_COUNT read
    // The read starts once the last handshake is idle, so that its request
    // rises on the pclk edge of its setup phase.
    read_register(REG_HIT_COUNT, hits);
    repeat (6) @(posedge pclk);
    fork
      begin
        apb_read(REG_HIT_COUNT, data, aborted);
        if (!aborted)
          fail("reset", "HIT_COUNT read completed before presetn fell");
      end
      begin
        @(posedge pclk iff apb_psel);
        launch = $realtime;
        fork
          begin
            #(RESET_DELAY_NS);
            apb_reset_pulse(RESET_LOW_NS);
            allowance = wait_allowance();
            apb_transfer(1'b0, REG_HIT_COUNT, 32'h0, data, error, waits, aborted);
            if (aborted || error)
              fail("reset", "HIT_COUNT read after the APB reset aborted or in error");
            if (stop_clock && clk_stopped)
              fail("reset", "HIT_COUNT read completed while clk was stopped");
            if (!stop_clock && waits > APB_WAIT_LIMIT + allowance)
              fail("apb", $sformatf("HIT_COUNT read after the APB reset took %0d wait states", waits));
            if (data !== hits + 1)
              fail("reset", $sformatf("HIT_COUNT read %0d after the APB reset, expected a fresh sample of %0d",
                                      data, hits + 1));
            $display("reset_apb_clock: clk %0s, HIT_COUNT %0d after %0d wait states, %0d before the reset",
                     stop_clock ? "stopped" : "running", data, waits, hits);
          end
          apb_reset_window(stop_clock, "counter", launch);

          // The aborted read samples by the third clk edge, so this hit is
          // counted only in a sample taken after it.
          begin
            repeat (3) @(posedge clk);
            send(base + 7, 7);
          end
        join
      end
    join
    wait_quiet();
    expect_register(REG_HIT_COUNT, hits + 1);
    check_counter_totals(stop_clock ? "after the resets with clk stopped" : "after the resets with clk running");
  endtask

  task automatic run_reset_apb_clock(bit stop_clock);
    start_block();
    reset_apb_clock_case(stop_clock);
    finish_run();
  endtask

  // ===========================================================================
  // Registers, counters and mid-traffic changes
  // ===========================================================================

  task automatic run_apb();
    logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C,
                                   12'h040, 12'h100, 12'h800, 12'hFFC, 12'h005};
    logic [11:0] read_only [8] = '{REG_ID, REG_STATUS, REG_HIT_COUNT, REG_MISS_COUNT,
                                   REG_MERGE_COUNT, REG_PREFETCH_COUNT, REG_FENCE_COUNT, REG_FILL_COUNT};
    logic [11:0] settings [3]    = '{REG_CTRL, REG_PF_DEPTH, REG_RESERVE};
    logic [31:0] patterns [4]  = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    logic [31:0] data;
    logic [33:0] line;
    logic [33:0] lines [8];
    bit          aborted;
    counters_t   counters;
    counters_t   later;

    start_block();

    // reset values
    expect_register(REG_ID, ID_VALUE);
    expect_config_reset();
    expect_register(REG_STATUS, 32'h0);
    foreach (read_only[i])
      if (register_counter(read_only[i]))
        expect_register(read_only[i], 32'h0);

    // read and write
    foreach (settings[i]) begin
      foreach (patterns[j]) begin
        write_register(settings[i], patterns[j]);
        expect_register(settings[i], patterns[j] & register_mask(settings[i]));
      end
      write_register(settings[i], register_reset(settings[i]));
    end

    // errors
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, aborted);
      apb_write(unmapped[i], 32'hFFFF_FFFF, aborted);
    end
    foreach (read_only[i])
      apb_write(read_only[i], 32'h1234_5678, aborted);
    expect_register(REG_ID, ID_VALUE);
    expect_config_reset();
    expect_register(REG_HIT_COUNT, 32'h0);
    expect_register(REG_FILL_COUNT, 32'h0);

    // counters on known traffic
    write_register(REG_CTRL, 32'h0);
    foreach (lines[k]) begin
      lines[k] = fresh_line();
      send(lines[k], k);
    end
    wait_quiet();
    foreach (lines[k])
      send(lines[k], k);
    wait_quiet();
    for (int k = 0; k < 3; k++) begin
      line = fresh_line();
      send(line, 10 + k);
      send(line, 20 + k, 1'b0, 1);
      wait_quiet();
    end
    send(fresh_line(), 30, 1'b1);
    wait_quiet();
    send(lines[0], 0);
    send(lines[1], 1);
    wait_quiet();
    read_counters(counters);
    if (counters.hit != 8 || counters.miss != 17 || counters.merge != 3 || counters.prefetch != 0 ||
        counters.fence != 1 || counters.fill != 14)
      fail("counters", $sformatf("HIT %0d MISS %0d MERGE %0d PREFETCH %0d FENCE %0d FILL %0d, expected 8 17 3 0 1 14",
                                 counters.hit, counters.miss, counters.merge, counters.prefetch,
                                 counters.fence, counters.fill));
    write_register(REG_CTRL, 32'h1);

    // enable and depth changes in mid-traffic
    line          = fresh_line() & ~34'hFFF;
    watch_on      = 1'b1;
    watch_context = 5'd3;
    watch_first   = line;
    watch_span    = 450;
    watch_limit   = RESET_PREFETCH_DEPTH;
    watch_last_line = line;
    reserved_context = 3;
    set_traffic(0, 100, 0);
    traffic_percent = 15;
    traffic_on      = 1'b1;
    fork
      for (int step = 0; step < 400; step++) begin
        send(line + step, 3);
        wait_sent();
        wait_cycles(5);
      end
      begin
        wait_cycles(300);
        write_register(REG_PF_DEPTH, 32'd1);
        wait_cycles(100);
        watch_limit = 1;
        wait_cycles(200);
        watch_limit = 8;
        write_register(REG_PF_DEPTH, 32'd8);
        wait_cycles(300);
        write_register(REG_CTRL, 32'h0);
        wait_cycles(120);
        read_counters(counters);
        wait_cycles(200);
        read_counters(later);
        if (later.prefetch != counters.prefetch)
          fail("prefetch", $sformatf("PREFETCH_COUNT rose from %0d to %0d with PF_EN 0",
                                     counters.prefetch, later.prefetch));
        write_register(REG_CTRL, 32'h1);
        wait_cycles(200);
        write_register(REG_PF_DEPTH, 32'd0);
        wait_cycles(100);
        watch_limit = 0;
      end
    join
    stop_traffic();
    wait_quiet();
    watch_on         = 1'b0;
    reserved_context = -1;
    write_register(REG_PF_DEPTH, {28'b0, RESET_PREFETCH_DEPTH});
    check_counter_totals("apb traffic");

    // accesses during a core reset
    fork
      core_reset_pulse(600.0);
      begin
        #(60.0);
        expect_register(REG_STATUS, 32'h1);
        foreach (read_only[i])
          if (register_counter(read_only[i]))
            expect_register(read_only[i], 32'h0);
        write_register(REG_CTRL, 32'h0);
        expect_register(REG_CTRL, 32'h0);
      end
    join
    #(6.0 * PCLK_PERIOD);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_HIT_COUNT, 32'h0);
    write_register(REG_CTRL, 32'h1);
    finish_run();
  endtask

  // ===========================================================================
  // Forwards against an unbroken stream of hits
  // ===========================================================================

  // The bound is that of Glaze-PFC interface, section 4. core_rsp_ready stays
  // high for the whole run, so the term for responses queued behind a low
  // ready is always zero. Lines are ranked by their first response, which for
  // a filled line is the fill's own.

  typedef struct {
    logic [33:0] line;
    int          base;
    int          count;
    bit          discarded;
    longint      last_beat;
    longint      accept [8];
    longint      done   [8];
    logic [7:0]  id     [8];
  } forward_line_t;

  forward_line_t forward_lines[$];

  // The figure takes only gaps with no forward of another line ahead.
  int            forward_worst = 0;

  function automatic void forward_add(logic [33:0] line, int base, int count, bit discarded);
    forward_line_t entry;
    entry.line      = line;
    entry.base      = base;
    entry.count     = count;
    entry.discarded = discarded;
    entry.last_beat = -1;
    for (int k = 0; k < 8; k++) begin
      entry.accept[k] = -1;
      entry.done[k]   = -1;
      entry.id[k]     = '0;
    end
    forward_lines.push_back(entry);
  endfunction

  // forwards of lines answered first that are still to leave after moment
  function automatic int forwards_ahead(int index, longint moment);
    int ahead = 0;
    foreach (forward_lines[j]) begin
      if (j == index || forward_lines[j].done[0] < 0 ||
          forward_lines[j].done[0] >= forward_lines[index].done[0])
        continue;
      for (int k = forward_lines[j].discarded ? 0 : 1; k < forward_lines[j].count; k++)
        if (forward_lines[j].done[k] > moment)
          ahead++;
    end
    return ahead;
  endfunction

  function automatic bit acquire_between(longint from_cycle, longint to_cycle);
    foreach (fences[f])
      if (fences[f].accept > from_cycle && fences[f].accept < to_cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_forward_round(int round);
    forward_line_t entry;
    forward_line_t other;
    string         name;
    string         gaps;
    bit            complete;
    int            first;
    int            ahead;
    longint        latest;
    longint        gap;
    longint        bound;
    longint        total_bound;

    foreach (forward_lines[i]) begin
      entry = forward_lines[i];
      name  = $sformatf("round %0d line %09x", round, entry.line);

      // every request waits on the one fetch of the line
      complete = 1'b1;
      latest   = -1;
      for (int k = 0; k < entry.count; k++) begin
        if (entry.done[k] < 0) begin
          fail("forward", $sformatf("%0s: request %0d has no response", name, k));
          complete = 1'b0;
        end else begin
          if (entry.accept[k] >= entry.last_beat)
            fail("bench", $sformatf("%0s: request %0d accepted at %0d, after the last beat at %0d",
                                    name, k, entry.accept[k], entry.last_beat));
          if (entry.accept[k] > latest)
            latest = entry.accept[k];
        end
      end
      if (fetch_count(entry.line) != 1)
        fail("bench", $sformatf("%0s: fetched %0d times", name, fetch_count(entry.line)));
      if (!complete)
        continue;
      if (entry.discarded && !acquire_between(latest, entry.last_beat))
        fail("bench", $sformatf("%0s: no acquire between the last request at %0d and the last beat at %0d",
                                name, latest, entry.last_beat));

      // first response of a discarded line
      if (entry.discarded) begin
        ahead = forwards_ahead(i, entry.last_beat);
        bound = FORWARD_FIRST + FORWARD_AHEAD * ahead;
        if (entry.done[0] - entry.last_beat > bound)
          fail("forward", $sformatf("%0s: discarded line answered %0d cycles after its last beat, bound %0d",
                                    name, entry.done[0] - entry.last_beat, bound));
      end

      // later responses
      gaps        = "";
      total_bound = 0;
      for (int k = 1; k < entry.count; k++) begin
        ahead        = forwards_ahead(i, entry.done[k - 1]);
        bound        = FORWARD_GAP + FORWARD_AHEAD * ahead;
        gap          = entry.done[k] - entry.done[k - 1];
        total_bound += bound;
        if (ahead > 0)
          gaps = {gaps, $sformatf(" %0d (bound %0d, %0d forwards ahead)", gap, bound, ahead)};
        else
          gaps = {gaps, $sformatf(" %0d", gap)};
        if (gap > bound)
          fail("forward", $sformatf("%0s: request %0d (ID %02x) answered %0d cycles after request %0d, bound %0d with %0d forwards ahead",
                                    name, k, entry.id[k], gap, k - 1, bound, ahead));
        if (ahead == 0 && gap > forward_worst)
          forward_worst = int'(gap);
      end
      if (entry.done[entry.count - 1] - entry.done[0] > total_bound)
        fail("forward", $sformatf("%0s: last response %0d cycles after the first, bound %0d",
                                  name, entry.done[entry.count - 1] - entry.done[0], total_bound));

      // forwards follow those of every line answered first
      first = entry.discarded ? 0 : 1;
      foreach (forward_lines[j]) begin
        other = forward_lines[j];
        if (j == i || first >= entry.count || other.done[0] < 0 || other.done[0] >= entry.done[0])
          continue;
        if (entry.done[first] < other.done[other.count - 1])
          fail("forward", $sformatf("%0s: forwarded at %0d, before the last forward of line %09x at %0d",
                                    name, entry.done[first], other.line, other.done[other.count - 1]));
      end

      $display("forward: round %0d, line %09x %0s, %0d requests, first response %0d cycles after the last beat, gaps%0s, total %0d of %0d",
               round, entry.line, entry.discarded ? "discarded" : "filled", entry.count,
               entry.done[0] - entry.last_beat, gaps,
               entry.done[entry.count - 1] - entry.done[0], total_bound);
    end
  endfunction

  // Hits run on every edge with core_req_ready high until FORWARD_HITS cycles
  // after the last beat of the round.
  task automatic forward_measure(int round);
    longint stream_end;
    bit     returned    = 1'b0;
    int     waited      = 0;
    int     hits_taken  = 0;
    int     idle_edges  = 0;
    int     ready_low   = 0;
    int     low_run     = 0;
    int     longest_low = 0;
    int     k;

    // last beat of every line
    while (!returned && waited <= 400) begin
      returned = 1'b1;
      foreach (forward_lines[i]) begin
        if (link_newest.exists(forward_lines[i].line) &&
            link_records[link_newest[forward_lines[i].line]].last >= 0)
          forward_lines[i].last_beat = link_records[link_newest[forward_lines[i].line]].last;
        else
          returned = 1'b0;
      end
      if (!returned) begin
        @(posedge clk);
        waited++;
      end
    end
    if (!returned) begin
      fail("forward", $sformatf("round %0d: lines not returned within 400 cycles", round));
      stop_traffic();
      wait_quiet();
      return;
    end

    // hit stream
    stream_end = cycle + FORWARD_HITS;
    while (cycle < stream_end) begin
      @(posedge clk);
      low_run = core_req_ready ? 0 : low_run + 1;
      if (low_run > longest_low)
        longest_low = low_run;
      if (!core_req_ready)
        ready_low++;
      else if (!core_req_valid)
        idle_edges++;
      else
        hits_taken++;
    end
    stop_traffic();
    wait_quiet();
    if (idle_edges > 0)
      fail("bench", $sformatf("round %0d: request port idle at %0d edges with core_req_ready high in the hit stream",
                              round, idle_edges));
    $display("forward: round %0d, %0d hits in %0d cycles, core_req_ready low %0d cycles, at most %0d in a row",
             round, hits_taken, FORWARD_HITS, ready_low, longest_low);

    // responses by label
    foreach (completions[c])
      foreach (forward_lines[i]) begin
        k = completions[c].label - forward_lines[i].base;
        if (k >= 0 && k < forward_lines[i].count) begin
          forward_lines[i].done[k]   = completions[c].finished;
          forward_lines[i].accept[k] = completions[c].finished - completions[c].latency;
          forward_lines[i].id[k]     = completions[c].id;
        end
      end

    check_forward_round(round);
  endtask

  task automatic run_forward();
    localparam int WARM = 48;
    int          single_counts  [4] = '{3, 4, 6, 8};
    int          pair_counts    [2] = '{4, 6};
    int          discard_counts [2] = '{3, 5};
    logic [33:0] warm [WARM];
    logic [33:0] line;
    logic [33:0] other;
    int          round = 0;
    int          base;
    int          waited;

    start_block();

    // one cached line in each of sets 0 to 47
    for (int s = 0; s < WARM; s++) begin
      warm[s] = fresh_line_in_set(s);
      send(warm[s], s % 32);
    end
    wait_quiet();

    // the hit stream draws only on those lines
    traffic_pool.delete();
    foreach (warm[s])
      traffic_pool.push_back(warm[s]);
    traffic_fresh_percent   = 0;
    traffic_acquire_percent = 0;
    traffic_percent         = 100;
    traffic_label           = -1;

    // one line with merged waiters
    foreach (single_counts[r]) begin
      base = 100 * (round + 1);
      line = fresh_line_in_set(WARM + round);
      forward_lines.delete();
      completions.delete();
      forward_add(line, base, single_counts[r], 1'b0);

      traffic_on = 1'b1;
      wait_cycles(random_range(10, 30));
      for (int k = 0; k < single_counts[r]; k++) begin
        if (r % 2 && k > 0)
          wait_cycles(random_range(2, 8));
        send(line, 24 + (round + k) % 8, 1'b0, 1, base + k);
      end
      forward_measure(round);
      round++;
    end

    // two lines filled close together, the first with more waiters (R25)
    foreach (pair_counts[r]) begin
      base  = 100 * (round + 1);
      line  = fresh_line_in_set(WARM + round);
      other = fresh_line_in_set(WARM + 8 + r);
      forward_lines.delete();
      completions.delete();
      forward_add(line, base, pair_counts[r], 1'b0);
      forward_add(other, base + 50, 2, 1'b0);

      traffic_on = 1'b1;
      wait_cycles(random_range(10, 30));
      send(line, 24 + round % 8, 1'b0, 1, base);
      if (r == 0)
        send(other, 16, 1'b0, 1, base + 50);
      for (int k = 1; k < pair_counts[r]; k++)
        send(line, 24 + (round + k) % 8, 1'b0, 1, base + k);
      if (r == 1) begin
        wait_cycles(pair_counts[r] + 8);
        send(other, 16, 1'b0, 1, base + 50);
      end
      send(other, 17, 1'b0, 1, base + 51);
      forward_measure(round);

      if (forward_lines[1].done[0] >= 0 && forward_lines[0].done[0] >= 0) begin
        if (forward_lines[1].done[0] < forward_lines[0].done[0])
          fail("bench", $sformatf("round %0d: line %09x answered before line %09x", round, other, line));
        else if (forwards_ahead(1, forward_lines[1].done[0]) == 0)
          fail("bench", $sformatf("round %0d: no forward of line %09x pending at the fill of line %09x",
                                  round, line, other));
      end
      round++;
    end

    // line discarded by an acquire while its fetch is out (R26)
    foreach (discard_counts[r]) begin
      base  = 100 * (round + 1);
      line  = fresh_line_in_set(WARM + round);
      other = fresh_line_in_set(WARM + 10 + r);
      forward_lines.delete();
      completions.delete();
      forward_add(line, base, discard_counts[r], 1'b1);

      // The line is held at the link until the hit stream runs again, because
      // the acquire also clears the lines that the stream hits.
      hold_returns        = 1'b1;
      release_line[other] = 1'b1;
      foreach (warm[s])
        release_line[warm[s]] = 1'b1;
      for (int k = 0; k < discard_counts[r]; k++)
        send(line, 24 + (round + k) % 8, 1'b0, 1, base + k);
      send(other, 20, 1'b1, 1);
      foreach (warm[s])
        send(warm[s], s % 32, 1'b0, 1);

      waited = 0;
      while ((request_queue.size() > 0 || presenting || outstanding > discard_counts[r]) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (outstanding > discard_counts[r])
        fail("bench", $sformatf("round %0d: hit stream lines not refilled after the acquire", round));

      traffic_on = 1'b1;
      wait_cycles(random_range(10, 30));
      release_line[line] = 1'b1;
      forward_measure(round);
      hold_returns = 1'b0;
      release_line.delete();
      round++;
    end

    $display("FIGURE forward_wait_cycles %0d", forward_worst);
    check_counter_totals("forward");
    finish_run();
  endtask

  // ===========================================================================
  // Random stress
  // ===========================================================================

  task automatic run_stress();
    start_block();
    for (int k = 0; k < 16; k++)
      add_shared(fresh_line_in_set(random_range(0, 7)));
    set_traffic(48, 25, 3);
    producer_percent  = 2;
    rsp_ready_percent = 75;
    return_extra_max  = 50;
    beat_gap_percent  = 20;
    traffic_on        = 1'b1;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(400);
      write_register(REG_PF_DEPTH, 32'(random_range(0, 15)));
      write_register(REG_RESERVE, {18'b0, 6'(random_range(0, 8)), 1'b0, 7'(random_range(0, 20))});
      if (i % 3 == 2)
        rsp_hold_until = cycle + random_range(30, 60);
    end
    stop_traffic();
    producer_percent  = 0;
    rsp_ready_percent = 100;
    wait_quiet();
    beat_gap_percent  = 0;
    return_extra_max  = 0;
    check_counter_totals("stress");
    finish_run();
  endtask
