// Runs, each named by its +test plusarg

  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] ESC_SIZE = 12'h020;
  localparam logic [11:0] REQ_CREDIT_NORMAL = 12'h040;
  localparam logic [11:0] REQ_CREDIT_ESCAPE = 12'h044;
  localparam logic [11:0] RSP_CREDIT_NORMAL = 12'h048;
  localparam logic [11:0] RSP_CREDIT_ESCAPE = 12'h04C;
  localparam logic [11:0] ACCEPTED = 12'h100;
  localparam logic [11:0] DELIVERED = 12'h180;
  localparam logic [11:0] CREDIT_WAIT = 12'h200;
  localparam logic [11:0] PROTOCOL_ERRORS = 12'h210;

  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // Configuration access
  task automatic write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                             int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = b_delay;
    write_go = 1'b1;
    do
      @(posedge clk_core);
    while (write_go);
  endtask

  task automatic write_wait();
    while (write_go || write_busy)
      @(posedge clk_core);
  endtask

  task automatic read_start(logic [11:0] address, int ar_delay = 0, int r_delay = 0);
    read_address = address;
    read_ar_delay = ar_delay;
    read_r_delay = r_delay;
    read_go = 1'b1;
    do
      @(posedge clk_core);
    while (read_go);
  endtask

  task automatic read_wait();
    while (read_go || read_busy)
      @(posedge clk_core);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strobe = 4'hF);
    write_start(address, data, strobe);
    write_wait();
    if (write_aborted || write_resp !== expected)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, write_resp, expected));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    read_start(address);
    read_wait();
    data = read_data;
    if (read_aborted || read_resp !== expected)
      fail($sformatf("read of %h answered %b, expected %b", address, read_resp, expected));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value)
      fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  task automatic core_reset(int length);
    core_reset_left = length;
    cycles(length + 2);
  endtask

  // Traffic must go on while the configuration side is in reset
  task automatic cfg_reset(int length);
    int moved = delivered[0][0] + delivered[0][1] + delivered[1][0] + delivered[1][1];
    cfg_reset_left = length;
    cycles(2 * length + 4);
    if ((gen_on[0] || gen_on[1]) && delivered[0][0] + delivered[0][1] + delivered[1][0] + delivered[1][1] == moved)
      fail("no flit delivered across a configuration reset");
  endtask

  // Traffic routines
  function automatic void push_direct(int c, int n, int destination, int policy, int vc, bit atomic = 1'b0);
    item_t it;
    it.flit = make_flit(n, destination, atomic, 1'b0);
    it.policy = 2'(policy);
    it.vc = 1'(vc);
    it.owed = 1'b0;
    it.owed_port = '0;
    it.owed_vc = 1'b0;
    direct_queue[c * 8 + n].push_back(it);
  endfunction

  function automatic bit traffic_idle();
    if (scoreboard_total != 0)
      return 1'b0;
    for (int s = 0; s < 16; s++)
      if (direct_queue[s].size() > 0)
        return 1'b0;
    for (int n = 0; n < 8; n++)
      if (result_queue[n].size() > 0 || forward_queue[n].size() > 0)
        return 1'b0;
    for (int k = 0; k < 32; k++)
      if (owed_queue[k].size() > 0 || sink_seed[k] > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!traffic_idle())
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d flits undelivered)", what, limit,
                     scoreboard_total));
    cycles(8);
  endtask

  function automatic bit all_delivered();
    for (int s = 0; s < 16; s++)
      if (direct_queue[s].size() > 0)
        return 1'b0;
    return scoreboard_total == 0;
  endfunction

  task automatic wait_delivered(int limit, string what);
    int waited = 0;
    while (!all_delivered() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!all_delivered())
      fail($sformatf("%s: %0d flits undelivered after %0d cycles", what, scoreboard_total, limit));
  endtask

  task automatic set_sinks(int low, int high);
    for (int c = 0; c < 2; c++) begin
      sink_delay_min[c] = low;
      sink_delay_max[c] = high;
    end
  endtask

  function automatic void traffic(bit requests, bit responses, int load);
    gen_on[0] = requests;
    gen_on[1] = responses;
    gen_load[0] = load;
    gen_load[1] = load;
  endfunction

  // Stop sources, release sinks, and see every flit and credit come back
  task automatic drain(int limit);
    gen_on[0] = 1'b0;
    gen_on[1] = 1'b0;
    for (int k = 0; k < 32; k++)
      sink_hold[k] = 1'b0;
    wait_idle(limit, "drain");
    for (int k = 0; k < 32; k++)
      if (sm_credit[k] != sm_init[k])
        fail($sformatf("after the drain SM %0d class %0d vc %0d holds %0d credits, expected %0d", (k % 16) / 2,
                       k / 16, k % 2, sm_credit[k], sm_init[k]));
  endtask

  // Every counter, judged by the register model
  task automatic read_counters();
    logic [31:0] data;
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 2; c++) begin
        axi_read(ACCEPTED + 12'(8 * p + 4 * c), data);
        axi_read(DELIVERED + 12'(8 * p + 4 * c), data);
      end
    axi_read(CREDIT_WAIT, data);
    axi_read(CREDIT_WAIT + 12'h4, data);
    axi_read(PROTOCOL_ERRORS, data);
    if (data != 32'(protocol_errors))
      fail($sformatf("PROTOCOL_ERRORS reads %0d, expected %0d", data, protocol_errors));
  endtask

  task automatic start_run();
    logic [31:0] data;
    core_reset_left = 6;
    cfg_reset_left = 3;
    cycles(14);
    axi_read(INFO, data);
    if (rsp_depth == 0)
      fail("RSP_DEPTH could not be read from INFO");
    for (int n = 0; n < 8; n++)
      for (int v = 0; v < 2; v++) begin
        sm_init[ci(1, n, v)] = rsp_depth;
        sm_credit[ci(1, n, v)] = rsp_depth;
      end
  endtask

  task automatic finish_run();
    drain(4000);
    read_counters();
    cycles(4);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic int count_sum(int c);
    return delivered[c][0] + delivered[c][1];
  endfunction

  // Uncontended latencies, credit timing and credit to grant
  task automatic measure_credit_grant(int c, int source, int destination, int vc, output int grant,
                                      output int waited);
    int k = ci(c, destination, vc);
    int accepted;
    int limit = 0;
    sink_hold[k] = 1'b1;
    repeat (8)
      push_direct(c, source, destination, 1, vc);
    while (owed_queue[k].size() < 8 && limit < 200) begin
      cycles(1);
      limit++;
    end
    cycles(4);
    push_direct(c, source, destination, 1, vc);
    cycles(16);
    if (scoreboard_total != 1)
      fail($sformatf("class %0d: %0d flits in flight while the destination had no credit", c, scoreboard_total));
    accepted = int'(scoreboard[si(c, source, destination, vc)][0].accepted);
    sink_release[k] = 1;
    limit = 0;
    while (scoreboard_total != 0 && limit < 50) begin
      cycles(1);
      limit++;
    end
    grant = last_delivery_edge[c] - last_credit_edge[k] - 2;
    waited = c ? last_credit_edge[k] - accepted : last_credit_edge[k] - accepted - 2;
    if (grant != 2)
      fail($sformatf("class %0d vc %0d: credit sampled at edge %0d, flit delivered at %0d (credit to grant %0d, expected 2)",
                     c, vc, last_credit_edge[k], last_delivery_edge[c], grant));
    sink_hold[k] = 1'b0;
    wait_idle(200, "credit to grant");
  endtask

  // A VC draining a backlog from the SRAM reads every cycle; a flit arriving on the other VC
  // must be read at the first or second contention, since reads alternate
  task automatic read_alternation(int backlog_vc);
    int accepted [8];
    int probe = 1 - backlog_vc;
    for (int n = 0; n < 8; n++)
      sink_hold[ci(0, (n + 1) % 8, backlog_vc)] = 1'b1;
    for (int n = 0; n < 8; n++)
      repeat (backlog_vc ? 28 : 60)
        push_direct(0, n, (n + 1) % 8, 1, backlog_vc);
    cycles(80);
    for (int n = 0; n < 8; n++)
      sink_hold[ci(0, (n + 1) % 8, backlog_vc)] = 1'b0;
    cycles(4);
    for (int n = 0; n < 8; n++)
      push_direct(0, n, (n + 2) % 8, 1, probe);
    cycles(2);
    for (int n = 0; n < 8; n++) begin
      int q = si(0, n, (n + 2) % 8, probe);
      accepted[n] = scoreboard[q].size() > 0 ? int'(scoreboard[q][$].accepted) : -100;
    end
    cycles(8);
    for (int n = 0; n < 8; n++)
      if (last_west_credit[ci(0, n, probe)] < accepted[n] + 3 || last_west_credit[ci(0, n, probe)] > accepted[n] + 4)
        fail($sformatf("SM %0d: vc %0d read %0d cycles after it entered while vc %0d drained a backlog", n, probe,
                       last_west_credit[ci(0, n, probe)] - accepted[n] - 1, backlog_vc));
    wait_idle(400, "read alternation");
  endtask

  task automatic run_latency();
    int grant_max;
    int waited [2];
    int uncontended [2];
    logic [31:0] data;
    set_sinks(1, 1);
    strict_latency[0] = 1'b1;
    strict_latency[1] = 1'b1;
    strict_credit[0] = 1'b1;
    strict_credit[1] = 1'b1;

    // Single flits
    push_direct(0, 0, 5, 1, 0);
    push_direct(1, 2, 6, 1, 0);
    wait_idle(100, "single flits");

    // Permutation waves, one flit per port and cycle
    for (int vc = 0; vc < 2; vc++)
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 24; k++)
          for (int n = 0; n < 8; n++)
            push_direct(c, n, (n + k) % 8, 1, vc);
        wait_idle(400, "permutation waves");
      end
    for (int k = 0; k < 16; k++)
      for (int n = 0; n < 8; n++) begin
        push_direct(0, n, (n + k) % 8, 1, 1);
        push_direct(1, n, (n + 3 * k + 1) % 8, 1, 0);
      end
    wait_idle(400, "both classes");
    uncontended = latency_max;
    if (uncontended[0] != 6 || uncontended[1] != 4)
      fail($sformatf("uncontended latencies %0d and %0d, expected 6 and 4", uncontended[0], uncontended[1]));

    strict_latency[0] = 1'b0;
    strict_latency[1] = 1'b0;
    strict_credit[1] = 1'b0;

    // Credit to grant, with the destination's credits used up, for every input and VC
    grant_max = 0;
    for (int c = 0; c < 2; c++) begin
      waited[c] = 0;
      for (int n = 0; n < 8; n++)
        for (int v = 0; v < 2; v++) begin
          int grant;
          int cycles_waited;
          measure_credit_grant(c, n, (n + 3 + v) % 8, v, grant, cycles_waited);
          waited[c] += cycles_waited;
          if (grant > grant_max)
            grant_max = grant;
        end
    end
    axi_read(CREDIT_WAIT, data);
    if (data != 32'(waited[0]))
      fail($sformatf("CREDIT_WAIT[0] reads %0d, expected %0d", data, waited[0]));
    axi_read(CREDIT_WAIT + 12'h4, data);
    if (data != 32'(waited[1]))
      fail($sformatf("CREDIT_WAIT[1] reads %0d, expected %0d", data, waited[1]));

    // SRAM reads alternate between the VCs of a port
    strict_credit[0] = 1'b0;
    read_alternation(0);
    read_alternation(1);

    $display("response latency %0d cycles", uncontended[1]);
    $display("FIGURE request_latency_cycles %0d", uncontended[0]);
    $display("FIGURE credit_grant_cycles %0d", grant_max);
  endtask

  // Uniform random destinations at full load in both classes
  task automatic run_workload();
    int rate [2];
    int length = 3000;
    set_sinks(1, 2);
    max_age = 1500;
    traffic(1'b1, 1'b1, 1000);
    window_start = edge_now + 1000;
    window_end = window_start + length;
    cycles(1000 + length);
    for (int c = 0; c < 2; c++) begin
      rate[c] = (window_count[c][0] + window_count[c][1]) * 1000 / (8 * length);
      $display("%s: %0d flits per port per 1000 cycles, normal %0d, escape %0d (delivered in the window)",
               c ? "responses" : "requests", rate[c], window_count[c][0], window_count[c][1]);
      if (window_count[c][0] == 0 || window_count[c][1] == 0)
        fail($sformatf("class %0d: a VC delivered nothing under full load", c));
    end
    $display("FIGURE flit_rate_permille %0d", rate[0] < rate[1] ? rate[0] : rate[1]);
    if (rate[0] < 500 || rate[1] < 500)
      fail($sformatf("throughput %0d and %0d per 1000 cycles, below 500", rate[0], rate[1]));
  endtask

  // Seven SMs to one, and both VCs must keep moving
  task automatic run_hotspot();
    int earlier [2][2];
    set_sinks(1, 1);
    traffic(1'b1, 1'b1, 1000);
    gen_sources[0] = 8'hFE;
    gen_sources[1] = 8'hFE;
    gen_dest_mode = 1;
    for (int n = 0; n < 8; n++)
      gen_dest[n] = 0;
    cycles(500);
    for (int window = 0; window < 8; window++) begin
      for (int c = 0; c < 2; c++)
        for (int v = 0; v < 2; v++)
          earlier[c][v] = port_delivered[c][0][v];
      cycles(250);
      for (int c = 0; c < 2; c++)
        for (int v = 0; v < 2; v++)
          if (port_delivered[c][0][v] == earlier[c][v])
            fail($sformatf("hot spot: class %0d vc %0d delivered nothing in cycles %0d to %0d", c, v,
                           edge_now - 250, edge_now));
    end
    $display("hot spot deliveries: requests normal %0d escape %0d, responses normal %0d escape %0d",
             port_delivered[0][0][0], port_delivered[0][0][1], port_delivered[1][0][0], port_delivered[1][0][1]);
  endtask

  // SM 1's normal atomic to SM 5 behind ordinary responses from SMs 2 and 3 that never pause,
  // while SM 1's escape requests to SM 6 can go in every cycle. The phase sets the parity, after
  // the core reset, at which the responses start, and how long after them the atomic is sent.
  task automatic atomic_behind_responses(int credits, int delay, int phase);
    int q = si(0, 1, 5, 0);
    int atomics = atomic_delivered;
    int accepted = -1;
    int waited = 0;
    int age;
    int bound;

    // Responses granted up to edge 4 after the atomic entered are delivered by edge 6, and their
    // credits can be used again from edge 8 + delay. The hold then keeps the count at 2 or more,
    // and the turn's longest run of escape turns is 16 (the run of ones in the LFSR's sequence).
    bound = 8 + delay + 16 + 2;

    set_sinks(delay, delay);
    gen_dest_mode = 1;
    gen_dest[1] = 6;
    gen_dest[2] = 1;
    gen_dest[3] = 1;
    gen_sources[0] = 8'h02;
    gen_sources[1] = 8'h0C;
    gen_policy[0] = 1;
    gen_policy[1] = 1;
    gen_vc[0] = 1;
    gen_vc[1] = 0;
    while (((edge_now - core_release_edge) & 1) != (phase & 1))
      cycles(1);
    traffic(1'b1, 1'b1, 1000);
    cycles(60 + phase / 2);

    push_direct(0, 1, 5, 1, 0, 1'b1);
    while (atomic_delivered == atomics && waited < 300) begin
      cycles(1);
      waited++;
      if (accepted < 0 && scoreboard[q].size() > 0)
        accepted = int'(scoreboard[q][0].accepted);
    end
    age = edge_now - accepted;
    if (atomic_delivered == atomics)
      fail($sformatf("atomic behind responses (credits %0d, sink delay %0d, phase %0d) not granted in %0d cycles",
                     credits, delay, phase, waited));
    else if (age > bound)
      fail($sformatf("atomic behind responses (credits %0d, sink delay %0d, phase %0d) took %0d cycles (limit %0d)",
                     credits, delay, phase, age, bound));
    else
      $display("atomic behind responses, credits %0d, sink delay %0d, phase %0d: %0d cycles", credits, delay,
               phase, age);

    traffic(1'b0, 1'b0, 1000);
    drain(1000);
    gen_dest_mode = 0;
    gen_sources[0] = 8'hFF;
    gen_sources[1] = 8'hFF;
    gen_policy[0] = 0;
    gen_policy[1] = 0;
    gen_vc[0] = 0;
  endtask

  // SM 0 sends SM 1 a load and then four atomics on one VC, with 4 response credits. Three
  // atomics leave the count at 1 with three reservations out, so the fourth waits. SM 1 answers
  // in order, and the three results queue behind the load's answer in its response VC, so that
  // answer must not be held for the waiting atomic.
  task automatic hold_reserved();
    int atomics;
    int answers;
    axi_write(RSP_CREDIT_NORMAL, 4);
    axi_write(RSP_CREDIT_ESCAPE, 4);
    core_reset(2);
    set_sinks(1, 1);
    max_age = 40;
    answer_ports = 8'h02;
    for (int v = 0; v < 2; v++) begin
      atomics = atomic_delivered;
      answers = port_delivered[1][0][v];
      latency_max[0] = 0;
      push_direct(0, 0, 1, 1, v);
      repeat (4)
        push_direct(0, 0, 1, 1, v, 1'b1);
      wait_idle(200, "atomics behind a load");
      if (atomic_delivered - atomics != 4 || port_delivered[1][0][v] - answers != 5)
        fail($sformatf("vc %0d: %0d of 4 atomics and %0d of 5 answers delivered", v, atomic_delivered - atomics,
                       port_delivered[1][0][v] - answers));
      else
        $display("load and four atomics on vc %0d: the last atomic took %0d cycles", v, latency_max[0]);
    end
    if (protocol_errors != 0)
      fail($sformatf("%0d results found no reservation", protocol_errors));
    answer_ports = '0;
  endtask

  // SM 0's atomic to SM 1 waits at the head with no request credit, and SM 1 frees a request
  // entry only when the block accepts its answer. SM 0 keeps its response entries until SM 1's
  // response VC is full of answers to it. Once SM 0 frees them and the count passes 2, those
  // answers must go, or the credit that the atomic waits for never comes back.
  task automatic hold_request();
    int k = ci(1, 0, 0);
    int loads;
    int atomics;
    int answers;
    int waited;
    axi_write(REQ_CREDIT_NORMAL, 2);
    core_reset(2);
    set_sinks(1, 1);
    max_age = 400;
    answer_ports = 8'h02;
    answer_frees = 1'b1;

    // Enough loads to use SM 0's response credits, fill SM 1's response VC and then take
    // every request credit
    loads = force_credit[2] + rsp_depth + force_credit[0];
    atomics = atomic_delivered;
    answers = port_delivered[1][0][0];
    sink_hold[k] = 1'b1;
    repeat (loads)
      push_direct(0, 0, 1, 1, 0);
    push_direct(0, 0, 1, 1, 0, 1'b1);
    cycles(200);
    if (result_queue[1].size() != force_credit[0] || port_delivered[1][0][0] - answers != force_credit[2] ||
        atomic_delivered != atomics || direct_queue[0].size() != 0)
      fail($sformatf("atomic without a request credit: the case was not made (%0d answers waiting, %0d delivered)",
                     result_queue[1].size(), port_delivered[1][0][0] - answers));

    // Two credits back put the count at 2, and the next answer follows within a few cycles
    answers = port_delivered[1][0][0];
    sink_hold[k] = 1'b0;
    waited = 0;
    while (port_delivered[1][0][0] == answers && waited < 12) begin
      cycles(1);
      waited++;
    end
    if (port_delivered[1][0][0] == answers)
      fail("atomic without a request credit: answers to SM 0 held with its response credits back");
    else
      $display("atomic without a request credit: %0d answers waiting, the next delivered %0d cycles after SM 0 freed its entries",
               force_credit[0], waited);
    wait_idle(300, "atomic without a request credit");
    if (atomic_delivered - atomics != 1)
      fail("atomic without a request credit was not delivered");
    answer_ports = '0;
    answer_frees = 1'b0;
    axi_write(REQ_CREDIT_NORMAL, 8);
  endtask

  // Once a claim has ended, every SM's requests on either VC to every target go as if no claim
  // had been taken. Each wave is one permutation, so every flit is uncontended. One credit seeded
  // per target and VC lets this run where the case left no initial credits.
  task automatic sweep_after_claim(string what, int seed);
    for (int k = 0; k < 16; k++)
      sink_seed[k] += seed;
    wait_idle(100, what);
    strict_latency[0] = 1'b1;
    for (int v = 1; v >= 0; v--)
      for (int shift = 0; shift < 8; shift++) begin
        for (int n = 0; n < 8; n++)
          push_direct(0, n, (n + shift) % 8, 1, v);
        wait_idle(40, $sformatf("%s, then SM n to SM n + %0d on vc %0d", what, shift, v));
      end
    strict_latency[0] = 1'b0;
  endtask

  // The claimant's atomic waits at the target for a request credit of its VC, which the target
  // frees so that the atomic can first use it at edge accepted + freed_after + 4. With
  // freed_after at 4 that is the edge of its first ask, so the output picks it and grants it at
  // that edge and no claim may be left behind. With a later credit it holds the claim until
  // that grant.
  task automatic claim_then_grant(int claimant, int vc, int target, int filler, int freed_after);
    int k = ci(0, target, vc);
    int q = si(0, claimant, target, vc);
    int accepted = -1;
    int waited = 0;
    int grant;

    sink_hold[k] = 1'b1;
    repeat (force_credit[vc])
      push_direct(0, filler, target, 1, vc);
    wait_delivered(50, "request entries of the target");
    if (owed_queue[k].size() != force_credit[vc])
      fail($sformatf("claim: SM %0d keeps %0d of %0d entries of vc %0d, the case was not made", target,
                     owed_queue[k].size(), force_credit[vc], vc));

    push_direct(0, claimant, target, 1, vc, 1'b1);
    watch_flit[0] = direct_queue[claimant][$].flit;
    watch_edge[0] = -1;
    while (accepted < 0 && waited < 20) begin
      cycles(1);
      waited++;
      if (scoreboard[q].size() > 0)
        accepted = int'(scoreboard[q][0].accepted);
    end
    if (accepted < 0) begin
      fail($sformatf("claim: SM %0d's atomic to SM %0d did not enter, the case was not made", claimant, target));
      accepted = edge_now;
    end

    // Set here, the pulse reaches the block at edge_now + 2 and can be used 2 edges later
    while (edge_now < accepted + freed_after)
      cycles(1);
    sink_release[k] = 1;
    waited = 0;
    while (watch_edge[0] < 0 && waited < 40) begin
      cycles(1);
      waited++;
    end
    grant = watch_edge[0] - 2;
    if (watch_edge[0] < 0 || grant != accepted + freed_after + 4)
      fail($sformatf("claim: SM %0d's atomic to SM %0d on vc %0d granted at edge %0d, expected %0d", claimant, target,
                     vc, grant, accepted + freed_after + 4));

    sink_hold[k] = 1'b0;
    wait_idle(200, "claimed atomic");
    sweep_after_claim($sformatf("atomic of SM %0d to SM %0d on vc %0d, credit at its edge %0d", claimant, target, vc,
                                freed_after + 4), 0);
  endtask

  // DR-20. SM 0's normal atomic to SM 5 waits for the rule of 2 while ordinary responses from
  // SM 2 take SM 0's normal count back down whenever the hold lets go, and SM 1 keeps a normal
  // request for SM 5 at its head. SM 5 frees one normal request entry every period cycles at a
  // chosen phase, SM 0 frees each response entry delay cycles after it arrives, and the initial
  // credits are 1 request and 2 response credits. Without a claim SM 1 takes every request
  // credit as it comes, since SM 0's count is at 2 only in the cycles between.
  task automatic atomic_against_requests(int delay, int phase);
    int k = ci(0, 5, 0);
    int period = 6 + delay;
    int q = si(0, 0, 5, 0);
    int limit = 200;
    int start;
    int accepted = -1;
    int grant;
    int waited = 0;
    int bound;
    int freed_at = -1;
    int due;
    int taken;

    // Bound on the wait from the head (edge a + 3, with a the edge of the west input register)
    // to the grant. The atomic can first go at a + 4, and losing at a + 4 to a + 7 takes its wait
    // count to 4, so it takes the claim at a + 8 and SM 1 is masked from a + 9 on. A credit
    // released at edge r can be used at r + 2, so the first release r at or after a + 7 stays
    // for the atomic from max(r + 2, a + 9). From then the hold keeps every ordinary response to
    // SM 0 back while the count is below 2, and the last response granted up to that edge has
    // its credit back in the count 2 + delay + 2 edges later. The grant comes at the first edge
    // with both, by max(r + 2, a + 9) + delay + 4. With a release every period cycles, r is at
    // most a + 6 + period, which gives period + 9 + delay cycles after the head.
    bound = period + 9 + delay;

    axi_write(REQ_CREDIT_NORMAL, 1);
    axi_write(RSP_CREDIT_NORMAL, 2);
    core_reset(2);
    set_sinks(delay, delay);
    sink_hold[k] = 1'b1;
    gen_dest_mode = 1;
    gen_dest[2] = 0;
    gen_sources[1] = 8'h04;
    gen_policy[1] = 1;
    gen_vc[1] = 0;
    traffic(1'b0, 1'b1, 1000);
    watch_flit[0] = '0;
    watch_edge[0] = -1;

    start = edge_now;
    taken = port_delivered[0][5][0];
    while (watch_edge[0] < 0 && waited < limit) begin
      if (edge_now == start + 40) begin
        if (port_delivered[0][5][0] - taken < 3)
          fail($sformatf("DR-20 atomic: SM 1 took only %0d request credits of SM 5 in 40 cycles, the case was not made",
                         port_delivered[0][5][0] - taken));
        push_direct(0, 0, 5, 1, 0, 1'b1);
        watch_flit[0] = direct_queue[0][$].flit;
      end
      if (scoreboard[si(0, 1, 5, 0)].size() + direct_queue[1].size() < 6)
        push_direct(0, 1, 5, 1, 0);
      if (accepted < 0 && scoreboard[q].size() > 0)
        accepted = int'(scoreboard[q][0].accepted);
      if (accepted >= 0)
        waited = edge_now - accepted - 3;

      // Set here, the pulse reaches the block at edge_now + 2
      sink_release[k] = ((edge_now + 2 - start) % period == phase) ? 1 : 0;
      cycles(1);
      if (accepted >= 0 && freed_at < 0 && last_credit_edge[k] >= accepted + 7)
        freed_at = last_credit_edge[k];
    end

    due = bound;
    if (freed_at >= 0)
      due = ((freed_at + 2 > accepted + 9) ? freed_at + 2 : accepted + 9) + delay + 4 - (accepted + 3);
    if (watch_edge[0] < 0) begin
      fail($sformatf("DR-20 atomic (sink delay %0d, release phase %0d of %0d) not granted %0d cycles after reaching the head (limit %0d)",
                     delay, phase, period, waited, due));
    end else begin
      grant = watch_edge[0] - 2;
      if (grant - (accepted + 3) > due)
        fail($sformatf("DR-20 atomic (sink delay %0d, release phase %0d of %0d) granted %0d cycles after reaching the head (limit %0d)",
                       delay, phase, period, grant - accepted - 3, due));
      else
        $display("DR-20 atomic, sink delay %0d, release phase %0d of %0d: granted %0d cycles after reaching the head (limit %0d)",
                 delay, phase, period, grant - accepted - 3, due);
    end

    traffic(1'b0, 1'b0, 1000);
    direct_queue[1].delete();
    sink_release[k] = 0;
    sink_hold[k] = 1'b0;
    drain(1000);
    gen_dest_mode = 0;
    gen_sources[1] = 8'hFF;
    gen_policy[1] = 0;
    gen_vc[1] = 0;
  endtask

  // DR-28. The picker's normal atomics to SM 4 are each granted at the edge at which output 4
  // picks them, so they never hold a claim. SMs 3 and 5 take turns holding the escape claim on
  // SM 2, and the one edge between two of their claims falls on those picks. The picker's escape
  // atomic to SM 2 must still get its turn to ask, take the claim and go. Its two VCs ask at
  // different outputs, so neither steps aside for the other. SM 4 and SM 2 each free one request
  // entry every 5 cycles, in that phase, and start with none.
  task automatic escape_after_picks(int picker);
    int period = 5;
    int normal = ci(0, 4, 0);
    int escape = ci(0, 2, 1);
    int normal_queue = si(0, picker, 4, 0);
    int escape_queue = si(0, picker, 2, 1);
    int sources [3] = '{picker, 3, 5};
    int first = -1;
    int entered = -1;
    int waited = 0;
    int run = 0;
    int bound = -1;
    int grant;
    int slot;
    int seen [2];
    int normal_grants [$];
    int escape_grants [$];

    axi_write(REQ_CREDIT_NORMAL, 0);
    axi_write(REQ_CREDIT_ESCAPE, 0);
    axi_write(RSP_CREDIT_NORMAL, 8);
    axi_write(RSP_CREDIT_ESCAPE, 8);
    core_reset(2);
    set_sinks(1, 1);
    sink_hold[normal] = 1'b1;
    sink_hold[escape] = 1'b1;
    watch_flit[0] = '0;
    watch_edge[0] = -1;

    // SMs 3 and 5 wait at SM 2 first, so one of them holds its claim before the picker starts
    for (int i = 1; i < 3; i++)
      repeat (4)
        push_direct(0, sources[i], 2, 1, 1, 1'b1);
    cycles(12);

    while (watch_edge[0] < 0 && waited < 1000 && run < 1200) begin
      if (scoreboard[normal_queue].size() + direct_queue[picker].size() < 6)
        push_direct(0, picker, 4, 1, 0, 1'b1);
      for (int i = 1; i < 3; i++)
        if (scoreboard[si(0, sources[i], 2, 1)].size() + direct_queue[sources[i]].size() < 6)
          push_direct(0, sources[i], 2, 1, 1, 1'b1);
      if (first < 0 && scoreboard[normal_queue].size() > 0)
        first = int'(scoreboard[normal_queue][0].accepted);

      // The picker's first normal atomic can go at first + 4, and each later one loses 4 edges at its
      // head and is picked at the fifth, when SM 4's credit of 2 edges before can first be used.
      // SM 2's credit comes one edge earlier, so output 2 is free of claims at those picks.
      if (first >= 0) begin
        slot = (edge_now + 2 - first) % period;
        if (slot == 2)
          sink_seed[normal]++;
        if (slot == 1)
          sink_seed[escape]++;
        if (edge_now == first + 20) begin
          push_direct(0, picker, 2, 1, 1, 1'b1);
          watch_flit[0] = direct_queue[picker][$].flit;
        end
      end

      seen[0] = port_delivered[0][4][0];
      seen[1] = port_delivered[0][2][1];
      cycles(1);
      run++;
      if (port_delivered[0][4][0] != seen[0])
        normal_grants.push_back(edge_now - 2);
      if (port_delivered[0][2][1] != seen[1])
        escape_grants.push_back(edge_now - 2);
      if (entered < 0 && scoreboard[escape_queue].size() > 0) begin
        entered = int'(scoreboard[escape_queue][0].accepted);

        // Read out of the SRAM by entered + 4 (one normal read may come first), the atomic asks
        // from entered + 9. Output 2 is free once in every period, at most one claim of SM 3 or
        // SM 5 comes first, and the claim is granted at SM 2's next credit, 4 edges after it
        // was taken.
        bound = entered + 9 + (period - 1) + period + 4;
      end
      if (entered >= 0)
        waited = edge_now - entered;
    end

    // The case holds only while every normal atomic of the picker goes at its pick and output 2 is
    // granted once in each period, one edge before
    for (int i = 0; i < normal_grants.size(); i++)
      if (normal_grants[i] != first + 4 + period * i) begin
        fail($sformatf("DR-28: SM %0d's normal atomic %0d to SM 4 granted at edge %0d, expected %0d, the case was not made",
                       picker, i, normal_grants[i], first + 4 + period * i));
        break;
      end
    for (int i = 0; i < escape_grants.size(); i++)
      if (escape_grants[i] != first + 8 + period * i) begin
        fail($sformatf("DR-28: escape atomic %0d to SM 2 granted at edge %0d, expected %0d, the case was not made",
                       i, escape_grants[i], first + 8 + period * i));
        break;
      end

    if (watch_edge[0] < 0) begin
      fail($sformatf("DR-28: SM %0d's escape atomic to SM 2 not granted %0d cycles after it entered (limit %0d)",
                     picker, waited, bound - entered));
    end else begin
      grant = watch_edge[0] - 2;
      if (grant > bound)
        fail($sformatf("DR-28: SM %0d's escape atomic to SM 2 granted %0d cycles after it entered (limit %0d)",
                       picker, grant - entered, bound - entered));
      else
        $display("DR-28: SM %0d's escape atomic to SM 2 granted %0d cycles after it entered (limit %0d), %0d normal atomics to SM 4 granted at their picks",
                 picker, grant - entered, bound - entered, normal_grants.size());
    end

    for (int i = 0; i < 3; i++)
      direct_queue[sources[i]].delete();
    sink_hold[normal] = 1'b0;
    sink_hold[escape] = 1'b0;
    drain(1000);
    sweep_after_claim($sformatf("DR-28 with SM %0d picked at output 4", picker), 1);
    axi_write(REQ_CREDIT_ESCAPE, 8);
  endtask

  // DR-30, the DR-20 pattern at an SM that already holds a claim on its other VC. SM 1's escape
  // atomic claims SM 2, which has no escape request credit until the release edge. SM 1's
  // normal atomic to SM 4 then waits for the rule of 2 while ordinary responses from SM 2 take
  // SM 1's normal count back down and SM 3 keeps a normal request for SM 4 at its head. SM 4
  // frees one normal request entry every period cycles at the chosen phase. The normal atomic
  // must take its own claim on SM 4 and go within the DR-20 bound, while the escape atomic waits.
  task automatic claim_for_each_vc(int delay, int phase);
    int normal = ci(0, 4, 0);
    int escape = ci(0, 2, 1);
    int period = 6 + delay;
    int q = si(0, 1, 4, 0);
    int release_after = 600;
    int released;
    int start;
    int accepted = -1;
    int escape_entered = -1;
    int grant;
    int waited = 0;
    int freed_at = -1;
    int due;
    int taken;

    axi_write(REQ_CREDIT_NORMAL, 1);
    axi_write(REQ_CREDIT_ESCAPE, 0);
    axi_write(RSP_CREDIT_NORMAL, 2);
    axi_write(RSP_CREDIT_ESCAPE, 8);
    core_reset(2);
    set_sinks(delay, delay);
    sink_hold[normal] = 1'b1;
    gen_dest_mode = 1;
    gen_dest[2] = 1;
    gen_sources[1] = 8'h04;
    gen_policy[1] = 1;
    gen_vc[1] = 0;
    traffic(1'b0, 1'b1, 1000);
    push_direct(0, 1, 2, 1, 1, 1'b1);
    watch_flit[1] = direct_queue[1][$].flit;
    watch_edge[1] = -1;
    watch_flit[0] = '0;
    watch_edge[0] = -1;

    // The bound on the wait from the head is that of the DR-20 case, since the escape claim
    // masks nothing on normal and SM 1 may hold a claim for each VC
    start = edge_now;
    taken = port_delivered[0][4][0];
    while (watch_edge[0] < 0 && waited < 200) begin
      if (edge_now == start + 40) begin
        if (port_delivered[0][4][0] - taken < 3)
          fail($sformatf("DR-30: SM 3 took only %0d request credits of SM 4 in 40 cycles, the case was not made",
                         port_delivered[0][4][0] - taken));
        push_direct(0, 1, 4, 1, 0, 1'b1);
        watch_flit[0] = direct_queue[1][$].flit;
      end
      if (scoreboard[si(0, 3, 4, 0)].size() + direct_queue[3].size() < 6)
        push_direct(0, 3, 4, 1, 0);
      if (escape_entered < 0 && scoreboard[si(0, 1, 2, 1)].size() > 0)
        escape_entered = int'(scoreboard[si(0, 1, 2, 1)][0].accepted);
      if (accepted < 0 && scoreboard[q].size() > 0)
        accepted = int'(scoreboard[q][0].accepted);
      if (accepted >= 0)
        waited = edge_now - accepted - 3;
      sink_release[normal] = ((edge_now + 2 - start) % period == phase) ? 1 : 0;
      cycles(1);
      if (accepted >= 0 && freed_at < 0 && last_credit_edge[normal] >= accepted + 7)
        freed_at = last_credit_edge[normal];
    end

    if (escape_entered < 0 || accepted < 0 || escape_entered + 12 > accepted)
      fail($sformatf("DR-30: SM 1's escape atomic entered at edge %0d and its normal atomic at %0d, the case was not made",
                     escape_entered, accepted));
    due = period + 9 + delay;
    if (freed_at >= 0)
      due = ((freed_at + 2 > accepted + 9) ? freed_at + 2 : accepted + 9) + delay + 4 - (accepted + 3);
    if (watch_edge[0] < 0) begin
      fail($sformatf("DR-30: SM 1's normal atomic (sink delay %0d, release phase %0d of %0d) not granted %0d cycles after reaching the head while its escape atomic held a claim (limit %0d)",
                     delay, phase, period, waited, due));
    end else begin
      grant = watch_edge[0] - 2;
      if (grant - (accepted + 3) > due)
        fail($sformatf("DR-30: SM 1's normal atomic (sink delay %0d, release phase %0d of %0d) granted %0d cycles after reaching the head (limit %0d)",
                       delay, phase, period, grant - accepted - 3, due));
      else
        $display("DR-30: SM 1's normal atomic, sink delay %0d, release phase %0d of %0d: granted %0d cycles after reaching the head (limit %0d)",
                 delay, phase, period, grant - accepted - 3, due);
    end
    if (watch_edge[1] >= 0)
      fail($sformatf("DR-30: SM 1's escape atomic to SM 2 delivered at edge %0d with no escape credit of SM 2",
                     watch_edge[1]));

    traffic(1'b0, 1'b0, 1000);
    direct_queue[3].delete();
    sink_release[normal] = 0;
    sink_hold[normal] = 1'b0;

    // SM 2 frees its first escape entry at the release edge, and the claimed escape atomic goes at
    // the first edge at which that credit can be used, 2 edges after its pulse
    while (edge_now < start + release_after)
      cycles(1);
    sink_seed[escape] = 1;
    released = edge_now + 2;
    waited = 0;
    while (watch_edge[1] < 0 && waited < 20) begin
      cycles(1);
      waited++;
    end
    if (watch_edge[1] < 0 || watch_edge[1] - 2 != released + 2)
      fail($sformatf("DR-30: SM 1's escape atomic to SM 2 granted at edge %0d, SM 2's first escape credit loaded at %0d",
                     watch_edge[1] - 2, released));
    drain(1000);
    axi_write(REQ_CREDIT_ESCAPE, 8);
    gen_dest_mode = 0;
    gen_sources[1] = 8'hFF;
    gen_policy[1] = 0;
    gen_vc[1] = 0;
  endtask

  // DR-31. SM 1's first atomic leaves a reservation of (1, normal) that SM 5 does not answer for
  // a long time, while SM 2's ordinary responses to SM 1 on normal come without a break. SM 1's
  // next atomic on normal must not wait for that result.
  task automatic atomic_with_reservation(int credits, int delay);
    int q = si(0, 1, 6, 0);
    int answer_after = 200;
    int accepted = -1;
    int waited = 0;
    int answers;
    bit answered = 1'b0;
    int grant;
    int bound;

    results_on = 1'b0;
    axi_write(REQ_CREDIT_NORMAL, 8);
    axi_write(RSP_CREDIT_NORMAL, credits);
    core_reset(2);
    set_sinks(delay, delay);
    push_direct(0, 1, 5, 1, 0, 1'b1);
    wait_idle(40, "DR-31 first atomic");
    if (reservation[2] != 1)
      fail($sformatf("DR-31: SM 1 holds %0d normal reservations after its first atomic, the case was not made",
                     reservation[2]));

    gen_dest_mode = 1;
    gen_dest[2] = 1;
    gen_sources[1] = 8'h04;
    gen_policy[1] = 1;
    gen_vc[1] = 0;
    traffic(1'b0, 1'b1, 1000);
    // Each credit that is not reserved carries one response per 4 + delay cycles
    cycles(20);
    answers = port_delivered[1][1][0];
    cycles(20);
    if (port_delivered[1][1][0] - answers < 20 * (credits - 1) / (4 + delay) - 1)
      fail($sformatf("DR-31: only %0d responses reached SM 1 in 20 cycles, the case was not made",
                     port_delivered[1][1][0] - answers));

    push_direct(0, 1, 6, 1, 0, 1'b1);
    watch_flit[0] = direct_queue[1][$].flit;
    watch_edge[0] = -1;
    while (watch_edge[0] < 0 && waited < 400) begin
      if (accepted < 0 && scoreboard[q].size() > 0)
        accepted = int'(scoreboard[q][0].accepted);
      if (accepted >= 0 && edge_now == accepted + answer_after) begin
        push_direct(1, 5, 1, 1, 0, 1'b1);
        answered = 1'b1;
      end
      cycles(1);
      waited++;
    end

    // The atomic heads its queue at a + 3 and holds responses from a + 5, so the last response
    // that can take a credit is granted at a + 4. Its credit is back for a grant at a + 8 + delay,
    // and by then every credit that is not reserved is in the count, at least 2 of them.
    bound = accepted + 8 + delay;
    if (watch_edge[0] < 0) begin
      fail($sformatf("DR-31: SM 1's atomic (credits %0d, sink delay %0d) not granted in %0d cycles (limit %0d)",
                     credits, delay, waited, bound - accepted));
    end else begin
      grant = watch_edge[0] - 2;
      if (grant > bound)
        fail($sformatf("DR-31: SM 1's atomic (credits %0d, sink delay %0d) granted %0d cycles after it entered, with an earlier result outstanding (limit %0d)",
                       credits, delay, grant - accepted, bound - accepted));
      else
        $display("DR-31: SM 1's atomic, credits %0d, sink delay %0d: granted %0d cycles after it entered (limit %0d)",
                 credits, delay, grant - accepted, bound - accepted);
    end

    traffic(1'b0, 1'b0, 1000);
    while (accepted >= 0 && edge_now < accepted + answer_after)
      cycles(1);
    if (!answered)
      push_direct(1, 5, 1, 1, 0, 1'b1);
    push_direct(1, 6, 1, 1, 0, 1'b1);
    drain(1000);
    if (reservation[2] != 0)
      fail($sformatf("DR-31: %0d normal reservations of SM 1 left after both results", reservation[2]));
    results_on = 1'b1;
    gen_dest_mode = 0;
    gen_sources[1] = 8'hFF;
    gen_policy[1] = 0;
    gen_vc[1] = 0;
  endtask

  // Turn of the allocators for a grant at edge g, counted from the last core reset. The LFSR
  // gives the turn of H + 1 from its reset value and shifts once for every later edge.
  function automatic bit escape_turn(int g);
    logic [15:0] state = 16'hACE1;
    for (int e = core_release_edge + 1; e < g; e++)
      state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
    return state[0];
  endfunction

  // Request grants at one target, as edge * 16 + source * 2 + vc. Every flit watched must have
  // entered before the first edge.
  int grant_log [$];

  task automatic log_grants(int target, int edges);
    int sizes [16];
    grant_log.delete();
    repeat (edges) begin
      for (int s = 0; s < 16; s++)
        sizes[s] = scoreboard[si(0, s / 2, target, s % 2)].size();
      cycles(1);
      for (int s = 0; s < 16; s++)
        if (scoreboard[si(0, s / 2, target, s % 2)].size() < sizes[s])
          grant_log.push_back((edge_now - 2) * 16 + s);
    end
  endtask

  function automatic string grants_seen();
    string text = "";
    foreach (grant_log[i])
      text = {text, $sformatf(" SM %0d vc %0d at %0d", (grant_log[i] % 16) / 2, grant_log[i] % 2, grant_log[i] / 16)};
    return (text == "") ? " none" : text;
  endfunction

  // Exactly one grant at the target in the log, of the source and VC at the edge given
  function automatic bit one_grant(int source, int vc, int grant);
    return grant_log.size() == 1 && grant_log[0] == grant * 16 + source * 2 + vc;
  endfunction

  // Claim order. SM 7's normal and escape atomics both wait out at SM 4, which starts with no request
  // credit. After a core reset the normal VC asks first and takes the claim, and the escape VC
  // asks from the edge after that atomic's grant. SM 1's normal requests and the escape requests
  // of SMs 2 and 6 to SM 4 show which claim stands, since each of them comes before SM 7 in its
  // VC's round robin. Credits are seeded one at a time, each usable 4 edges after it is set.
  task automatic claims_in_turn();
    int claimant = 7;
    int target = 4;
    int normal = ci(0, target, 0);
    int escape = ci(0, target, 1);
    int entered [2];
    int waited = 0;
    int released;
    int grant;

    axi_write(REQ_CREDIT_NORMAL, 0);
    axi_write(REQ_CREDIT_ESCAPE, 0);
    axi_write(RSP_CREDIT_NORMAL, 8);
    axi_write(RSP_CREDIT_ESCAPE, 8);
    core_reset(2);
    set_sinks(1, 1);
    sink_hold[normal] = 1'b1;
    sink_hold[escape] = 1'b1;

    push_direct(0, claimant, target, 1, 0, 1'b1);
    push_direct(0, claimant, target, 1, 1, 1'b1);
    repeat (2) begin
      push_direct(0, 1, target, 1, 0);
      push_direct(0, 2, target, 1, 1);
      push_direct(0, 6, target, 1, 1);
    end
    entered[0] = -1;
    entered[1] = -1;
    while ((entered[0] < 0 || entered[1] < 0) && waited < 20) begin
      cycles(1);
      waited++;
      for (int v = 0; v < 2; v++)
        if (entered[v] < 0 && scoreboard[si(0, claimant, target, v)].size() > 0)
          entered[v] = int'(scoreboard[si(0, claimant, target, v)][0].accepted);
    end
    if (entered[0] < 0 || entered[1] < 0) begin
      fail($sformatf("claim order: SM %0d's atomics to SM %0d entered at edges %0d and %0d, the case was not made",
                     claimant, target, entered[0], entered[1]));
      entered[0] = edge_now;
      entered[1] = edge_now;
    end

    // Both heads have waited out by entered + 8, and the normal VC holds the claim from then
    while (edge_now < entered[1] + 12)
      cycles(1);
    for (int s = 0; s < 8; s++)
      if (direct_queue[s].size() != 0)
        fail($sformatf("claim order: SM %0d still has requests to send, the case was not made", s));

    // An escape credit goes to SM 2, first after input 7 in the escape round robin, because SM 7
    // holds only the normal claim
    sink_seed[escape]++;
    released = edge_now + 4;
    log_grants(target, 10);
    if (!one_grant(2, 1, released))
      fail($sformatf("claim order: first escape credit of SM %0d, usable at edge %0d, expected SM 2 escape, granted%s",
                     target, released, grants_seen()));

    // A normal credit goes to SM 7's normal atomic, since its claim masks SM 1
    sink_seed[normal]++;
    released = edge_now + 4;
    log_grants(target, 10);
    if (!one_grant(claimant, 0, released))
      fail($sformatf("claim order: first normal credit of SM %0d, usable at edge %0d, expected SM %0d's normal atomic, granted%s",
                     target, released, claimant, grants_seen()));
    grant = (grant_log.size() > 0) ? grant_log[0] / 16 : edge_now;

    // From grant + 1 the escape VC asks and takes the claim, which masks SM 6, next in the
    // escape round robin after SM 2, and SM 2 as well
    while (edge_now < grant + 2)
      cycles(1);
    sink_seed[escape]++;
    released = edge_now + 4;
    log_grants(target, 10);
    if (!one_grant(claimant, 1, released))
      fail($sformatf("claim order: second escape credit of SM %0d, usable at edge %0d, expected SM %0d's escape atomic, granted%s",
                     target, released, claimant, grants_seen()));
    else
      $display("claim order: SM %0d's normal atomic claimed SM %0d first and was granted at %0d, its escape atomic claimed it next and was granted at %0d",
               claimant, target, grant, released);

    sink_hold[normal] = 1'b0;
    sink_hold[escape] = 1'b0;
    for (int s = 0; s < 8; s++)
      direct_queue[s].delete();
    sink_seed[normal] += 2;
    sink_seed[escape] += 2;
    wait_idle(200, "claim order");
    sweep_after_claim("claim order", 1);
  endtask

  // Both claims. SM 7 holds the normal claim on SM 4 and the escape claim on SM 5, and both atomics
  // become grantable at one edge, a normal turn. The escape atomic goes there, and the normal one
  // waits at SM 4 for SM 2's three escape requests, whose credits come at that edge too.
  task automatic both_claims_grantable();
    int claimant = 7;
    int normal = ci(0, 4, 0);
    int escape = ci(0, 5, 1);
    int side = ci(0, 4, 1);
    int entered [2];
    int waited = 0;
    int released;
    int grant [2];
    int seen;
    int side_grant [$];

    axi_write(REQ_CREDIT_NORMAL, 0);
    axi_write(REQ_CREDIT_ESCAPE, 0);
    core_reset(2);
    set_sinks(1, 1);
    sink_hold[normal] = 1'b1;
    sink_hold[escape] = 1'b1;
    sink_hold[side] = 1'b1;

    push_direct(0, claimant, 4, 1, 0, 1'b1);
    watch_flit[0] = direct_queue[claimant][$].flit;
    push_direct(0, claimant, 5, 1, 1, 1'b1);
    watch_flit[1] = direct_queue[claimant][$].flit;
    watch_edge[0] = -1;
    watch_edge[1] = -1;
    repeat (3)
      push_direct(0, 2, 4, 1, 1);
    entered[0] = -1;
    entered[1] = -1;
    while ((entered[0] < 0 || entered[1] < 0) && waited < 20) begin
      cycles(1);
      waited++;
      if (entered[0] < 0 && scoreboard[si(0, claimant, 4, 0)].size() > 0)
        entered[0] = int'(scoreboard[si(0, claimant, 4, 0)][0].accepted);
      if (entered[1] < 0 && scoreboard[si(0, claimant, 5, 1)].size() > 0)
        entered[1] = int'(scoreboard[si(0, claimant, 5, 1)][0].accepted);
    end
    if (entered[0] < 0 || entered[1] < 0) begin
      fail($sformatf("both claims: SM %0d's atomics entered at edges %0d and %0d, the case was not made",
                     claimant, entered[0], entered[1]));
      entered[1] = edge_now;
    end

    // The two VCs ask at different outputs, so both claims stand from entered + 9. The credits
    // are set so that they are first usable at a normal turn, where the turn alone would send
    // the normal atomic first.
    while (edge_now < entered[1] + 12 || escape_turn(edge_now + 4))
      cycles(1);
    sink_seed[normal]++;
    sink_seed[escape]++;
    sink_seed[side] += 3;
    released = edge_now + 4;

    // Both claims make SM 7 offer escape at released, and its escape claim masks nothing that
    // could beat it. SM 2's escape requests win output 4 at released to released + 2, so the
    // normal atomic, offered alone from released + 1, goes at released + 3.
    waited = 0;
    while ((watch_edge[0] < 0 || watch_edge[1] < 0 || side_grant.size() < 3) && waited < 40) begin
      seen = port_delivered[0][4][1];
      cycles(1);
      waited++;
      if (port_delivered[0][4][1] != seen)
        side_grant.push_back(edge_now - 2);
    end
    for (int v = 0; v < 2; v++)
      grant[v] = (watch_edge[v] < 0) ? -1 : watch_edge[v] - 2;
    if (side_grant.size() != 3 || side_grant[0] != released || side_grant[2] != released + 2)
      fail($sformatf("both claims: SM 2's escape requests to SM 4 granted %0d times from edge %0d, expected 3 from %0d, the case was not made",
                     side_grant.size(), (side_grant.size() > 0) ? side_grant[0] : -1, released));
    if (grant[1] != released)
      fail($sformatf("both claims: SM %0d's escape atomic to SM 5 granted at edge %0d, expected %0d with both claims grantable",
                     claimant, grant[1], released));
    if (grant[0] != released + 3)
      fail($sformatf("both claims: SM %0d's normal atomic to SM 4 granted at edge %0d, expected %0d after escape grants at SM 4 to %0d",
                     claimant, grant[0], released + 3, released + 2));
    if (grant[1] == released && grant[0] == released + 3)
      $display("both claims: escape atomic at edge %0d, a normal turn, normal atomic at %0d after SM 2's escape requests",
               grant[1], grant[0]);

    sink_hold[normal] = 1'b0;
    sink_hold[escape] = 1'b0;
    sink_hold[side] = 1'b0;
    wait_idle(200, "both claims");
    sweep_after_claim("both claims", 1);
    axi_write(REQ_CREDIT_NORMAL, 8);
    axi_write(REQ_CREDIT_ESCAPE, 8);
  endtask

  // Step aside. SM 7's normal and escape atomics wait out at SM 4 while SM 1's normal atomic holds the
  // claim there, so both VCs ask at the edge after its grant, and the normal VC asks, as after
  // every core reset. SM 0's normal atomic then takes the claim after SM 7's normal atomic, and
  // while it holds it SM 7's second normal atomic waits out beside the escape one. After the
  // normal pick the escape VC must be the one to ask this time. SM 4 starts with no request
  // credit, and the escape requests of SMs 2 and 6 show which claim SM 7 holds.
  task automatic step_aside_after_pick();
    int claimant = 7;
    int target = 4;
    int normal = ci(0, target, 0);
    int escape = ci(0, target, 1);
    int entered [4];
    int later = -1;
    int waited = 0;
    int released;
    int grant;

    axi_write(REQ_CREDIT_NORMAL, 0);
    axi_write(REQ_CREDIT_ESCAPE, 0);
    axi_write(RSP_CREDIT_NORMAL, 8);
    axi_write(RSP_CREDIT_ESCAPE, 8);
    core_reset(2);
    set_sinks(1, 1);
    sink_hold[normal] = 1'b1;
    sink_hold[escape] = 1'b1;

    // SM 1 and SM 7 send their first atomics at one edge
    push_direct(0, 1, target, 1, 0, 1'b1);
    push_direct(0, claimant, target, 1, 0, 1'b1);
    push_direct(0, claimant, target, 1, 1, 1'b1);
    push_direct(0, claimant, target, 1, 0, 1'b1);
    push_direct(0, 2, target, 1, 1);
    push_direct(0, 6, target, 1, 1);
    while (waited < 20 && (scoreboard[si(0, 1, target, 0)].size() < 1 || scoreboard[si(0, claimant, target, 0)].size() < 2
                           || scoreboard[si(0, claimant, target, 1)].size() < 1)) begin
      cycles(1);
      waited++;
    end
    if (waited == 20) begin
      fail($sformatf("step aside: the atomics of SMs 1 and %0d to SM %0d did not enter, the case was not made",
                     claimant, target));
      entered = '{edge_now, edge_now, edge_now, edge_now};
    end else begin
      entered[0] = int'(scoreboard[si(0, 1, target, 0)][0].accepted);
      entered[1] = int'(scoreboard[si(0, claimant, target, 0)][0].accepted);
      entered[2] = int'(scoreboard[si(0, claimant, target, 1)][0].accepted);
      entered[3] = int'(scoreboard[si(0, claimant, target, 0)][1].accepted);
    end
    if (entered[0] > entered[1])
      fail($sformatf("step aside: SM 1's atomic entered at edge %0d, after SM %0d's at %0d, the case was not made",
                     entered[0], claimant, entered[1]));

    // SM 0's atomic enters once SM 1 holds the claim, or it would come first in the round robin
    while (edge_now < entered[3] + 12)
      cycles(1);
    push_direct(0, 0, target, 1, 0, 1'b1);
    waited = 0;
    while (later < 0 && waited < 20) begin
      cycles(1);
      waited++;
      if (scoreboard[si(0, 0, target, 0)].size() > 0)
        later = int'(scoreboard[si(0, 0, target, 0)][0].accepted);
    end
    if (later < 0) begin
      fail($sformatf("step aside: SM 0's atomic to SM %0d did not enter, the case was not made", target));
      later = edge_now;
    end
    while (edge_now < later + 10)
      cycles(1);

    // SM 1's claim masks SM 7 and SM 0
    sink_seed[normal]++;
    released = edge_now + 4;
    log_grants(target, 10);
    if (!one_grant(1, 0, released))
      fail($sformatf("step aside: first normal credit of SM %0d, usable at edge %0d, expected SM 1's normal atomic, granted%s",
                     target, released, grants_seen()));
    grant = (grant_log.size() > 0) ? grant_log[0] / 16 : edge_now;

    // Both VCs of SM 7 ask at grant + 1 and the normal one takes the claim. SM 2 comes first after
    // input 7 in the escape round robin, so it wins unless SM 7 holds the escape claim.
    while (edge_now < grant + 2)
      cycles(1);
    sink_seed[escape]++;
    released = edge_now + 4;
    log_grants(target, 10);
    if (!one_grant(2, 1, released))
      fail($sformatf("step aside: first escape credit of SM %0d, usable at edge %0d, expected SM 2 escape after SM %0d's normal VC asked first, granted%s",
                     target, released, claimant, grants_seen()));

    sink_seed[normal]++;
    released = edge_now + 4;
    log_grants(target, 10);
    if (!one_grant(claimant, 0, released))
      fail($sformatf("step aside: second normal credit of SM %0d, usable at edge %0d, expected SM %0d's first normal atomic, granted%s",
                     target, released, claimant, grants_seen()));
    grant = (grant_log.size() > 0) ? grant_log[0] / 16 : edge_now;

    // SM 0 claims at grant + 1, first after input 7. SM 7's second normal atomic waits out by
    // grant + 5, and from then both of SM 7's VCs want a claim at SM 4.
    while (edge_now < grant + 4)
      cycles(1);
    sink_seed[normal]++;
    released = edge_now + 4;
    log_grants(target, 10);
    if (!one_grant(0, 0, released))
      fail($sformatf("step aside: third normal credit of SM %0d, usable at edge %0d, expected SM 0's normal atomic, granted%s",
                     target, released, grants_seen()));
    grant = (grant_log.size() > 0) ? grant_log[0] / 16 : edge_now;

    // After the normal pick the escape VC asks and claims SM 4 at grant + 1. Its claim masks SM 6,
    // which comes before input 7 in the escape round robin after SM 2's grant.
    while (edge_now < grant + 2)
      cycles(1);
    sink_seed[escape]++;
    released = edge_now + 4;
    log_grants(target, 10);
    if (!one_grant(claimant, 1, released))
      fail($sformatf("step aside: second escape credit of SM %0d, usable at edge %0d, expected SM %0d's escape atomic, which asks after a normal pick, granted%s",
                     target, released, claimant, grants_seen()));
    else
      $display("step aside: SM %0d's normal VC asked first at SM %0d and its escape VC asked after the normal pick, escape atomic granted at %0d",
               claimant, target, released);

    sink_hold[normal] = 1'b0;
    sink_hold[escape] = 1'b0;
    sink_seed[normal] += 2;
    sink_seed[escape] += 2;
    wait_idle(200, "step aside");
    sweep_after_claim("step aside", 1);
    axi_write(REQ_CREDIT_NORMAL, 8);
    axi_write(REQ_CREDIT_ESCAPE, 8);
  endtask

  // Claim beside a winner. SM 3's normal atomic to SM 0 waits out for want of a response credit while SM 6's normal
  // requests win output 0 at every edge. Output 0 picks SM 3 at a + 8, an edge that SM 6 wins,
  // and the claim taken there masks SM 6 from a + 9 until the atomic's grant, which comes 2 edges
  // after SM 3 frees its response entry.
  task automatic claim_beside_winner();
    int claimant = 3;
    int target = 0;
    int streamer = 6;
    int answer = ci(1, claimant, 0);
    int q = si(0, streamer, target, 0);
    int accepted = -1;
    int waited = 0;
    int seen;
    int freed = -1;
    int grant;
    int stream_grant [$];
    int late [$];

    axi_write(RSP_CREDIT_NORMAL, 2);
    core_reset(2);
    set_sinks(1, 1);

    // SM 3 keeps one of its two normal response entries
    sink_hold[answer] = 1'b1;
    push_direct(1, 5, claimant, 1, 0);
    wait_delivered(50, "claim beside a winner");

    watch_flit[0] = '0;
    watch_edge[0] = -1;
    while (watch_edge[0] < 0 && waited < 200) begin
      if (waited == 30) begin
        push_direct(0, claimant, target, 1, 0, 1'b1);
        watch_flit[0] = direct_queue[claimant][$].flit;
      end
      if (scoreboard[q].size() + direct_queue[streamer].size() < 12)
        push_direct(0, streamer, target, 1, 0);
      if (accepted < 0 && scoreboard[si(0, claimant, target, 0)].size() > 0)
        accepted = int'(scoreboard[si(0, claimant, target, 0)][0].accepted);
      if (accepted >= 0 && edge_now == accepted + 30) begin
        sink_hold[answer] = 1'b0;
        freed = 0;
      end
      seen = port_delivered[0][target][0];
      cycles(1);
      waited++;
      if (port_delivered[0][target][0] != seen && watch_edge[0] != edge_now)
        stream_grant.push_back(edge_now - 2);
      if (freed == 0 && last_credit_edge[answer] >= accepted + 30)
        freed = last_credit_edge[answer];
    end
    direct_queue[streamer].delete();
    grant = (watch_edge[0] < 0) ? -1 : watch_edge[0] - 2;

    // The case needs SM 6 to win output 0 at every edge up to the pick
    foreach (stream_grant[i])
      if (stream_grant[i] > accepted + 8 && (grant < 0 || stream_grant[i] < grant))
        late.push_back(stream_grant[i]);
    for (int e = accepted + 4; e <= accepted + 8; e++)
      if (!(e inside {stream_grant}))
        fail($sformatf("claim beside a winner: SM %0d not granted at SM %0d at edge %0d, SM %0d's atomic entered at %0d, the case was not made",
                       streamer, target, e, claimant, accepted));
    if (late.size() > 0)
      fail($sformatf("claim beside a winner: SM %0d granted %0d times at SM %0d from edge %0d (first at %0d) while SM %0d's atomic held the claim from %0d",
                     streamer, late.size(), target, accepted + 9, late[0], claimant, accepted + 9));
    if (grant < 0 || freed <= 0 || grant != freed + 2)
      fail($sformatf("claim beside a winner: SM %0d's atomic to SM %0d granted at edge %0d, expected 2 edges after its response credit at %0d",
                     claimant, target, grant, freed));
    else if (late.size() == 0)
      $display("claim beside a winner: SM %0d's last grant at SM %0d at edge %0d, SM %0d's atomic claimed it at %0d and was granted at %0d",
               streamer, target, accepted + 8, claimant, accepted + 8, grant);

    sink_hold[answer] = 1'b0;
    wait_idle(200, "claim beside a winner");
    axi_write(RSP_CREDIT_NORMAL, 8);
  endtask

  // SM 5's first atomic, to SM 6, leaves (5, vc) at 1 with one reservation, above C - 2 = 0, so
  // its second atomic, to SM 4, can only become grantable through the first one's result. On
  // normal that result waits at east port 5 behind SM 7's 300 escape responses to SM 5, and on
  // escape SM 6 sends it late. SM 0's atomic and SM 1's plain request to SM 4 enter two edges after
  // the edge at which SM 5's atomic could take a claim, and must not wait for that result.
  task automatic atomic_beside_result_wait(int vc);
    int target = 4;
    int stream = 300;
    int late = 120;
    int bound = vc ? 21 : 22;
    int limit = bound + 6;
    int held = ci(1, 3, 0);
    int blocked = si(0, 5, target, vc);
    int send_at = -1;
    int blocked_entered = -1;
    int blocked_grant = -1;
    int accepted [2] = '{-1, -1};
    int head [2] = '{-1, -1};
    int grant [2];
    int waited = 0;
    int seen;
    int gaps = 0;
    bit answered = 1'b0;
    bit waiting = 1'b0;
    string name = vc ? "escape" : "normal";
    int stream_grant [$];

    results_on = 1'b0;
    for (int p = 0; p < 8; p++)
      axi_write(ESC_SIZE + 12'(4 * p), (vc == 1 && (p == 0 || p == 1 || p == 5)) ? 128 : 16);
    axi_write(REQ_CREDIT_NORMAL, vc ? 8 : 1);
    axi_write(REQ_CREDIT_ESCAPE, vc ? 1 : 8);
    axi_write(RSP_CREDIT_NORMAL, vc ? 8 : 2);
    axi_write(RSP_CREDIT_ESCAPE, vc ? 2 : 255);
    core_reset(2);
    set_sinks(2, 2);
    watch_flit[0] = '0;
    watch_flit[1] = '0;
    watch_edge[0] = -1;
    watch_edge[1] = -1;

    push_direct(0, 5, 6, 1, vc, 1'b1);
    while (reservation[5 * 2 + vc] == 0 && waited < 40) begin
      cycles(1);
      waited++;
    end
    cycles(8);
    waited = 0;
    if (reservation[5 * 2 + vc] != 1)
      fail($sformatf("%s atomic beside a result wait: SM 5 holds %0d reservations, the case was not made", name,
                     reservation[5 * 2 + vc]));

    // SM 3 keeps its normal response entries, so SM 7's normal response VC fills with flits for
    // it, and SM 7's responses to SM 5 fall back to escape
    if (vc == 0) begin
      sink_hold[held] = 1'b1;
      repeat (force_credit[2] + rsp_depth)
        push_direct(1, 7, 3, 1, 0);
      cycles(30);
      if (sm_credit[ci(1, 7, 0)] != 0 || direct_queue[8 + 7].size() != 0)
        fail($sformatf("normal atomic beside a result wait: SM 7 holds %0d normal response credits, the case was not made",
                       sm_credit[ci(1, 7, 0)]));
      repeat (stream)
        push_direct(1, 7, 5, 0, 0);
    end else begin
      send_at = edge_now;
    end

    while ((watch_edge[0] < 0 || watch_edge[1] < 0 || blocked_grant < 0) && waited < stream + 300) begin
      if (vc == 0 && !answered && stream_grant.size() > 0) begin
        push_direct(1, 6, 5, 1, 0, 1'b1);
        answered = 1'b1;
        send_at = edge_now + 4;
      end
      if (edge_now == send_at)
        push_direct(0, 5, target, 1, vc, 1'b1);
      if (blocked_entered < 0 && scoreboard[blocked].size() > 0)
        blocked_entered = int'(scoreboard[blocked][0].accepted);
      if (blocked_entered >= 0 && edge_now == blocked_entered + 8) begin
        push_direct(0, 0, target, 1, vc, 1'b1);
        watch_flit[0] = direct_queue[0][$].flit;
        push_direct(0, 1, target, 1, vc);
        watch_flit[1] = direct_queue[1][$].flit;
      end
      for (int i = 0; i < 2; i++) begin
        if (accepted[i] < 0 && scoreboard[si(0, i, target, vc)].size() > 0) begin
          accepted[i] = int'(scoreboard[si(0, i, target, vc)][0].accepted);
          if (i == 0)
            waiting = scoreboard[blocked].size() > 0;
        end
        if (head[i] < 0 && accepted[i] >= 0 && last_west_credit[ci(0, i, vc)] >= accepted[i])
          head[i] = last_west_credit[ci(0, i, vc)];
      end
      if (vc == 1 && !answered && head[0] >= 0 && edge_now == head[0] + late - 2) begin
        push_direct(1, 6, 5, 1, 1, 1'b1);
        answered = 1'b1;
      end
      seen = port_delivered[1][5][1];
      cycles(1);
      waited++;
      if (vc == 0 && port_delivered[1][5][1] != seen)
        stream_grant.push_back(edge_now - 2);
      if (blocked_grant < 0 && blocked_entered >= 0 && scoreboard[blocked].size() == 0)
        blocked_grant = edge_now - 2;
    end
    while (vc == 0 && stream_grant.size() < stream && waited < stream + 300) begin
      seen = port_delivered[1][5][1];
      cycles(1);
      waited++;
      if (port_delivered[1][5][1] != seen)
        stream_grant.push_back(edge_now - 2);
    end

    // The case needs SM 5's atomic to be waiting when SM 0's enters, and on normal an escape
    // stream to SM 5 without a gap from before that atomic entered
    for (int i = 1; i < stream_grant.size(); i++)
      if (stream_grant[i] != stream_grant[i - 1] + 1)
        gaps++;
    if (vc == 0 && (stream_grant.size() != stream || gaps != 0 || blocked_entered < 0 ||
                    stream_grant[0] > blocked_entered))
      fail($sformatf("normal atomic beside a result wait: %0d of %0d escape responses to SM 5 with %0d gaps, SM 5's atomic entered at edge %0d, the case was not made",
                     stream_grant.size(), stream, gaps, blocked_entered));
    if (!waiting || head[0] < 0 || head[1] != head[0])
      fail($sformatf("%s atomic beside a result wait: SM 0's atomic entered at edge %0d with SM 5's %0swaiting, heads at %0d and %0d, the case was not made",
                     name, accepted[0], waiting ? "" : "not ", head[0], head[1]));

    // SM 0's window starts at its head, where it has nothing reserved and nothing else offers
    // escape to SM 4. On escape SM 1's request is offered there as well, but only from the edge
    // at which input 0, first in SM 4's round robin after the core reset, can win. SM 1's request reaches its head with SM 0's atomic and needs one request credit of
    // SM 4, which at most that atomic takes first, so it is granted within the atomic's bound and
    // one credit loop of 6 edges, far short of a 300-edge stream or an answer 120 edges late.
    for (int i = 0; i < 2; i++)
      grant[i] = (watch_edge[i] < 0) ? -1 : watch_edge[i] - 2;
    if (grant[0] < 0 || grant[0] - head[0] > bound)
      fail($sformatf("%s atomic beside a result wait: SM 0's atomic to SM %0d granted at edge %0d, %0d counted edges after its head at %0d (limit %0d), SM 5's atomic granted at %0d",
                     name, target, grant[0], grant[0] - head[0], head[0], bound, blocked_grant));
    if (grant[1] < 0 || grant[1] - head[1] > limit)
      fail($sformatf("%s atomic beside a result wait: SM 1's request to SM %0d granted at edge %0d, %0d edges after its head at %0d (limit %0d), SM 5's atomic granted at %0d",
                     name, target, grant[1], grant[1] - head[1], head[1], limit, blocked_grant));
    $display("%s atomic beside a result wait: SM 0's atomic granted %0d counted edges after its head (limit %0d), SM 1's request %0d edges after its head (limit %0d), SM 5's atomic at edge %0d",
             name, grant[0] - head[0], bound, grant[1] - head[1], limit, blocked_grant);

    sink_hold[held] = 1'b0;
    push_direct(1, target, 5, 1, vc, 1'b1);
    push_direct(1, target, 0, 1, vc, 1'b1);
    wait_idle(400, $sformatf("%s atomic beside a result wait", name));
    for (int k = 0; k < 16; k++)
      if (reservation[k] != 0)
        fail($sformatf("%s atomic beside a result wait: %0d reservations of SM %0d vc %0d left", name,
                       reservation[k], k / 2, k % 2));
    results_on = 1'b1;
  endtask

  // The hold gathers response credits for a claimed atomic, and the claim must keep them while
  // its request credit is on its way back. Edges are counted from e, at which SM 5's first atomic
  // enters. Once it is granted with one reservation, within C - 2 = 1, SM 5's second atomic, A,
  // is the oldest request of (5, normal), loses SM 2's first request credit to SM 4 and claims SM 2,
  // while ordinary responses from SMs 3 and 1 compete for the credits of (5, normal).
  task automatic claim_keeps_response_credits();
    int e;
    int x;
    int q = si(0, 5, 2, 0);
    int accepted = -1;
    int read_out = -1;
    int first;
    int start;
    int grant;
    int waited = 0;
    int seen [2];
    bit late_send = 1'b0;
    int response_grant [$];
    int other_grant [$];
    int held [$];

    results_on = 1'b0;
    for (int p = 0; p < 8; p++)
      axi_write(ESC_SIZE + 12'(4 * p), 1);
    axi_write(REQ_CREDIT_NORMAL, 1);
    axi_write(REQ_CREDIT_ESCAPE, 8);
    axi_write(RSP_CREDIT_NORMAL, 3);
    axi_write(RSP_CREDIT_ESCAPE, 8);
    core_reset(2);
    set_sinks(2, 2);
    cycles(4);

    // Flits pushed now are in the west input registers at edge_now + 2. SM 1 holds RSP_DEPTH
    // response credits, so its last responses go as they come back.
    e = edge_now + 2;
    watch_flit[0] = '0;
    watch_edge[0] = -1;
    watch_edge[1] = -1;
    while (watch_edge[0] < 0 && waited < 100) begin
      x = edge_now + 2;
      if (x == e) begin
        push_direct(0, 5, 1, 1, 0, 1'b1);
        watch_flit[1] = direct_queue[5][$].flit;
      end
      if (x >= e && x <= e + 3)
        push_direct(1, 3, 5, 1, 0);
      if (x == e + 4)
        push_direct(0, 7, 2, 1, 0, 1'b1);
      if (x == e + 5) begin
        push_direct(0, 5, 2, 1, 0, 1'b1);
        watch_flit[0] = direct_queue[5][$].flit;
      end
      if (x == e + 5 || x == e + 7 || x == e + 9 || x == e + 11)
        push_direct(0, 4, 2, 1, 0);
      if (x >= e + 7 && x <= e + 11)
        push_direct(1, 1, 5, 1, 0);
      seen[0] = port_delivered[1][5][0];
      seen[1] = port_delivered[0][2][0];
      cycles(1);
      waited++;
      for (int s = 0; s < 16; s++)
        if (s != 8 + 1 && direct_queue[s].size() > 0)
          late_send = 1'b1;
      if (port_delivered[1][5][0] != seen[0])
        response_grant.push_back(edge_now - 2);
      if (port_delivered[0][2][0] != seen[1] && watch_edge[0] != edge_now)
        other_grant.push_back(edge_now - 2);
      if (accepted < 0 && scoreboard[q].size() > 0)
        accepted = int'(scoreboard[q][0].accepted);
      if (read_out < 0 && accepted >= 0 && last_west_credit[ci(0, 5, 0)] >= accepted)
        read_out = last_west_credit[ci(0, 5, 0)];
    end
    grant = (watch_edge[0] < 0) ? -1 : watch_edge[0] - 2;

    // A's window starts where it is the oldest request of (5, normal) read out of the SRAM and
    // not granted, once it is read out and SM 5's first atomic has been granted
    first = (watch_edge[1] < 0) ? -1 : watch_edge[1] - 2;
    start = (first > read_out) ? first : read_out;

    // The case needs every flit at its edge, the first atomic granted before A's window, and A to
    // wait out four edges and claim SM 2 at the fifth after losing a request credit of SM 2 to SM 4
    if (late_send || accepted != e + 5 || read_out < 0 || first < 0 || first >= grant || other_grant.size() < 2 ||
        other_grant[1] >= grant || grant <= start + 5)
      fail($sformatf("claim keeps response credits: A entered at edge %0d (e + 5 = %0d), read out at %0d, the first atomic granted at %0d, A at %0d after %0d grants at SM 2, flits %0ssent at their edges, the case was not made",
                     accepted, e + 5, read_out, first, grant, other_grant.size(), late_send ? "not " : ""));

    // A response grant from start + 6 on sees the claim taken at start + 5, and no ordinary
    // response to SM 5 may take a credit gathered for A up to A's grant
    foreach (response_grant[i])
      if (response_grant[i] >= start + 6 && (grant < 0 || response_grant[i] <= grant))
        held.push_back(response_grant[i] - start);
    if (held.size() > 0)
      fail($sformatf("claim keeps response credits: %0d ordinary responses to SM 5 granted while A held its claim, the first at counted edge %0d",
                     held.size(), held[0]));
    if (grant < 0 || grant - start > 16)
      fail($sformatf("claim keeps response credits: A granted at edge %0d, counted edge %0d from the start of its window at %0d (limit 16)",
                     grant, grant - start, start));
    else
      $display("claim keeps response credits: A granted at counted edge %0d from the start of its window at e + %0d (limit 16), %0d ordinary responses to SM 5 granted before it",
               grant - start, start - e, response_grant.size());

    push_direct(1, 1, 5, 1, 0, 1'b1);
    push_direct(1, 2, 5, 1, 0, 1'b1);
    push_direct(1, 2, 7, 1, 0, 1'b1);
    wait_idle(300, "claim keeps response credits");
    for (int k = 0; k < 16; k++)
      if (reservation[k] != 0)
        fail($sformatf("claim keeps response credits: %0d reservations of SM %0d vc %0d left", reservation[k],
                       k / 2, k % 2));
    results_on = 1'b1;
  endtask

  // The claimed target's own answers to the claimant. Edges are counted from e. SM 5's first
  // atomic, to SM 0, is granted before e and SM 0 keeps its result, so (5, normal) stands at 2
  // with one reservation, within C - 2 = 1. A, SM 5's atomic to SM 2, loses SM 2's one request
  // credit to SM 4 and claims SM 2, and SM 2 answers SM 5 as that credit comes back.
  task automatic claim_keeps_target_answers();
    int e;
    int x;
    int k = ci(1, 5, 0);
    int q = si(0, 5, 2, 0);
    int accepted = -1;
    int read_out = -1;
    int first;
    int start;
    int grant;
    int waited = 0;
    int seen [3];
    int under_claim = 0;
    bit late_send = 1'b0;
    int answer_grant [$];
    int answer_count [$];
    int other_grant [$];
    int low [$];
    int low_count [$];

    results_on = 1'b0;
    for (int p = 0; p < 8; p++)
      axi_write(ESC_SIZE + 12'(4 * p), 1);
    axi_write(REQ_CREDIT_NORMAL, 1);
    axi_write(REQ_CREDIT_ESCAPE, 8);
    axi_write(RSP_CREDIT_NORMAL, 3);
    axi_write(RSP_CREDIT_ESCAPE, 8);
    core_reset(2);
    set_sinks(2, 2);
    cycles(4);

    // First atomic of SM 5
    watch_flit[0] = '0;
    watch_edge[0] = -1;
    watch_edge[1] = -1;
    push_direct(0, 5, 0, 1, 0, 1'b1);
    watch_flit[1] = direct_queue[5][$].flit;
    while (watch_edge[1] < 0 && waited < 40) begin
      cycles(1);
      waited++;
    end
    cycles(8);
    first = (watch_edge[1] < 0) ? -1 : watch_edge[1] - 2;
    if (first < 0 || reservation[5 * 2] != 1 || mirror_count[k] != 2)
      fail($sformatf("claim keeps target answers: SM 5 holds %0d reservations with (5, normal) at %0d, the case was not made",
                     reservation[5 * 2], mirror_count[k]));

    // Flits pushed now are in the west input registers at edge_now + 2. The count of (5, normal)
    // that each of SM 2's answers met is the mirror's before the takes at its delivery.
    e = edge_now + 2;
    waited = 0;
    while (watch_edge[0] < 0 && waited < 100) begin
      x = edge_now + 2;
      if (x == e + 4) begin
        push_direct(1, 2, 5, 1, 0);
        push_direct(0, 5, 2, 1, 0, 1'b1);
        watch_flit[0] = direct_queue[5][$].flit;
      end
      if (x == e + 8)
        push_direct(0, 4, 2, 1, 0);
      if (x >= e + 15 && x <= e + 17)
        push_direct(1, 2, 5, 1, 0);
      seen[0] = port_delivered[1][5][0];
      seen[1] = port_delivered[0][2][0];
      seen[2] = deliver_total[ci(1, 2, 0)];
      cycles(1);
      waited++;
      for (int s = 0; s < 16; s++)
        if (direct_queue[s].size() > 0)
          late_send = 1'b1;
      if (deliver_total[ci(1, 2, 0)] != seen[2]) begin
        answer_grant.push_back(edge_now - 2);
        answer_count.push_back(mirror_count[k] + port_delivered[1][5][0] - seen[0] + (watch_edge[0] == edge_now));
      end
      if (port_delivered[0][2][0] != seen[1] && watch_edge[0] != edge_now)
        other_grant.push_back(edge_now - 2);
      if (accepted < 0 && scoreboard[q].size() > 0)
        accepted = int'(scoreboard[q][0].accepted);
      if (read_out < 0 && accepted >= 0 && last_west_credit[ci(0, 5, 0)] >= accepted)
        read_out = last_west_credit[ci(0, 5, 0)];
    end
    grant = (watch_edge[0] < 0) ? -1 : watch_edge[0] - 2;
    start = (first > read_out) ? first : read_out;

    // A response grant from start + 6 on sees the claim taken at start + 5
    foreach (answer_grant[i])
      if (answer_grant[i] >= start + 6 && (grant < 0 || answer_grant[i] <= grant)) begin
        under_claim++;
        if (answer_count[i] < 2) begin
          low.push_back(answer_grant[i] - start);
          low_count.push_back(answer_count[i]);
        end
      end

    // The case needs every flit at its edge, SM 2's first answer granted by the start of A's
    // window, SM 4's request granted at SM 2 before A, A waiting past start + 5 to claim SM 2,
    // and an answer of SM 2 granted while A held that claim
    if (late_send || accepted != e + 4 || read_out < 0 || first >= e || answer_grant.size() == 0 ||
        answer_grant[0] > start || other_grant.size() == 0 || (grant >= 0 && other_grant[0] >= grant) ||
        (grant >= 0 && grant <= start + 5) || under_claim == 0)
      fail($sformatf("claim keeps target answers: A entered at edge %0d (e + 4 = %0d), read out at %0d, the first atomic granted at %0d, A at %0d, %0d of SM 2's answers granted, %0d under the claim, %0d grants at SM 2, flits %0ssent at their edges, the case was not made",
                     accepted, e + 4, read_out, first, grant, answer_grant.size(), under_claim, other_grant.size(),
                     late_send ? "not " : ""));

    // Answers of the claimed SM wait while the count is below 2
    if (low.size() > 0)
      fail($sformatf("claim keeps target answers: %0d of SM 2's answers to SM 5 granted with (5, normal) below 2 while A held its claim, the first at counted edge %0d with a count of %0d",
                     low.size(), low[0], low_count[0]));
    if (grant < 0 || grant - start > 16)
      fail($sformatf("claim keeps target answers: A granted at edge %0d, counted edge %0d from the start of its window at %0d (limit 16)",
                     grant, grant - start, start));
    else
      $display("claim keeps target answers: A granted at counted edge %0d from the start of its window at e + %0d (limit 16), %0d of SM 2's answers to SM 5 granted under the claim",
               grant - start, start - e, under_claim);

    push_direct(1, 0, 5, 1, 0, 1'b1);
    push_direct(1, 2, 5, 1, 0, 1'b1);
    wait_idle(300, "claim keeps target answers");
    for (int r = 0; r < 16; r++)
      if (reservation[r] != 0)
        fail($sformatf("claim keeps target answers: %0d reservations of SM %0d vc %0d left", reservation[r],
                       r / 2, r % 2));
    results_on = 1'b1;
  endtask

  // Rule of 2 under a saturated response class, and results on either VC
  task automatic run_atomic();
    int requester = 2;
    int earlier [2];
    int earlier_stray [16];
    int atomics = 0;
    logic [31:0] data;

    // Atomics waiting at the head while ordinary answers must still pass. The core reset
    // below clears whatever a hang there leaves behind.
    hold_reserved();
    hold_request();

    axi_write(RSP_CREDIT_NORMAL, 2);
    axi_write(RSP_CREDIT_ESCAPE, 2);
    core_reset(3);
    set_sinks(1, 3);
    max_age = 1500;

    // Ordinary responses from every other SM saturate the requester's response VCs
    traffic(1'b0, 1'b1, 1000);
    gen_sources[1] = ~(8'h01 << requester);
    gen_dest_mode = 1;
    for (int n = 0; n < 8; n++)
      gen_dest[n] = requester;
    for (int phase = 0; phase < 3; phase++) begin
      int waited = 0;
      result_flip = (phase == 0) ? 0 : (phase == 1) ? 1000 : 500;
      atomics = atomic_delivered;
      for (int i = 0; i < 12; i++)
        push_direct(0, requester, (requester + 1 + i % 7) % 8, 1, i % 2, 1'b1);
      while (atomic_delivered - atomics < 12 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (atomic_delivered - atomics != 12)
        fail($sformatf("atomic phase %0d: %0d of 12 atomics granted in 2000 cycles", phase,
                       atomic_delivered - atomics));
      else
        $display("atomic phase %0d: 12 atomics granted in %0d cycles", phase, waited);
    end
    drain(3000);
    if (protocol_errors != 0)
      fail($sformatf("%0d results found no reservation", protocol_errors));
    axi_read(PROTOCOL_ERRORS, data);
    result_flip = 0;

    // After the drain an atomic is granted at once, from every SM on either VC
    strict_latency[0] = 1'b1;
    for (int v = 0; v < 2; v++) begin
      for (int n = 0; n < 8; n++)
        push_direct(0, n, (n + 5) % 8, 1, v, 1'b1);
      wait_idle(100, "atomics after the drain");
    end
    strict_latency[0] = 1'b0;

    // With no response credit left, ordinary requests still go at once
    for (int n = 0; n < 8; n++)
      for (int v = 0; v < 2; v++) begin
        sink_hold[ci(1, n, v)] = 1'b1;
        repeat (2)
          push_direct(1, (n + 1) % 8, n, 1, v);
      end
    wait_delivered(100, "responses to use up the credits");
    strict_latency[0] = 1'b1;
    for (int n = 0; n < 8; n++)
      for (int v = 0; v < 2; v++)
        push_direct(0, n, (n + 4 + v) % 8, 1, v);
    wait_delivered(100, "ordinary requests with no response credit");
    strict_latency[0] = 1'b0;

    // Stray results wait for a credit like any response
    for (int n = 0; n < 8; n++)
      for (int v = 0; v < 2; v++) begin
        earlier_stray[n * 2 + v] = port_delivered[1][n][v];
        push_direct(1, (n + 3) % 8, n, 1, v, 1'b1);
      end
    cycles(40);
    for (int n = 0; n < 8; n++)
      for (int v = 0; v < 2; v++)
        if (port_delivered[1][n][v] != earlier_stray[n * 2 + v])
          fail($sformatf("stray result delivered to SM %0d on vc %0d with no response credit", n, v));
    if (protocol_errors != 0)
      fail($sformatf("protocol errors %0d before any stray result had a credit", protocol_errors));
    for (int n = 0; n < 8; n++)
      for (int v = 0; v < 2; v++)
        sink_hold[ci(1, n, v)] = 1'b0;
    wait_idle(100, "credits back");
    if (protocol_errors != 16)
      fail($sformatf("protocol errors %0d after the held strays, expected 16", protocol_errors));
    expect_register(PROTOCOL_ERRORS, 32'd16);

    // Exactly two response credits per VC are left
    for (int v = 0; v < 2; v++)
      sink_hold[ci(1, requester, v)] = 1'b1;
    for (int v = 0; v < 2; v++) begin
      earlier[v] = port_delivered[1][requester][v];
      repeat (4)
        push_direct(1, 6, requester, 1, v);
    end
    cycles(60);
    for (int v = 0; v < 2; v++)
      if (port_delivered[1][requester][v] - earlier[v] != 2)
        fail($sformatf("%0d responses on vc %0d reached SM %0d with 2 credits", port_delivered[1][requester][v] -
                       earlier[v], v, requester));
    drain(200);

    // A result finds the reservation on the other VC, at every port
    results_on = 1'b0;
    for (int r = 0; r < 8; r++)
      push_direct(0, r, (r + 5) % 8, 1, r % 2, 1'b1);
    wait_idle(100, "atomics without their results");
    for (int r = 0; r < 8; r++)
      push_direct(1, (r + 5) % 8, r, 1, 1 - r % 2, 1'b1);
    wait_idle(100, "results on the other VC");

    // A result without any reservation is an ordinary response and a protocol error
    for (int r = 0; r < 8; r++)
      push_direct(1, (r + 3) % 8, r, 1, (r / 2) % 2, 1'b1);
    wait_idle(100, "stray results");
    results_on = 1'b1;
    if (protocol_errors != 24)
      fail($sformatf("protocol errors %0d, expected 24", protocol_errors));

    // An atomic whose response credits come back only while responses stream in
    for (int credits = 2; credits < 4; credits++) begin
      axi_write(RSP_CREDIT_NORMAL, credits);
      core_reset(2);
      for (int delay = 1; delay < 5; delay++)
        for (int phase = 0; phase < 8; phase++)
          atomic_behind_responses(credits, delay, phase);
    end

    // An atomic against another input's requests for the same target
    for (int delay = 1; delay < 3; delay++)
      for (int phase = 0; phase < 6 + delay; phase++)
        atomic_against_requests(delay, phase);

    escape_after_picks(1);
    escape_after_picks(6);

    // A claim for each VC of an SM, and an atomic with an earlier result outstanding
    for (int delay = 1; delay < 3; delay++)
      for (int phase = 0; phase < 6 + delay; phase++)
        claim_for_each_vc(delay, phase);
    for (int credits = 3; credits < 5; credits++)
      for (int delay = 1; delay < 4; delay++)
        atomic_with_reservation(credits, delay);
    axi_write(REQ_CREDIT_NORMAL, 8);
    axi_write(RSP_CREDIT_NORMAL, 8);
    core_reset(2);

    // An escape atomic picked and granted at one edge, and an escape claim that ends
    claim_then_grant(7, 1, 2, 0, 4);
    claim_then_grant(5, 1, 3, 0, 8);

    // Both VCs of one SM asking at one target, and both claims of one SM grantable at one edge
    claims_in_turn();
    both_claims_grantable();

    // Both VCs of one SM asking at one target after a normal pick, and a claim at an edge that
    // another SM's normal request wins
    step_aside_after_pick();
    claim_beside_winner();

    // No claim for an atomic that waits for its own earlier result, and a claim that keeps the
    // response credits gathered for its atomic, from other SMs and from its target
    atomic_beside_result_wait(0);
    atomic_beside_result_wait(1);
    claim_keeps_response_credits();
    claim_keeps_target_answers();
  endtask

  // A write performed at the clk_cfg edge before the core reset ends (offset 0) is in force
  // after it, and one performed at the edge where it ends (offset 1) waits for the next one.
  // The command is taken at a clk_cfg edge c, so the write is performed at c + 4 + 2 * delay,
  // and a reset started after wait_cycles more cycles ends at c + 2 + wait_cycles + length.
  task automatic write_at_release(logic [11:0] address, int data, int length, int offset);
    int delay = 0;
    int wait_cycles = 3 - length - offset;
    while (wait_cycles < 0) begin
      delay++;
      wait_cycles += 2;
    end
    write_wait();
    write_start(address, data, 4'hF, delay, delay, 0);
    cycles(wait_cycles);
    core_reset(length);
    write_wait();
    if (write_aborted || write_resp !== OKAY)
      fail($sformatf("write of %0d to %h at the end of a core reset answered %b", data, address, write_resp));
    if (write_done_edge != core_release_edge - 1 + offset)
      fail($sformatf("write performed at edge %0d, core reset ended at %0d: the case was not made",
                     write_done_edge, core_release_edge));
  endtask

  // With its sink held, SM 4 takes exactly its initial request credits on each VC, and SM 0
  // sends its partition, the four head entries and one entry per delivery, all of which arrive
  task automatic check_in_force(int normal_credits, int escape_size);
    int credits [2] = '{normal_credits, force_credit[1]};
    int entries [2] = '{128 - escape_size, escape_size};
    for (int v = 0; v < 2; v++) begin
      int k = ci(0, 4, v);
      int delivered_before = port_delivered[0][4][v];
      int sent_before = accept_total[ci(0, 0, v)];
      int sent;
      int taken;
      sink_hold[k] = 1'b1;
      repeat (entries[v] + credits[v] + 12)
        push_direct(0, 0, 4, 1, v);
      cycles(entries[v] + 60);
      sent = accept_total[ci(0, 0, v)] - sent_before;
      taken = port_delivered[0][4][v] - delivered_before;
      if (taken != credits[v])
        fail($sformatf("after the core reset SM 4 took %0d requests on vc %0d with %0d initial credits", taken, v,
                       credits[v]));
      if (sent != entries[v] + 4 + credits[v])
        fail($sformatf("after the core reset SM 0 sent %0d requests on vc %0d, expected %0d entries + 4 + %0d",
                       sent, v, entries[v], credits[v]));

      // One more without a credit must be dropped
      direct_queue[0].delete();
      push_direct(0, 0, 4, 2, v);
      cycles(10);
      sink_hold[k] = 1'b0;
      wait_idle(entries[v] + 200, "settings after the core reset");
      taken = port_delivered[0][4][v] - delivered_before;
      if (taken != sent)
        fail($sformatf("after the core reset %0d of %0d requests on vc %0d reached SM 4", taken, sent, v));
    end
    $display("after the core reset: %0d normal request credits, escape size %0d", normal_credits, escape_size);
  endtask

  // Core resets of 1 to 5 cycles in mid-traffic while the AXI side carries on
  task automatic run_reset_core();
    int lengths [6] = '{1, 2, 3, 1, 5, 2};
    axi_write(ESC_SIZE + 12'h0C, 40);
    axi_write(ESC_SIZE + 12'h18, 100);
    axi_write(REQ_CREDIT_NORMAL, 5);
    axi_write(RSP_CREDIT_ESCAPE, 3);
    core_reset(2);
    set_sinks(1, 4);
    gen_atomic = 50;
    traffic(1'b1, 1'b1, 1000);
    for (int r = 0; r < 6; r++) begin
      cycles($urandom_range(300, 150));
      if (r == 1)
        axi_write(ESC_SIZE + 12'h04, 30);
      if (r == 3) begin
        axi_write(REQ_CREDIT_ESCAPE, 4);
        axi_write(ESC_SIZE + 12'h0C, 0);
      end

      // A write and a counter read in flight across the reset
      if (r == 2 || r == 4) begin
        read_start(ACCEPTED + 12'h08, 0, 4);
        write_start(ESC_SIZE + 12'h14, 20 + r, 4'hF, 0, 0, 4);
      end
      core_reset(lengths[r]);
      write_wait();
      read_wait();
      if (sent_at_release != 16)
        fail($sformatf("only %0d of 16 flits offered in the first cycle after the core reset", sent_at_release));

      // Configuration registers untouched by the core reset
      expect_register(ESC_SIZE + 12'h0C, r < 3 ? 40 : 0);
      expect_register(REQ_CREDIT_NORMAL, 5);
    end
    cycles(200);

    // Settings written in the last clk_cfg cycle of a core reset, with pulses of one and four cycles
    drain(4000);
    axi_write(REQ_CREDIT_NORMAL, 8);
    core_reset(2);
    write_at_release(REQ_CREDIT_NORMAL, 4, 1, 0);
    check_in_force(4, 16);
    write_at_release(ESC_SIZE, 32, 1, 0);
    check_in_force(4, 32);
    write_at_release(REQ_CREDIT_NORMAL, 6, 4, 0);
    check_in_force(6, 32);
    write_at_release(ESC_SIZE, 24, 4, 0);
    check_in_force(6, 24);
    write_at_release(ESC_SIZE, 40, 2, 1);
    check_in_force(6, 24);
  endtask

  // Configuration resets in mid-transaction while traffic carries on
  task automatic check_defaults();
    for (int p = 0; p < 8; p++)
      expect_register(ESC_SIZE + 12'(4 * p), 16);
    expect_register(REQ_CREDIT_NORMAL, 8);
    expect_register(REQ_CREDIT_ESCAPE, 8);
    expect_register(RSP_CREDIT_NORMAL, 8);
    expect_register(RSP_CREDIT_ESCAPE, 8);
  endtask

  task automatic run_reset_cfg();
    int limit;
    int moved;
    for (int p = 0; p < 8; p++)
      axi_write(ESC_SIZE + 12'(4 * p), 40);
    axi_write(REQ_CREDIT_NORMAL, 3);
    axi_write(RSP_CREDIT_NORMAL, 5);
    core_reset(2);
    set_sinks(1, 4);
    gen_atomic = 50;
    traffic(1'b1, 1'b1, 800);
    cycles(200);

    // Response held by the master
    write_start(ESC_SIZE + 12'h08, 77, 4'hF, 0, 0, 8);
    limit = 0;
    while (!b_seen && limit < 40) begin
      cycles(1);
      limit++;
    end
    cfg_reset(1);
    write_wait();
    if (!write_aborted)
      fail("write with its response pending survived the configuration reset");
    check_defaults();

    // Read data held by the master
    read_start(REQ_CREDIT_NORMAL, 0, 8);
    limit = 0;
    while (!r_seen && limit < 40) begin
      cycles(1);
      limit++;
    end
    cfg_reset(2);
    read_wait();
    if (!read_aborted)
      fail("read with its data pending survived the configuration reset");

    // Address taken, data not yet
    write_start(RSP_CREDIT_ESCAPE, 6, 4'hF, 0, 12, 0);
    cycles(6);
    cfg_reset(3);
    write_wait();
    if (!write_aborted)
      fail("write with only its address taken survived the configuration reset");
    check_defaults();

    // Write response and read data both left waiting as the pin falls
    for (int length = 1; length < 4; length++) begin
      int edges = cfg_low_edges;
      int earlier = errors;
      write_start(ESC_SIZE + 12'h08, 60 + length, 4'hF, 0, 0, 40);
      read_start(REQ_CREDIT_NORMAL, 0, 40);
      limit = 0;
      while (!(b_seen && r_seen) && limit < 40) begin
        cycles(1);
        limit++;
      end
      if (cfg_bvalid !== 1'b1 || cfg_rvalid !== 1'b1)
        fail($sformatf("configuration reset of %0d: cfg_bvalid %b and cfg_rvalid %b before it, the case was not made",
                       length, cfg_bvalid, cfg_rvalid));
      cfg_reset(length);
      write_wait();
      read_wait();
      if (!write_aborted || !read_aborted)
        fail($sformatf("configuration reset of %0d: the waiting write or read survived it", length));
      if (cfg_low_edges - edges != length)
        fail($sformatf("configuration reset of %0d: pin sampled low at %0d clk_cfg edges, the case was not made",
                       length, cfg_low_edges - edges));
      else if (errors == earlier)
        $display("configuration reset of %0d with a write response and read data waiting: both valids low at every edge",
                 length);
      check_defaults();
    end

    // Offered as the pin falls and while it is low, taken in the first cycle after
    for (int length = 1; length < 4; length++) begin
      moved = count_sum(0) + count_sum(1);
      cfg_reset_left = length;
      write_start(REQ_CREDIT_ESCAPE, 9 + length);
      read_start(ESC_SIZE + 12'h10);
      write_wait();
      read_wait();
      if (write_aw_edge != cfg_release_edge + 2 || write_w_edge != cfg_release_edge + 2)
        fail($sformatf("write taken at edges %0d and %0d, expected %0d", write_aw_edge, write_w_edge,
                       cfg_release_edge + 2));
      if (read_ar_edge != cfg_release_edge + 2)
        fail($sformatf("read taken at edge %0d, expected %0d", read_ar_edge, cfg_release_edge + 2));
      if (read_data != 16 || write_resp != OKAY)
        fail($sformatf("first access after reset: read %0d, write response %b", read_data, write_resp));
      expect_register(REQ_CREDIT_ESCAPE, 9 + length);
      if (count_sum(0) + count_sum(1) == moved)
        fail("no flit delivered across a configuration reset");
      cycles($urandom_range(30, 10));
    end
    cycles(200);
  endtask

  // Register map, responses, channel order and counters
  task automatic run_config();
    logic [31:0] data;
    int values [4];
    logic [11:0] unmapped [12] = '{12'h008, 12'h010, 12'h01C, 12'h050, 12'h0FC, 12'h140, 12'h17C, 12'h1C0,
                                   12'h208, 12'h20C, 12'h214, 12'hFFC};

    // Reset values
    expect_register(INFO, {16'h0, 8'd8, 8'(rsp_depth)});
    expect_register(CTRL, 0);
    check_defaults();
    read_counters();

    // Every RW register
    for (int p = 0; p < 8; p++)
      axi_write(ESC_SIZE + 12'(4 * p), $urandom_range(128, 0));
    for (int p = 0; p < 8; p++)
      expect_register(ESC_SIZE + 12'(4 * p), 32'(reg_esc[p]));
    for (int k = 0; k < 4; k++)
      values[k] = $urandom_range(255, k < 2 ? 0 : 2);
    for (int k = 0; k < 4; k++)
      axi_write(REQ_CREDIT_NORMAL + 12'(4 * k), values[k]);
    for (int k = 0; k < 4; k++)
      expect_register(REQ_CREDIT_NORMAL + 12'(4 * k), values[k]);

    // Only bits 7:0 count
    axi_write(ESC_SIZE + 12'h0C, 32'hFFFF_FF05);
    expect_register(ESC_SIZE + 12'h0C, 5);
    axi_write(ESC_SIZE + 12'h10, 32'h0000_0180);
    expect_register(ESC_SIZE + 12'h10, 128);
    axi_write(RSP_CREDIT_ESCAPE, 32'h0000_0102, OKAY);
    expect_register(RSP_CREDIT_ESCAPE, 2);

    // Out of range values are refused and the old value stays
    axi_write(ESC_SIZE + 12'h10, 129, SLVERR);
    axi_write(ESC_SIZE + 12'h10, 255, SLVERR);
    expect_register(ESC_SIZE + 12'h10, 128);
    axi_write(ESC_SIZE + 12'h14, 0);
    expect_register(ESC_SIZE + 12'h14, 0);
    axi_write(RSP_CREDIT_NORMAL, 0, SLVERR);
    axi_write(RSP_CREDIT_NORMAL, 1, SLVERR);
    axi_write(RSP_CREDIT_ESCAPE, 1, SLVERR);
    axi_write(RSP_CREDIT_ESCAPE, 32'h0000_0301, SLVERR);
    expect_register(RSP_CREDIT_NORMAL, values[2]);
    expect_register(RSP_CREDIT_ESCAPE, 2);
    axi_write(RSP_CREDIT_NORMAL, 2);
    axi_write(REQ_CREDIT_NORMAL, 0);
    axi_write(REQ_CREDIT_ESCAPE, 255);
    expect_register(RSP_CREDIT_NORMAL, 2);
    expect_register(REQ_CREDIT_NORMAL, 0);
    expect_register(REQ_CREDIT_ESCAPE, 255);

    // Nothing changes without byte 0
    axi_write(ESC_SIZE + 12'h14, 7, OKAY, 4'b1110);
    axi_write(REQ_CREDIT_ESCAPE, 3, OKAY, 4'b0000);
    axi_write(RSP_CREDIT_NORMAL, 9, OKAY, 4'b0010);
    expect_register(ESC_SIZE + 12'h14, 0);
    expect_register(REQ_CREDIT_ESCAPE, 255);
    expect_register(RSP_CREDIT_NORMAL, 2);

    // Unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, DECERR);
      if (data != 0)
        fail($sformatf("read of unmapped %h returned %h", unmapped[i], data));
    end
    for (int i = 0; i < 6; i++)
      axi_write(unmapped[2 * i], 32'h55, DECERR);
    axi_write(INFO, 32'hFFFF_FFFF, SLVERR);
    axi_write(ACCEPTED, 32'h1234, SLVERR);
    axi_write(DELIVERED + 12'h3C, 32'h1234, SLVERR);
    axi_write(CREDIT_WAIT + 12'h4, 32'h1234, SLVERR);
    axi_write(PROTOCOL_ERRORS, 32'h1234, SLVERR);
    expect_register(INFO, {16'h0, 8'd8, 8'(rsp_depth)});
    expect_register(CTRL, 0);
    for (int p = 0; p < 8; p++)
      expect_register(ESC_SIZE + 12'(4 * p), 32'(reg_esc[p]));
    read_counters();

    // Address bits 1:0 are ignored
    axi_write(ESC_SIZE + 12'h0E, 9);
    expect_register(ESC_SIZE + 12'h0F, 9);
    expect_register(REQ_CREDIT_NORMAL + 12'h3, 0);

    // Channel order and held responses
    write_start(ESC_SIZE + 12'h18, 33, 4'hF, 3, 0, 0);
    write_wait();
    write_start(ESC_SIZE + 12'h1C, 44, 4'hF, 0, 3, 5);
    write_wait();
    write_start(ESC_SIZE + 12'h00, 55, 4'hF, 2, 2, 1);
    write_wait();
    read_start(ESC_SIZE + 12'h18, 2, 5);
    read_wait();
    if (read_data != 33)
      fail($sformatf("held read returned %0d", read_data));
    expect_register(ESC_SIZE + 12'h1C, 44);
    expect_register(ESC_SIZE + 12'h00, 55);

    // A read meeting a write of the same register sees the old value, a later one the new
    read_address = ESC_SIZE + 12'h18;
    read_ar_delay = 1;
    read_r_delay = 0;
    read_go = 1'b1;
    write_start(ESC_SIZE + 12'h18, 70);
    write_wait();
    read_wait();
    if (read_ar_edge != write_done_edge)
      fail($sformatf("read taken at %0d, write done at %0d: the meeting case was not made", read_ar_edge,
                     write_done_edge));
    if (read_data != 33)
      fail($sformatf("read meeting the write returned %0d, expected the old 33", read_data));
    read_address = ESC_SIZE + 12'h18;
    read_ar_delay = 2;
    read_go = 1'b1;
    write_start(ESC_SIZE + 12'h18, 71);
    write_wait();
    read_wait();
    if (read_data != 71)
      fail($sformatf("read after the write returned %0d, expected 71", read_data));

    // Counters read and cleared while counting
    for (int p = 0; p < 8; p++)
      axi_write(ESC_SIZE + 12'(4 * p), 16);
    axi_write(REQ_CREDIT_NORMAL, 8);
    axi_write(REQ_CREDIT_ESCAPE, 8);
    core_reset(2);
    set_sinks(1, 3);
    traffic(1'b1, 1'b1, 600);
    cycles(150);
    for (int i = 0; i < 6; i++) begin
      axi_read(DELIVERED + 12'(8 * i + 4 * (i % 2)), data);
      axi_read(ACCEPTED + 12'(8 * i + 4 * (i % 2)), data);
    end
    axi_write(CTRL, 1);
    cycles(60);
    read_counters();
    gen_on[0] = 1'b0;
    gen_on[1] = 1'b0;
    drain(500);
    read_counters();

    // Without byte 0 the address alone gives the response, and nothing changes. The counters
    // are quiet and not zero here, so a write that reached one would show.
    axi_write(INFO, 32'h0000_0021, SLVERR, 4'b1110);
    axi_write(ACCEPTED + 12'h08, 32'h0000_0001, SLVERR, 4'b1110);
    axi_write(DELIVERED + 12'h14, 32'h0000_0001, SLVERR, 4'b0000);
    axi_write(CREDIT_WAIT, 32'h0000_0001, SLVERR, 4'b0010);
    axi_write(PROTOCOL_ERRORS, 32'h0000_0001, SLVERR, 4'b1110);
    foreach (unmapped[i])
      axi_write(unmapped[i], 32'h0000_0021, DECERR, (i % 2) ? 4'b1110 : 4'b0000);
    expect_register(INFO, {16'h0, 8'd8, 8'(rsp_depth)});
    for (int p = 0; p < 8; p++)
      expect_register(ESC_SIZE + 12'(4 * p), 32'(reg_esc[p]));
    for (int k = 0; k < 4; k++)
      expect_register(REQ_CREDIT_NORMAL + 12'(4 * k), 32'(reg_credit[k]));
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, DECERR);
      if (data != 0)
        fail($sformatf("read of unmapped %h returned %h after a write without byte 0", unmapped[i], data));
    end
    read_counters();

    // Clear while quiet, then count exactly
    axi_write(CTRL, 32'h1, OKAY, 4'b1110);
    axi_write(CTRL, 32'h0);
    read_counters();
    axi_write(CTRL, 32'h3);
    read_counters();
    traffic(1'b1, 1'b1, 500);
    cycles(100);
  endtask

  // Escape sizes 0, 1, 127 and 128, initial credits 0, 1, 2 and 255
  task automatic run_partition();
    int esc [8] = '{0, 1, 127, 128, 0, 1, 127, 128};
    int earlier [2];
    int normal_start;
    int saturated [2];
    int limit;
    for (int p = 0; p < 8; p++)
      axi_write(ESC_SIZE + 12'(4 * p), esc[p]);
    axi_write(REQ_CREDIT_NORMAL, 0);
    axi_write(REQ_CREDIT_ESCAPE, 0);
    core_reset(3);
    set_sinks(1, 1);

    // With no east credits a VC takes its partition plus the four head entries, and no more
    for (int n = 0; n < 8; n++)
      for (int v = 0; v < 2; v++)
        for (int i = 0; i < sm_init[ci(0, n, v)]; i++)
          push_direct(0, n, (n + 1) % 8, 1, v);
    cycles(300);
    for (int n = 0; n < 8; n++)
      for (int v = 0; v < 2; v++)
        if (sm_init[ci(0, n, v)] > 0)
          repeat (4)
            push_direct(0, n, (n + 1) % 8, 1, v);
    cycles(60);
    for (int n = 0; n < 8; n++)
      for (int v = 0; v < 2; v++) begin
        if (direct_queue[n].size() > 0)
          fail($sformatf("SM %0d: %0d requests still waiting for credits that the partition owes", n,
                         direct_queue[n].size()));
        if (sm_credit[ci(0, n, v)] != 0)
          fail($sformatf("SM %0d vc %0d (escape size %0d): %0d credits more than the partition and head entries",
                         n, v, esc[n], sm_credit[ci(0, n, v)]));
      end
    for (int n = 0; n < 8; n++)
      direct_queue[n].delete();

    // One more flit on each VC without a credit must be dropped
    for (int n = 0; n < 8; n++)
      for (int v = 0; v < 2; v++)
        push_direct(0, n, (n + 1) % 8, 2, v);
    cycles(30);
    read_counters();
    for (int k = 0; k < 32; k++)
      sink_seed[k] = (k < 16) ? 3 : 0;
    drain(3000);

    // Initial credits 0 and 1, then 2 for responses
    for (int p = 0; p < 8; p++)
      axi_write(ESC_SIZE + 12'(4 * p), 16);
    axi_write(REQ_CREDIT_NORMAL, 0);
    axi_write(REQ_CREDIT_ESCAPE, 1);
    axi_write(RSP_CREDIT_NORMAL, 2);
    axi_write(RSP_CREDIT_ESCAPE, 2);
    core_reset(2);
    set_sinks(3, 6);
    normal_start = delivered[0][0];
    traffic(1'b1, 1'b1, 1000);
    cycles(300);
    if (delivered[0][0] != normal_start)
      fail("normal requests delivered with no credits");
    earlier[0] = delivered[0][1];
    earlier[1] = delivered[1][0] + delivered[1][1];
    cycles(200);
    if (delivered[0][1] == earlier[0] || delivered[1][0] + delivered[1][1] == earlier[1])
      fail("no progress with one escape request credit and two response credits");
    for (int p = 0; p < 8; p++)
      sink_seed[ci(0, p, 0)] = 1;
    cycles(300);
    if (delivered[0][0] == normal_start)
      fail("normal requests did not move after a credit was returned");
    drain(4000);

    // At 255 credits one more is dropped
    axi_write(REQ_CREDIT_NORMAL, 255);
    axi_write(REQ_CREDIT_ESCAPE, 2);
    axi_write(RSP_CREDIT_NORMAL, 255);
    axi_write(RSP_CREDIT_ESCAPE, 2);
    core_reset(2);
    set_sinks(1, 1);
    sink_hold[ci(0, 0, 0)] = 1'b1;
    sink_hold[ci(1, 1, 0)] = 1'b1;
    sink_seed[ci(0, 0, 0)] = 1;
    sink_seed[ci(1, 1, 0)] = 1;
    cycles(10);
    saturated[0] = port_delivered[0][0][0];
    saturated[1] = port_delivered[1][1][0];
    for (int n = 1; n < 4; n++)
      repeat (90)
        push_direct(0, n, 0, 1, 0);
    for (int n = 2; n < 8; n++)
      repeat (45)
        push_direct(1, n, 1, 1, 0);
    limit = 0;
    while (limit < 800 && (port_delivered[0][0][0] - saturated[0] < 255 ||
                           port_delivered[1][1][0] - saturated[1] < 255)) begin
      cycles(1);
      limit++;
    end
    cycles(40);
    saturated[0] = port_delivered[0][0][0] - saturated[0];
    saturated[1] = port_delivered[1][1][0] - saturated[1];
    if (saturated[0] != 255 || saturated[1] != 255)
      fail($sformatf("with 255 initial credits and one extra, %0d requests and %0d responses were delivered",
                     saturated[0], saturated[1]));
    drain(2000);
  endtask

  // One source streaming to one destination on one VC
  task automatic stream_window(int c, int source, int destination, int vc, int length, int low, int high);
    int count;
    for (int i = 0; i < length + 150; i++)
      push_direct(c, source, destination, 1, vc);
    cycles(60);
    for (int v = 0; v < 2; v++)
      window_count[c][v] = 0;
    window_start = edge_now + 2;
    window_end = window_start + length;
    cycles(length + 4);
    count = window_count[c][0] + window_count[c][1];
    $display("stream class %0d vc %0d: %0d flits in %0d cycles", c, vc, count, length);
    if (count < low || count > high)
      fail($sformatf("stream class %0d vc %0d carried %0d flits in %0d cycles, expected %0d to %0d", c, vc,
                     count, length, low, high));
    wait_idle(400, "stream");
  endtask

  // SM 0 frees one normal request entry every second cycle, so each credit of (0, normal) can
  // only be used at edges of one parity. Input 1 sends only normal requests to SM 0, and input
  // 2 keeps a normal head for SM 0 beside escape requests to SM 3 that can always go.
  task automatic credit_parity(int parity, int length);
    int k = ci(0, 0, 0);
    int total;
    int second;
    int escape;

    sink_hold[k] = 1'b1;
    gen_dest_mode = 1;
    gen_dest[2] = 3;
    gen_sources[0] = 8'h04;
    gen_policy[0] = 1;
    gen_vc[0] = 1;
    traffic(1'b1, 1'b0, 1000);
    repeat (length / 2 + 400)
      push_direct(0, 1, 0, 1, 0);

    // SM 2 sends a normal request whenever it holds a credit, and escape otherwise
    for (int i = 0; i < length + 300; i++) begin
      if (i == 300) begin
        port_window_count[0][0][0] = 0;
        for (int n = 0; n < 8; n++)
          source_window_count[0][n] = 0;
        window_start = edge_now + 2;
        window_end = window_start + length;
      end
      if (direct_queue[2].size() == 0 && sm_credit[ci(0, 2, 0)] > 0)
        push_direct(0, 2, 0, 1, 0);
      sink_release[k] = ((edge_now & 1) == parity) ? 1 : 0;
      cycles(1);
    end
    cycles(4);

    // SM 2 offers normal in about half of the cycles that have a credit, since the turn follows
    // the LFSR, and round robin then gives it a third of them. A quarter leaves room.
    total = port_window_count[0][0][0];
    second = total - source_window_count[0][1];
    escape = source_window_count[0][2] - second;
    $display("credits every second cycle, parity %0d: SM 0 took %0d normal requests, %0d from SM 2; SM 2 sent %0d on escape",
             parity, total, second, escape);
    if (4 * second < total)
      fail($sformatf("credits every second cycle, parity %0d: SM 2's normal VC got %0d of %0d grants to SM 0 in %0d cycles",
                     parity, second, total, length));
    if (escape < length / 2)
      fail($sformatf("credits every second cycle, parity %0d: SM 2's escape VC moved only %0d flits", parity, escape));

    traffic(1'b0, 1'b0, 1000);
    direct_queue[1].delete();
    direct_queue[2].delete();
    sink_release[k] = 0;
    sink_hold[k] = 1'b0;
    wait_idle(1000, "credits every second cycle");
    gen_dest_mode = 0;
    gen_sources[0] = 8'hFF;
    gen_policy[0] = 0;
    gen_vc[0] = 0;
  endtask

  task automatic run_stream();
    int per_cycle = rsp_depth < 4 ? rsp_depth : 4;
    set_sinks(1, 1);
    stream_window(1, 0, 5, 0, 200, 200 * per_cycle / 4 - 1, 200 * per_cycle / 4 + 1);
    stream_window(1, 4, 1, 1, 200, 200 * per_cycle / 4 - 1, 200 * per_cycle / 4 + 1);
    strict_latency[0] = 1'b1;
    strict_credit[0] = 1'b1;
    stream_window(0, 3, 6, 0, 200, 199, 201);
    strict_latency[0] = 1'b0;
    strict_credit[0] = 1'b0;

    // Eight credits around a loop of 4 + 8 cycles
    set_sinks(8, 8);
    stream_window(0, 7, 2, 1, 240, 159, 161);
    set_sinks(1, 1);

    // Two sources share every output, so round robin gives each half
    for (int phase = 0; phase < 4; phase++) begin
      for (int n = 0; n < 8; n++)
        for (int c = 0; c < 2; c++)
          repeat (350)
            push_direct(c, n, n / 2 + 4 * ((c ^ (phase >> 1)) & 1), 1, (c ^ phase) & 1);
      cycles(60);
      for (int n = 0; n < 8; n++)
        for (int c = 0; c < 2; c++)
          source_window_count[c][n] = 0;
      window_start = edge_now + 2;
      window_end = window_start + 200;
      cycles(204);
      for (int n = 0; n < 8; n++)
        for (int c = 0; c < 2; c++)
          if (source_window_count[c][n] < 99 || source_window_count[c][n] > 101)
            fail($sformatf("round robin: SM %0d class %0d got %0d of 200 cycles at an output shared by two",
                           n, c, source_window_count[c][n]));
      wait_idle(1000, "round robin");
    end

    // Escape credits come in bursts of seven, so each VC has cycles without a grant, and its
    // pointer must still alternate between the two sources of that VC
    axi_write(REQ_CREDIT_ESCAPE, 7);
    axi_write(RSP_CREDIT_ESCAPE, 7);
    core_reset(2);
    set_sinks(8, 8);
    for (int phase = 0; phase < 8; phase++) begin
      int pair_vc = phase < 4 ? 1 : 0;
      for (int c = 0; c < 2; c++)
        for (int half = 0; half < 2; half++) begin
          int o = (phase + 2 * c + 4 * half) % 8;
          repeat (300) begin
            push_direct(c, (o + 1) % 8, o, 1, pair_vc);
            push_direct(c, (o + 2) % 8, o, 1, pair_vc);
            push_direct(c, (o + 3) % 8, o, 1, 1 - pair_vc);
          end
        end
      cycles(80);
      for (int n = 0; n < 8; n++)
        for (int c = 0; c < 2; c++)
          source_window_count[c][n] = 0;
      window_start = edge_now + 2;
      window_end = window_start + 240;
      cycles(244);
      for (int c = 0; c < 2; c++)
        for (int half = 0; half < 2; half++) begin
          int o = (phase + 2 * c + 4 * half) % 8;
          int first = source_window_count[c][(o + 1) % 8];
          int second = source_window_count[c][(o + 2) % 8];
          if (first - second > 2 || second - first > 2 || first + second == 0)
            fail($sformatf("round robin: vc %0d sources of class %0d output %0d got %0d and %0d", pair_vc, c, o,
                           first, second));
        end
      wait_idle(3000, "round robin with credit bursts");
    end
    set_sinks(1, 1);

    // Credits of one parity, in both parities
    for (int parity = 0; parity < 2; parity++)
      credit_parity(parity, 2000);
  endtask

  // Order is kept only per source, destination and VC. SM 1 withholds its normal request
  // credits, so SM 0's store to it waits behind a backlog, with SM 0's normal partition of 8
  // entries full. A load sent after it on escape may pass it. A load on normal has to wait for
  // a credit and must arrive after the store.
  task automatic vc_order();
    int k = ci(0, 1, 0);
    int backlog;
    axi_write(ESC_SIZE, 120);
    axi_write(REQ_CREDIT_NORMAL, 8);
    core_reset(2);
    set_sinks(1, 1);
    for (int v = 1; v >= 0; v--) begin
      backlog = force_credit[0] + 4 + (128 - force_esc[0]) - 1;
      sink_hold[k] = 1'b1;
      repeat (backlog)
        push_direct(0, 0, 1, 1, 0);
      push_direct(0, 0, 1, 1, 0);
      watch_flit[0] = direct_queue[0][$].flit;
      watch_edge[0] = -1;
      push_direct(0, 0, 1, 1, v);
      watch_flit[1] = direct_queue[0][$].flit;
      watch_edge[1] = -1;
      cycles(60);
      if (watch_edge[0] >= 0 || (v == 1 && (direct_queue[0].size() != 0 || watch_edge[1] < 0)) ||
          (v == 0 && (direct_queue[0].size() != 1 || sm_credit[ci(0, 0, 0)] != 0)))
        fail($sformatf("store and load on vc %0d: the case was not made", v));
      sink_hold[k] = 1'b0;
      wait_idle(400, "store and load");
      $display("store on normal delivered at edge %0d, load on vc %0d at edge %0d", watch_edge[0], v,
               watch_edge[1]);
      if (v == 1 && watch_edge[1] >= watch_edge[0])
        fail($sformatf("load on escape delivered at edge %0d, not before the store on normal at %0d",
                       watch_edge[1], watch_edge[0]));
      if (v == 0 && watch_edge[1] <= watch_edge[0])
        fail($sformatf("load on normal delivered at edge %0d, not after the store at %0d", watch_edge[1],
                       watch_edge[0]));
    end
  endtask

  // DR-26. The target's normal request entries are all in use, held by the filler, and the
  // target frees one only once an escape request reaches it, the kind of wait that escape is
  // there to drain. The claimant's normal atomic claims the target, and then the streamer sends
  // escape requests to it. The claim must not hold them back, and the atomic, although its
  // credit is back, must not be granted before the escape stream ends.
  task automatic escape_under_claim(int claimant, int target, int filler, int streamer);
    int normal = ci(0, target, 0);
    int atomic_queue = si(0, claimant, target, 0);
    int escape_queue = si(0, streamer, target, 1);
    int stream = 16;
    int waited = 0;
    int accepted;
    int head;
    int grant;
    int expected;
    int oldest;
    int seen;
    int gaps = 0;
    int escape_grant [$];
    int escape_accepted [$];

    axi_write(ESC_SIZE, 16);
    axi_write(REQ_CREDIT_NORMAL, 2);
    core_reset(2);
    set_sinks(1, 1);

    // The filler takes every normal entry of the target, and the target keeps them
    sink_hold[normal] = 1'b1;
    repeat (force_credit[0])
      push_direct(0, filler, target, 1, 0);
    wait_delivered(50, "normal entries of the target");
    if (owed_queue[normal].size() != force_credit[0])
      fail($sformatf("DR-26: SM %0d keeps %0d of %0d normal entries, the case was not made", target,
                     owed_queue[normal].size(), force_credit[0]));

    push_direct(0, claimant, target, 1, 0, 1'b1);
    watch_flit[0] = direct_queue[claimant][$].flit;
    watch_edge[0] = -1;
    while (scoreboard[atomic_queue].size() == 0 && waited < 20) begin
      cycles(1);
      waited++;
    end
    accepted = edge_now;
    if (scoreboard[atomic_queue].size() > 0)
      accepted = int'(scoreboard[atomic_queue][0].accepted);
    else
      fail($sformatf("DR-26: SM %0d's atomic to SM %0d did not enter, the case was not made", claimant, target));

    // The atomic reaches its head at accepted + 3 and claims the target at accepted + 8. The
    // escape requests enter from accepted + 7, so their heads come after the claim.
    while (edge_now < accepted + 5)
      cycles(1);
    escape_frees = target;
    repeat (stream)
      push_direct(0, streamer, target, 1, 1);

    waited = 0;
    while ((watch_edge[0] < 0 || escape_grant.size() < stream) && waited < 100) begin
      seen = port_delivered[0][target][1];
      oldest = (scoreboard[escape_queue].size() > 0) ? int'(scoreboard[escape_queue][0].accepted) : -1;
      cycles(1);
      waited++;
      if (port_delivered[0][target][1] != seen) begin
        escape_grant.push_back(edge_now - 2);
        escape_accepted.push_back(oldest);
      end
    end

    // The streamer's first escape request reaches its head at edge h and is alone at its output,
    // so it goes at h + 1 and reaches the target at h + 3. The target's credit is loaded at h + 4
    // and could serve the atomic from h + 6. The streamer's escape heads follow at every edge, and
    // escape wins, so the atomic goes at the first edge without one, the edge after the last
    // escape grant.
    if (escape_grant.size() != stream) begin
      fail($sformatf("DR-26: %0d of %0d escape requests from SM %0d to SM %0d granted in %0d cycles while SM %0d's normal atomic claimed it",
                     escape_grant.size(), stream, streamer, target, waited, claimant));
    end else begin
      head = escape_accepted[0] + 3;
      expected = escape_grant[$] + 1;
      if (escape_grant[0] != head + 1)
        fail($sformatf("DR-26: SM %0d's first escape head to SM %0d under the claim granted at edge %0d, expected %0d",
                       streamer, target, escape_grant[0], head + 1));
      for (int i = 1; i < escape_grant.size(); i++)
        if (escape_grant[i] != escape_grant[i - 1] + 1)
          gaps++;
      if (gaps != 0)
        fail($sformatf("DR-26: SM %0d's escape stream to SM %0d granted from edge %0d to %0d with %0d gaps",
                       streamer, target, escape_grant[0], escape_grant[$], gaps));
      if (last_credit_edge[normal] + 2 >= escape_grant[$])
        fail($sformatf("DR-26: SM %0d's normal credit loaded at edge %0d, after the escape stream, the case was not made",
                       target, last_credit_edge[normal]));
      if (watch_edge[0] < 0) begin
        fail($sformatf("DR-26: SM %0d's claimed atomic to SM %0d not granted by edge %0d (expected %0d)", claimant,
                       target, edge_now - 2, expected));
      end else begin
        grant = watch_edge[0] - 2;
        if (grant != expected)
          fail($sformatf("DR-26: SM %0d's claimed atomic to SM %0d granted at edge %0d, expected %0d after escape grants from %0d to %0d",
                         claimant, target, grant, expected, escape_grant[0], escape_grant[$]));
        else
          $display("DR-26: SM %0d's escape to SM %0d under SM %0d's normal claim granted at edges %0d to %0d, atomic at %0d",
                   streamer, target, claimant, escape_grant[0], escape_grant[$], grant);
      end
    end

    escape_frees = -1;
    sink_hold[normal] = 1'b0;
    wait_idle(400, "escape under a claim");
    sweep_after_claim($sformatf("DR-26 claim of SM %0d on SM %0d", claimant, target), 0);
  endtask

  // DR-35 and DR-17. SM 5 streams escape requests to SM 0 without a break while SM 2's four
  // normal requests to SM 0 and a normal atomic behind them wait. None of SM 2's five may be
  // granted while an escape offer is at output 0, and all go once the stream ends.
  task automatic escape_stream_ahead(int length);
    int streamer = 5;
    int waiter = 2;
    int target = 0;
    int waiting_queue = si(0, waiter, target, 0);
    int waited = 0;
    int seen [2];
    int entered = -1;
    int last;
    int bound;
    int gaps = 0;
    int escape_grant [$];
    int normal_grant [$];

    axi_write(REQ_CREDIT_NORMAL, 8);
    core_reset(2);
    set_sinks(1, 1);
    repeat (length)
      push_direct(0, streamer, target, 1, 1);

    while ((normal_grant.size() < 5 || escape_grant.size() < length) && waited < length + 100) begin
      if (waited == 20) begin
        repeat (4)
          push_direct(0, waiter, target, 1, 0);
        push_direct(0, waiter, target, 1, 0, 1'b1);
      end
      seen[0] = port_delivered[0][target][0];
      seen[1] = port_delivered[0][target][1];
      if (entered < 0 && scoreboard[waiting_queue].size() == 5)
        entered = int'(scoreboard[waiting_queue][4].accepted);
      cycles(1);
      waited++;
      if (port_delivered[0][target][0] != seen[0])
        normal_grant.push_back(edge_now - 2);
      if (port_delivered[0][target][1] != seen[1])
        escape_grant.push_back(edge_now - 2);
    end

    // The case holds while the escape stream has no gap from before SM 2's flits entered
    if (escape_grant.size() != length || entered < 0 || escape_grant[0] > entered) begin
      fail($sformatf("DR-35: %0d of %0d escape grants at SM %0d, SM %0d's five entered at edge %0d, the case was not made",
                     escape_grant.size(), length, target, waiter, entered));
    end else begin
      for (int i = 1; i < escape_grant.size(); i++)
        if (escape_grant[i] != escape_grant[i - 1] + 1)
          gaps++;
      if (gaps != 0)
        fail($sformatf("DR-35: SM %0d's escape stream to SM %0d had %0d gaps, the case was not made", streamer,
                       target, gaps));

      // The first four wait in the head buffer and the atomic in the SRAM. Output 0 is free of
      // escape offers from the edge after the last escape grant, L + 1, and the four heads go at
      // L + 1 to L + 4, one per edge. The first pop lets the atomic be read, so it reaches the
      // queue three edges later, at L + 4, and is granted at L + 5 with SM 2's response credits
      // untouched.
      last = escape_grant[$];
      bound = last + 5;
      if (normal_grant.size() != 5)
        fail($sformatf("DR-35: %0d of SM %0d's 5 normal requests to SM %0d granted by edge %0d (limit %0d)",
                       normal_grant.size(), waiter, target, edge_now - 2, bound));
      foreach (normal_grant[i])
        if (normal_grant[i] <= last)
          fail($sformatf("DR-35: SM %0d's normal request %0d to SM %0d granted at edge %0d, during the escape stream (edges %0d to %0d)",
                         waiter, i, target, normal_grant[i], escape_grant[0], last));
        else if (normal_grant[i] > bound)
          fail($sformatf("DR-35: SM %0d's normal request %0d to SM %0d granted at edge %0d, limit %0d after the stream ended at %0d",
                         waiter, i, target, normal_grant[i], bound, last));
      if (normal_grant.size() == 5)
        $display("DR-35: escape stream to SM %0d granted from edge %0d to %0d, SM %0d's five normal requests at %0d to %0d (limit %0d)",
                 target, escape_grant[0], last, waiter, normal_grant[0], normal_grant[4], bound);
    end
    wait_idle(200, "DR-35 escape stream");
  endtask

  // The twin of DR-29 in the response class, which has no claim. SM 6 streams escape responses to
  // SM 0 while SM 4's ordinary response and SM 3's atomic result, both on normal, wait for output 0.
  task automatic escape_responses_ahead(int length);
    int streamer = 6;
    int target = 0;
    int waited = 0;
    int seen [2];
    int last;
    int bound;
    int gaps = 0;
    int escape_grant [$];
    int normal_grant [$];

    // SM 0's atomic to SM 3 leaves a reservation, and SM 3 holds its result back
    results_on = 1'b0;
    push_direct(0, target, 3, 1, 0, 1'b1);
    wait_idle(40, "DR-29 reservation");
    if (reservation[target * 2] != 1)
      fail($sformatf("DR-29: SM %0d holds %0d normal reservations, the case was not made", target,
                     reservation[target * 2]));

    repeat (length)
      push_direct(1, streamer, target, 1, 1);

    while ((normal_grant.size() < 2 || escape_grant.size() < length) && waited < length + 100) begin
      if (waited == 20) begin
        push_direct(1, 4, target, 1, 0);
        push_direct(1, 3, target, 1, 0, 1'b1);
      end
      seen[0] = port_delivered[1][target][0];
      seen[1] = port_delivered[1][target][1];
      cycles(1);
      waited++;
      if (port_delivered[1][target][0] != seen[0])
        normal_grant.push_back(edge_now - 2);
      if (port_delivered[1][target][1] != seen[1])
        escape_grant.push_back(edge_now - 2);
    end

    if (escape_grant.size() != length || escape_grant[0] + 30 > escape_grant[$]) begin
      fail($sformatf("DR-29: %0d of %0d escape responses to SM %0d granted, the case was not made",
                     escape_grant.size(), length, target));
    end else begin
      for (int i = 1; i < escape_grant.size(); i++)
        if (escape_grant[i] != escape_grant[i - 1] + 1)
          gaps++;
      if (gaps != 0)
        fail($sformatf("DR-29: SM %0d's escape responses to SM %0d had %0d gaps, the case was not made", streamer,
                       target, gaps));

      // Both wait at their heads with what they need, the response with credits of (0, normal)
      // and the result with its reservation. From L + 1 no escape offer is at output 0, and round
      // robin takes the two at L + 1 and L + 2.
      last = escape_grant[$];
      bound = last + 2;
      if (normal_grant.size() != 2)
        fail($sformatf("DR-29: %0d of 2 normal responses to SM %0d granted by edge %0d (limit %0d)",
                       normal_grant.size(), target, edge_now - 2, bound));
      foreach (normal_grant[i])
        if (normal_grant[i] <= last)
          fail($sformatf("DR-29: normal response to SM %0d granted at edge %0d, during the escape responses (edges %0d to %0d)",
                         target, normal_grant[i], escape_grant[0], last));
        else if (normal_grant[i] > bound)
          fail($sformatf("DR-29: normal response to SM %0d granted at edge %0d, limit %0d after the escape responses ended at %0d",
                         target, normal_grant[i], bound, last));
      if (normal_grant.size() == 2)
        $display("DR-29: escape responses to SM %0d granted from edge %0d to %0d, the response and the result on normal at %0d and %0d (limit %0d)",
                 target, escape_grant[0], last, normal_grant[0], normal_grant[1], bound);
    end
    if (reservation[target * 2] != 0)
      fail($sformatf("DR-29: SM %0d's result did not take its reservation", target));
    results_on = 1'b1;
    wait_idle(200, "DR-29 escape responses");
  endtask

  // F1. SM 3 holds the normal claim on SM 2 and its atomic is grantable, SM 4 streams escape
  // requests to SM 2, and SM 3 also has escape requests for SM 6, where nothing else goes. A
  // normal claim leaves SM 3's choice to the turn, so its escape requests go at escape turns
  // while the stream lasts. The atomic goes at the first normal turn after the stream.
  task automatic escape_beside_claim(int length);
    int claimant = 3;
    int target = 2;
    int streamer = 4;
    int other = 6;
    int normal = ci(0, target, 0);
    int atomic_queue = si(0, claimant, target, 0);
    int side_queue = si(0, claimant, other, 1);
    int side_length = length + 100;
    int added = -1;
    int remaining;
    int waited = 0;
    int accepted;
    int side_entered = -1;
    int usable;
    int last;
    int grant;
    int expected;
    int previous;
    int gaps = 0;
    int longest = 0;
    int mismatch = -1;
    int seen [2];
    int stream_grant [$];
    int side_grant [$];

    axi_write(ESC_SIZE, 16);
    axi_write(REQ_CREDIT_NORMAL, 2);
    core_reset(2);
    set_sinks(1, 1);

    // SM 1 takes both normal entries of SM 2, and SM 2 keeps them
    sink_hold[normal] = 1'b1;
    repeat (force_credit[0])
      push_direct(0, 1, target, 1, 0);
    wait_delivered(50, "F1 normal entries of the target");
    if (owed_queue[normal].size() != force_credit[0])
      fail($sformatf("F1: SM %0d keeps %0d of %0d normal entries, the case was not made", target,
                     owed_queue[normal].size(), force_credit[0]));

    push_direct(0, claimant, target, 1, 0, 1'b1);
    watch_flit[0] = direct_queue[claimant][$].flit;
    watch_edge[0] = -1;
    while (scoreboard[atomic_queue].size() == 0 && waited < 20) begin
      cycles(1);
      waited++;
    end
    accepted = edge_now;
    if (scoreboard[atomic_queue].size() > 0)
      accepted = int'(scoreboard[atomic_queue][0].accepted);
    else
      fail($sformatf("F1: SM %0d's atomic to SM %0d did not enter, the case was not made", claimant, target));

    // The atomic claims SM 2 at accepted + 8, before the first escape head of either stream. The
    // first escape request to reach SM 2 frees one normal entry, so the atomic is grantable from
    // early in the stream.
    while (edge_now < accepted + 5)
      cycles(1);
    escape_frees = target;
    repeat (length)
      push_direct(0, streamer, target, 1, 1);
    repeat (side_length)
      push_direct(0, claimant, other, 1, 1);

    waited = 0;
    while ((watch_edge[0] < 0 || stream_grant.size() < length) && waited < length + 200) begin
      seen[0] = port_delivered[0][target][1];
      seen[1] = port_delivered[0][other][1];
      if (side_entered < 0 && scoreboard[side_queue].size() > 0)
        side_entered = int'(scoreboard[side_queue][0].accepted);
      cycles(1);
      waited++;
      if (port_delivered[0][target][1] != seen[0])
        stream_grant.push_back(edge_now - 2);
      if (port_delivered[0][other][1] != seen[1])
        side_grant.push_back(edge_now - 2);

      // Once the first stream grant fixes the last, the stream is lengthened so that the edge
      // after it is an escape turn, at which the atomic must not be offered
      if (stream_grant.size() == 1 && added < 0) begin
        added = 0;
        while (!escape_turn(stream_grant[0] + length + added))
          added++;
        repeat (added)
          push_direct(0, streamer, target, 1, 1);
        length += added;
      end
    end
    remaining = scoreboard[side_queue].size();

    if (stream_grant.size() != length || side_entered < 0) begin
      fail($sformatf("F1: %0d of %0d escape requests from SM %0d to SM %0d granted, SM %0d's first escape request entered at edge %0d, the case was not made",
                     stream_grant.size(), length, streamer, target, claimant, side_entered));
    end else begin
      for (int i = 1; i < stream_grant.size(); i++)
        if (stream_grant[i] != stream_grant[i - 1] + 1)
          gaps++;
      last = stream_grant[$];
      usable = last_credit_edge[normal] + 2;
      if (gaps != 0)
        fail($sformatf("F1: SM %0d's escape stream to SM %0d had %0d gaps, the case was not made", streamer, target,
                       gaps));
      if (usable + 40 > last)
        fail($sformatf("F1: SM %0d's normal credit usable from edge %0d, stream ends at %0d, the case was not made",
                       target, usable, last));
      if (side_grant.size() == 0 || remaining == 0)
        fail($sformatf("F1: SM %0d's escape requests to SM %0d ran out before the atomic's grant, the case was not made",
                       claimant, other));
      if (!escape_turn(last + 1))
        fail($sformatf("F1: the edge after the stream, %0d, is a normal turn, the case was not made", last + 1));

      // SM 3's escape head for SM 6 is always grantable, with 8 credits over a loop of 6 edges,
      // and it is the only offer at output 6. It reaches its head 3 edges after it enters and
      // goes at the first escape turn from the edge after. A run of normal turns is at most 15
      // edges long, so each grant follows the previous one within 16 edges.
      previous = side_entered + 3;
      foreach (side_grant[i]) begin
        if (side_grant[i] > last)
          break;
        if (side_grant[i] - previous > longest)
          longest = side_grant[i] - previous;
        previous = side_grant[i];
      end
      if (last + 1 - previous > longest)
        longest = last + 1 - previous;
      if (longest > 16)
        fail($sformatf("F1: SM %0d's escape requests to SM %0d waited %0d edges for a grant while SM %0d's escape stream to SM %0d lasted (edges %0d to %0d, limit 16)",
                       claimant, other, longest, streamer, target, stream_grant[0], last));

      // With the atomic grantable as well, SM 3 offers the VC of the turn, so its grants at
      // SM 6 fall on the escape turns and only there
      for (int e = usable + 1; e <= last && mismatch < 0; e++) begin
        bit granted = 1'b0;
        foreach (side_grant[i])
          if (side_grant[i] == e)
            granted = 1'b1;
        if (granted != escape_turn(e))
          mismatch = e;
      end
      if (mismatch >= 0 && escape_turn(mismatch))
        fail($sformatf("F1: SM %0d's escape request to SM %0d not granted at edge %0d, an escape turn, with its claimed atomic grantable",
                       claimant, other, mismatch));
      else if (mismatch >= 0)
        fail($sformatf("F1: SM %0d's escape request to SM %0d granted at edge %0d, a normal turn, with its claimed atomic grantable",
                       claimant, other, mismatch));

      // SM 3 keeps an escape head for SM 6 after the stream, so it offers the atomic only at
      // normal turns, and it wins at the first of them from L + 1
      expected = last + 1;
      while (escape_turn(expected))
        expected++;
      if (watch_edge[0] < 0) begin
        fail($sformatf("F1: SM %0d's claimed atomic to SM %0d not granted by edge %0d (expected %0d)", claimant,
                       target, edge_now - 2, expected));
      end else begin
        grant = watch_edge[0] - 2;
        if (grant != expected)
          fail($sformatf("F1: SM %0d's claimed atomic to SM %0d granted at edge %0d, expected %0d, the first normal turn after escape grants from %0d to %0d",
                         claimant, target, grant, expected, stream_grant[0], last));
        else
          $display("F1: escape stream to SM %0d from edge %0d to %0d, SM %0d's escape requests to SM %0d waited at most %0d edges (limit 16), atomic at %0d",
                   target, stream_grant[0], last, claimant, other, longest, grant);
      end
    end

    escape_frees = -1;
    sink_hold[normal] = 1'b0;
    wait_idle(800, "F1 escape beside a normal claim");
    sweep_after_claim($sformatf("F1 claim of SM %0d on SM %0d", claimant, target), 0);
  endtask

  // Normal VCs waiting on each other in a ring, drained by the escape VC
  task automatic run_cyclic();
    axi_write(REQ_CREDIT_NORMAL, 1);
    core_reset(2);
    set_sinks(1, 1);
    forward_on = 1'b1;
    max_age = 5000;
    for (int n = 0; n < 8; n++)
      repeat (160)
        push_direct(0, n, (n + 1) % 8, 1, 0);
    cycles(400);
    wait_idle(6000, "cyclic wait");
    forward_on = 1'b0;
    $display("ring: normal %0d, escape %0d requests delivered", delivered[0][0], delivered[0][1]);
    if (delivered[0][1] == 0)
      fail("the ring drained without the escape VC");
    vc_order();
    escape_under_claim(0, 2, 1, 3);
    escape_under_claim(2, 6, 1, 3);
    escape_under_claim(6, 3, 4, 5);
    escape_stream_ahead(300);
    escape_responses_ahead(300);
    escape_beside_claim(300);
  endtask

  // Random settings and traffic with atomics
  task automatic run_mix();
    logic [31:0] data;
    for (int p = 0; p < 8; p++)
      axi_write(ESC_SIZE + 12'(4 * p), $urandom_range(64, 4));
    axi_write(REQ_CREDIT_NORMAL, $urandom_range(12, 1));
    axi_write(REQ_CREDIT_ESCAPE, $urandom_range(12, 1));
    axi_write(RSP_CREDIT_NORMAL, $urandom_range(10, 2));
    axi_write(RSP_CREDIT_ESCAPE, $urandom_range(10, 2));
    core_reset($urandom_range(3, 1));
    gen_atomic = 80;
    gen_stray = 10;
    result_flip = 100;
    max_age = 3000;
    for (int phase = 0; phase < 5; phase++) begin
      set_sinks(1, $urandom_range(8, 1));
      traffic(1'b1, 1'b1, $urandom_range(1000, 300));
      gen_dest_mode = phase % 2;
      for (int n = 0; n < 8; n++)
        gen_dest[n] = (phase == 3) ? n : $urandom_range(7, 0);
      for (int i = 0; i < 6; i++) begin
        cycles($urandom_range(80, 20));
        axi_read(DELIVERED + 12'(4 * $urandom_range(15, 0)), data);
      end
    end
    drain(4000);
  endtask

  // Scan shift in mid-traffic. Open clock gates load whatever their banks see, so nothing of the
  // block's state is kept. The sign-off bench runs without the RTL's assertions, so a shift that
  // trips them fails only in the simulator runs that evaluate them, which take every run on the RTL.
  task automatic run_scan();
    int length;
    int resets [2];
    int first;
    int moved;
    for (int p = 0; p < 8; p++)
      axi_write(ESC_SIZE + 12'(4 * p), 40);
    axi_write(REQ_CREDIT_NORMAL, 5);
    axi_write(RSP_CREDIT_ESCAPE, 3);
    core_reset(2);
    set_sinks(1, 4);
    gen_atomic = 50;
    max_age = 1500;
    traffic(1'b1, 1'b1, 800);
    for (int shift = 0; shift < 2; shift++) begin
      cycles($urandom_range(400, 200));
      write_wait();
      read_wait();
      length = (shift == 0) ? $urandom_range(1500, 200) : 200;
      resets = '{core_resets, cfg_resets};
      shift_left = length;
      first = edge_now + 2;
      while (shift_left > 0 || scan_en || !rst_core_n)
        cycles(1);
      cycles(1);
      if (core_resets != resets[0] + 1 || cfg_resets != resets[1] + 1)
        fail($sformatf("scan shift of %0d cycles: %0d core and %0d configuration resets after it, the case was not made",
                       length, core_resets - resets[0], cfg_resets - resets[1]));

      // Both resets put the registers back, and traffic runs on the defaults
      moved = count_sum(0) + count_sum(1);
      check_defaults();
      cycles(300);
      if (count_sum(0) + count_sum(1) == moved)
        fail($sformatf("scan shift of %0d cycles: no flit delivered after it", length));
      $display("scan shift from clk_core edge %0d to %0d, then both resets: %0d flits delivered in the next %0d cycles",
               first, first + length - 1, count_sum(0) + count_sum(1) - moved, edge_now - core_release_edge);
      axi_write(REQ_CREDIT_NORMAL, 3);
      axi_write(ESC_SIZE + 12'h0C, 64);
      core_reset(2);
    end
    cycles(300);
  endtask
