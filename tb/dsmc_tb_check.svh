// Output checks, once per clk_core edge

  function automatic void check_quiet_outputs();
    if (west_req_credit !== '0 || west_rsp_credit !== '0)
      fail($sformatf("west credits %h %h while the core is in reset", west_req_credit, west_rsp_credit));
    if (east_req_valid !== '0 || east_rsp_valid !== '0)
      fail($sformatf("east valids %h %h while the core is in reset", east_req_valid, east_rsp_valid));
  endfunction

  // The SM counters are registers, so a credit loaded at edge t is counted at t+1 and can
  // send a flit for t+2 at the earliest
  function automatic void count_west_credits();
    for (int k = 0; k < 32; k++) begin
      sm_credit[k] += credit_pending[k];
      credit_pending[k] = 0;
    end
  endfunction

  // One pulse is one credit, never more than were taken and never before the entry could have
  // been freed. A request credit comes 3 edges after its flit entered an idle slice, and a
  // response credit 2 edges after it, with the grant.
  function automatic void take_west_credits(int t);
    logic [15:0] pulses;
    int k;
    int earliest;
    for (int c = 0; c < 2; c++) begin
      pulses = c ? west_rsp_credit : west_req_credit;
      earliest = c ? 2 : 3;
      for (int b = 0; b < 16; b++) begin
        k = c * 16 + b;
        if (pulses[b] === 1'b1) begin
          credit_pending[k]++;
          credit_total[k]++;
          last_west_credit[k] = t;
          if (sm_credit[k] + credit_pending[k] > sm_init[k])
            fail($sformatf("SM %0d class %0d vc %0d: credit returned that was not taken (%0d of %0d)",
                           b / 2, c, b % 2, sm_credit[k] + credit_pending[k], sm_init[k]));
          if (credit_total[k] > accept_ring[ring(t - earliest)][k])
            fail($sformatf("SM %0d class %0d vc %0d: credit %0d returned before its flit could leave",
                           b / 2, c, b % 2, credit_total[k]));
          if (strict_credit[c]) begin
            if (timing_queue[k].size() == 0)
              fail($sformatf("SM %0d class %0d vc %0d: unexpected credit", b / 2, c, b % 2));
            else begin
              int entered = timing_queue[k].pop_front();
              if (entered + earliest != t)
                fail($sformatf("SM %0d class %0d vc %0d: credit %0d cycles after the flit entered, expected %0d",
                               b / 2, c, b % 2, t - entered, earliest));
            end
          end
        end
      end
    end
  endfunction

  // One delivered flit, judged against the counts before this edge
  function automatic void deliver(int c, int p, int w, logic [63:0] f, int t, ref int take [32],
                                  ref int reserve_add [16]);
    int source;
    int sent;
    int q;
    int age;
    int expected_vc;
    bit reserved;
    int k;
    entry_t e;
    item_t result;

    source = int'(f[60:58]);
    sent = int'(f[53]);
    if (int'(f[63:61]) != p) begin
      fail($sformatf("class %0d flit %h delivered at east port %0d", c, f, p));
      return;
    end
    q = si(c, source, p, sent);
    if (scoreboard[q].size() == 0 || scoreboard[q][0].flit !== f) begin
      bit found = 1'b0;
      foreach (scoreboard[q][i])
        if (scoreboard[q][i].flit === f)
          found = 1'b1;
      if (found)
        fail($sformatf("class %0d flit %h from SM %0d to %0d delivered out of order", c, f, source, p));
      else if (scoreboard[q].size() == 0)
        fail($sformatf("class %0d flit %h at east port %0d was never sent (or sent before a reset)", c, f, p));
      else
        fail($sformatf("class %0d flit %h at east port %0d, expected %h", c, f, p, scoreboard[q][0].flit));
      return;
    end
    e = scoreboard[q].pop_front();
    scoreboard_total--;
    age = t - int'(e.accepted);
    if (max_age > 0 && age > max_age)
      fail($sformatf("class %0d flit from SM %0d to %0d took %0d cycles (limit %0d)", c, source, p, age, max_age));
    if (strict_latency[c] && age != (c ? 4 : 6))
      fail($sformatf("uncontended class %0d flit from SM %0d to %0d took %0d cycles, expected %0d", c, source,
                     p, age, c ? 4 : 6));
    if (age > latency_max[c])
      latency_max[c] = age;
    last_delivery_edge[c] = t;

    // VC and credit rules
    reserved = 1'b0;
    expected_vc = sent;
    if (c == 1 && f[57]) begin
      if (reservation[p * 2 + sent] > 0) begin
        reserved = 1'b1;
      end else if (reservation[p * 2 + 1 - sent] > 0) begin
        reserved = 1'b1;
        expected_vc = 1 - sent;
      end else begin
        protocol_errors++;
        counter[34]++;
      end
    end
    if (w != expected_vc)
      fail($sformatf("class %0d flit %h from SM %0d sent on vc %0d delivered on vc %0d, expected %0d", c, f,
                     source, sent, w, expected_vc));
    if (reserved) begin
      reservation[p * 2 + expected_vc]--;
    end else begin
      k = ci(c, p, w);
      if (mirror_count[k] < 1)
        fail($sformatf("class %0d vc %0d delivered to SM %0d with no credit", c, w, p));
      take[k]++;
    end
    if (c == 0 && f[57]) begin
      atomic_delivered++;
      k = ci(1, source, w);
      if (mirror_count[k] < 2)
        fail($sformatf("atomic from SM %0d on vc %0d granted with %0d response credits", source, w,
                       mirror_count[k]));
      take[k]++;
      reserve_add[source * 2 + w]++;
    end

    // Response credit goes back with the grant, two edges before the flit leaves
    if (c == 1) begin
      if (!rsp_credit_due[source * 2 + sent])
        fail($sformatf("response from SM %0d vc %0d delivered without its west credit two cycles before",
                       source, sent));
      rsp_credit_due[source * 2 + sent] = 1'b0;
    end
    for (int i = 0; i < 2; i++)
      if (watch_edge[i] < 0 && same_flit(f, watch_flit[i]))
        watch_edge[i] = t;

    deliver_total[ci(c, source, sent)]++;
    counter[16 + p * 2 + c]++;
    delivered[c][w]++;
    port_delivered[c][p][w]++;
    if (t >= window_start && t < window_end) begin
      window_count[c][w]++;
      port_window_count[c][p][w]++;
      source_window_count[c][source]++;
    end

    // Sink
    if (forward_on && c == 0 && w == 0 && !f[52]) begin
      item_t forward;
      forward.flit = make_flit(p, (p + 1) % 8, 1'b0, 1'b1);
      forward.policy = 2'd0;
      forward.vc = 1'b0;
      forward.owed = 1'b1;
      forward.owed_port = 3'(p);
      forward.owed_vc = 1'b0;
      forward_queue[p].push_back(forward);
    end else if (!(answer_frees && c == 0 && answer_ports[p])) begin
      owed_queue[ci(c, p, w)].push_back(t + $urandom_range(sink_delay_max[c], sink_delay_min[c]));
    end

    // SM escape_frees gives back one held normal request entry once an escape request reaches it
    if (c == 0 && w == 1 && p == escape_frees) begin
      sink_release[ci(0, p, 0)]++;
      escape_frees = -1;
    end

    // Answers in the order of the requests, on their VCs
    if (c == 0 && answer_ports[p]) begin
      result.flit = make_flit(p, source, f[57], 1'b0);
      result.policy = 2'd1;
      result.vc = 1'(w);
      result.owed = answer_frees;
      result.owed_port = 3'(p);
      result.owed_vc = 1'(w);
      result_queue[p].push_back(result);
    end else if (results_on && c == 0 && f[57]) begin
      result.flit = make_flit(p, source, 1'b1, 1'b0);
      result.policy = 2'd1;
      result.vc = ($urandom_range(999, 0) < result_flip) ? 1'(1 - w) : 1'(w);
      result.owed = 1'b0;
      result.owed_port = '0;
      result.owed_vc = 1'b0;
      result_queue[p].push_back(result);
    end
  endfunction

  function automatic void take_deliveries(int t);
    int take [32];
    int reserve_add [16];
    for (int k = 0; k < 32; k++) begin
      take[k] = 0;
      while (mirror_queue[k].size() > 0 && mirror_queue[k][0] <= t) begin
        void'(mirror_queue[k].pop_front());
        if (mirror_count[k] < 255)
          mirror_count[k]++;
      end
    end
    for (int k = 0; k < 16; k++)
      reserve_add[k] = 0;

    // Responses before requests, since a grant decides on the reservations before this edge
    for (int p = 0; p < 8; p++) begin
      if (east_rsp_valid[p] === 1'b1)
        deliver(1, p, int'(east_rsp_vc[p]), east_rsp_flit[64 * p +: 64], t, take, reserve_add);
    end
    for (int p = 0; p < 8; p++) begin
      if (east_req_valid[p] === 1'b1)
        deliver(0, p, int'(east_req_vc[p]), east_req_flit[64 * p +: 64], t, take, reserve_add);
    end
    for (int k = 0; k < 32; k++)
      mirror_count[k] -= take[k];
    for (int k = 0; k < 16; k++)
      reservation[k] += reserve_add[k];

    // A request leaves the SRAM at least 4 edges before it is delivered
    for (int k = 0; k < 16; k++)
      if (deliver_total[k] > credit_ring[ring(t - 3)][k])
        fail($sformatf("request from SM %0d vc %0d delivered before its entry was freed", k / 2, k % 2));
  endfunction

  // A west response credit at one edge means a delivery two edges later
  function automatic void check_response_credits();
    for (int b = 0; b < 16; b++)
      if (rsp_credit_due[b])
        fail($sformatf("west response credit of SM %0d vc %0d without a delivery two cycles later", b / 2,
                       b % 2));
    rsp_credit_due = rsp_credit_recent;
    rsp_credit_recent = west_rsp_credit;
  endfunction

  function automatic void scan_ages(int t);
    if (max_age == 0 || age_reported)
      return;
    for (int q = 0; q < 256; q++)
      if (scoreboard[q].size() > 0 && t - int'(scoreboard[q][0].accepted) > max_age) begin
        fail($sformatf("class %0d flit from SM %0d to %0d vc %0d waiting for over %0d cycles", q / 128,
                       (q / 16) % 8, (q / 2) % 8, q % 2, max_age));
        age_reported = 1'b1;
        return;
      end
  endfunction

  // Bits 53 and 47:32 are set as the flit is sent
  function automatic bit same_flit(logic [63:0] a, logic [63:0] b);
    return {a[63:54], a[52:48], a[31:0]} === {b[63:54], b[52:48], b[31:0]};
  endfunction

  function automatic logic [63:0] make_flit(int source, int destination, bit atomic, bit hop);
    logic [63:0] f;
    f = {$urandom, $urandom};
    f[63:61] = 3'(destination);
    f[60:58] = 3'(source);
    f[57] = atomic;
    f[52] = hop;
    return f;
  endfunction
