// Outputs registered at the edge just passed are judged at the falling edge, and inputs
// for the next edge are driven there

  function automatic int choose_vc(int c, int n, int policy, int vc);
    if (policy == 0) begin
      if (sm_credit[ci(c, n, 0)] > 0)
        return 0;
      if (sm_credit[ci(c, n, 1)] > 0)
        return 1;
      return -1;
    end
    if (policy == 1)
      return (sm_credit[ci(c, n, vc)] > 0) ? vc : -1;
    return vc;
  endfunction

  function automatic void new_generated_flit(int c, int n);
    int destination;
    bit atomic;
    if (gen_dest_mode == 0)
      destination = $urandom_range(7, 0);
    else
      destination = gen_dest[n];
    atomic = $urandom_range(999, 0) < (c ? gen_stray : gen_atomic);
    gen_flit[c * 8 + n] = make_flit(n, destination, atomic, 1'b0);
    gen_full[c * 8 + n] = 1'b1;
  endfunction

  // Traffic of one SM and class for the next edge
  function automatic void source_step(int c, int n);
    int s;
    int v;
    int from;
    item_t it;

    s = c * 8 + n;
    drive_valid[s] = 1'b0;
    drive_drop[s] = 1'b0;
    drive_owed[s] = 1'b0;
    v = -1;
    from = 0;
    if (c == 1 && result_queue[n].size() > 0) begin
      it = result_queue[n][0];
      v = choose_vc(1, n, 1, int'(it.vc));
      if (v >= 0)
        from = 1;
    end
    if (from == 0 && c == 0 && forward_queue[n].size() > 0) begin
      it = forward_queue[n][0];
      v = choose_vc(0, n, 0, 0);
      if (v >= 0)
        from = 2;
    end
    if (from == 0 && direct_queue[s].size() > 0) begin
      it = direct_queue[s][0];
      v = choose_vc(c, n, int'(it.policy), int'(it.vc));
      if (v >= 0)
        from = 3;
    end else if (from == 0 && gen_on[c] && gen_sources[c][n]) begin
      if (!gen_full[s] && $urandom_range(999, 0) < gen_load[c])
        new_generated_flit(c, n);
      if (gen_full[s]) begin
        it.flit = gen_flit[s];
        it.policy = 2'(gen_policy[c]);
        it.vc = 1'(gen_vc[c]);
        it.owed = 1'b0;
        it.owed_port = '0;
        it.owed_vc = 1'b0;
        v = choose_vc(c, n, int'(it.policy), int'(it.vc));
        if (v >= 0)
          from = 4;
      end
    end
    if (from == 0)
      return;

    case (from)
      1: void'(result_queue[n].pop_front());
      2: void'(forward_queue[n].pop_front());
      3: void'(direct_queue[s].pop_front());
      default: gen_full[s] = 1'b0;
    endcase
    drive_valid[s] = 1'b1;
    drive_vc[s] = 1'(v);
    drive_flit[s] = it.flit;
    drive_flit[s][53] = 1'(v);
    drive_flit[s][47:32] = 16'(sequence_number[s]);
    sequence_number[s]++;
    drive_owed[s] = it.owed;
    drive_owed_port[s] = int'(it.owed_port);
    drive_owed_vc[s] = it.owed_vc;
    if (it.policy == 2'd2 && sm_credit[ci(c, n, v)] == 0)
      drive_drop[s] = 1'b1;
    else
      sm_credit[ci(c, n, v)]--;
  endfunction

  // Flits driven for edge t entered the input registers at t
  function automatic void commit_accepts(int t);
    int k;
    int n;
    int c;
    for (int s = 0; s < 16; s++) begin
      if (!drive_valid[s] || drive_drop[s])
        continue;
      c = s / 8;
      n = s % 8;
      k = ci(c, n, int'(drive_vc[s]));
      scoreboard[si(c, n, int'(drive_flit[s][63:61]), int'(drive_vc[s]))].push_back({drive_flit[s], 32'(t)});
      scoreboard_total++;
      accept_total[k]++;
      counter[n * 2 + c]++;
      if (strict_credit[c])
        timing_queue[k].push_back(t);
      if (drive_owed[s])
        owed_queue[ci(0, drive_owed_port[s], int'(drive_owed_vc[s]))].push_back(t + sink_delay_min[0]);
    end
  endfunction

  function automatic void drive_west();
    logic [7:0] valid [2];
    logic [7:0] vc [2];
    logic [511:0] flits [2];
    for (int c = 0; c < 2; c++) begin
      valid[c] = '0;
      vc[c] = '0;
      flits[c] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                  $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int n = 0; n < 8; n++) begin
        if (drive_valid[c * 8 + n]) begin
          valid[c][n] = 1'b1;
          vc[c][n] = drive_vc[c * 8 + n];
          flits[c][64 * n +: 64] = drive_flit[c * 8 + n];
        end else
          vc[c][n] = 1'($urandom);
      end
    end
    west_req_valid = valid[0];
    west_req_vc = vc[0];
    west_req_flit = flits[0];
    west_rsp_valid = valid[1];
    west_rsp_vc = vc[1];
    west_rsp_flit = flits[1];
  endfunction

  // Junk on every port while the pin is low, none of which may be accepted
  function automatic void drive_junk();
    for (int s = 0; s < 16; s++) begin
      drive_valid[s] = junk_in_reset;
      drive_drop[s] = 1'b1;
      drive_owed[s] = 1'b0;
      drive_vc[s] = 1'($urandom);
      drive_flit[s] = {$urandom, $urandom};
    end
    drive_west();
    for (int s = 0; s < 16; s++)
      drive_valid[s] = 1'b0;
  endfunction

  function automatic void drive_east_credits(int next_edge);
    logic [31:0] pulses;
    pulses = '0;
    for (int k = 0; k < 32; k++) begin
      if (sink_release[k] > 0 && owed_queue[k].size() > 0) begin
        void'(owed_queue[k].pop_front());
        sink_release[k]--;
        pulses[k] = 1'b1;
      end else if (!sink_hold[k] && owed_queue[k].size() > 0 && owed_queue[k][0] <= next_edge) begin
        void'(owed_queue[k].pop_front());
        pulses[k] = 1'b1;
      end else if (sink_seed[k] > 0) begin
        sink_seed[k]--;
        pulses[k] = 1'b1;
      end
      if (pulses[k]) begin
        mirror_queue[k].push_back(next_edge + 4);
        last_credit_edge[k] = next_edge;
      end
    end
    east_req_credit = pulses[15:0];
    east_rsp_credit = pulses[31:16];
  endfunction

  // Everything in flight is lost at a core reset
  function automatic void flush_core(int t);
    for (int q = 0; q < 256; q++)
      scoreboard[q].delete();
    scoreboard_total = 0;
    for (int k = 0; k < 32; k++) begin
      owed_queue[k].delete();
      mirror_queue[k].delete();
      timing_queue[k].delete();
      sink_release[k] = 0;
      credit_pending[k] = 0;
      credit_total[k] = 0;
      accept_total[k] = 0;
      deliver_total[k] = 0;
      for (int r = 0; r < 8; r++) begin
        accept_ring[r][k] = 0;
        credit_ring[r][k] = 0;
      end
    end
    for (int n = 0; n < 8; n++) begin
      result_queue[n].delete();
      forward_queue[n].delete();
    end
    for (int s = 0; s < 16; s++) begin
      gen_full[s] = 1'b0;
      reservation[s] = 0;
    end
    if (core_reset_edge != t - 1)
      for (int i = 0; i < 35; i++)
        counter_at_reset[i] = counter[i];
    for (int i = 0; i < 35; i++) begin
      counter[i] = 0;
      clear_low[i] = 0;
      clear_high[i] = 0;
    end
    protocol_errors = 0;
    rsp_credit_recent = '0;
    rsp_credit_due = '0;
    core_reset_edge = t;
    core_checking = 1'b1;
  endfunction

  // Working copies load while the core's reset register is low
  function automatic void load_copies();
    for (int p = 0; p < 8; p++)
      force_esc[p] = reg_esc[p];
    for (int k = 0; k < 4; k++)
      force_credit[k] = reg_credit[k];
    for (int n = 0; n < 8; n++) begin
      sm_init[ci(0, n, 0)] = 128 - force_esc[n];
      sm_init[ci(0, n, 1)] = force_esc[n];
      sm_init[ci(1, n, 0)] = rsp_depth;
      sm_init[ci(1, n, 1)] = rsp_depth;
      for (int v = 0; v < 2; v++) begin
        mirror_count[ci(0, n, v)] = force_credit[v];
        mirror_count[ci(1, n, v)] = force_credit[2 + v];
      end
    end
    for (int k = 0; k < 32; k++)
      sm_credit[k] = sm_init[k];
  endfunction

  // Scan shift. The SM models, the master and every check wait, and both reset pins are low for
  // the last three shift edges. When shift ends the pins stay low and the resets run on, so the
  // block and the bench's models are both reset before traffic starts again.
  function automatic void shift_step();
    if (shift_left > 0) begin
      scan_en = 1'b1;
      cfg_at_core_rate = 1'b1;
      rst_core_n = (shift_left > 3);
      rst_cfg_n = (shift_left > 3);
      shift_left--;
    end else begin
      scan_en = 1'b0;
      cfg_at_core_rate = 1'b0;
      core_reset_left = 8;
      cfg_reset_left = 2;
    end
    core_checking = 1'b0;
    cfg_checking = 1'b0;
    scan_in = 16'($urandom);
    for (int s = 0; s < 16; s++)
      drive_valid[s] = 1'b0;
    drive_west();
    east_req_credit = '0;
    east_rsp_credit = '0;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  endfunction

  always @(negedge clk_core) begin
    edge_now++;
    if (shift_left > 0 || scan_en)
      shift_step();
    else
      edge_step();
  end

  task automatic edge_step();
    bit core_pin;
    core_pin = rst_core_n;

    // SM counters take the west credits loaded at the edge before
    if (core_pin)
      count_west_credits();

    // Outputs of this edge. Those loaded at the edge that first samples the pin low must be
    // quiet as well, since only the pin term stops them there.
    if (core_checking && (!core_pin_prev || !core_pin))
      check_quiet_outputs();
    else if (core_checking) begin
      take_west_credits(edge_now);
      take_deliveries(edge_now);
      check_response_credits();
    end
    if (core_pin)
      commit_accepts(edge_now);
    for (int k = 0; k < 32; k++) begin
      accept_ring[ring(edge_now)][k] = accept_total[k];
      credit_ring[ring(edge_now)][k] = credit_total[k];
    end
    if (core_pin_prev && core_pin) begin
      counter[32]++;
      counter[33]++;
    end
    if (edge_now == clear_edge + 3)
      for (int i = 0; i < 35; i++)
        clear_high[i] = counter[i];
    for (int i = 0; i < 35; i++)
      counter_ring[ring(edge_now)][i] = counter[i];
    if (!core_pin)
      flush_core(edge_now);
    if (edge_now % 16 == 0)
      scan_ages(edge_now);

    // Configuration side
    if (clk_cfg)
      cfg_step();

    // Copies taken at the next edge
    if (!core_pin)
      load_copies();

    // Core reset pin for the next edge
    if (core_reset_left > 0) begin
      rst_core_n = 1'b0;
      core_reset_left--;
    end else begin
      if (!rst_core_n) begin
        core_release_edge = edge_now + 1;
        core_resets++;
      end
      rst_core_n = 1'b1;
    end

    // SM traffic and credits for the next edge
    if (!rst_core_n) begin
      drive_junk();
      east_req_credit = '0;
      east_rsp_credit = '0;
    end else begin
      first_cycle_sent = 0;
      for (int c = 0; c < 2; c++)
        for (int n = 0; n < 8; n++) begin
          source_step(c, n);
          first_cycle_sent += drive_valid[c * 8 + n];
        end
      if (core_release_edge == edge_now + 1)
        sent_at_release = first_cycle_sent;
      drive_west();
      drive_east_credits(edge_now + 1);
    end
    core_pin_prev = core_pin;
  endtask
