// Separable switch allocator for one traffic class. For each input and VC we
// keep a small queue of {destination, atomic} for the flits that the slice has
// ready, with the head in registers. Each cycle every input offers one head that
// can be granted now, the VC of this cycle's turn when both can, and every
// output takes escape offers before normal ones with round robin among inputs.
// A grant pops its queue and takes its credit at the edge at which it is registered.
// In the request class an atomic that has lost at four edges, with at most C - 2
// reservations of its input and VC outstanding, claims its output for its VC,
// and until its grant no other input's head for that output and VC can be granted. Escape offers still win every output, and only an escape
// claim changes which VC its input offers.
module dsmc_allocator #(
  parameter int CLASS = 0,
  parameter int RSP_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  push_valid,
  input  logic [7:0]  push_vc,
  input  logic [23:0] push_dest,
  input  logic [7:0]  push_atomic,
  input  logic [15:0] count_ok,
  input  logic [15:0] atomic_ok,
  input  logic [15:0] reserved,
  input  logic [15:0] few_reserved,
  input  logic [15:0] hold,
  input  logic [15:0] claim_hold,
  input  logic [7:0]  sender_claimed,
  output logic [15:0] head_atomic,
  output logic [15:0] head_atomic_ready,
  output logic [15:0] claimed_heads,
  output logic [7:0]  claimed_outputs,
  output logic [15:0] count_take,
  output logic [15:0] atomic_take,
  output logic [15:0] reserve_use,
  output logic [7:0]  protocol_error,
  output logic        credit_wait,
  output logic [7:0]  in_win_valid,
  output logic [7:0]  in_win_vc,
  output logic [7:0]  in_grant_valid,
  output logic [7:0]  in_grant_vc,
  output logic [7:0]  out_grant_valid,
  output logic [23:0] out_grant_input,
  output logic [7:0]  out_grant_vc
);

  // The response queue mirrors a VC buffer of RSP_DEPTH flits, so it needs
  // that many entries. Request queues mirror the four-flit head buffer.
  localparam int DEPTH = (CLASS == 1) ? RSP_DEPTH : 4;

  // Lowest set bit of a request vector
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int j = 1; j < 8; j++) begin
      below[j] = below[j - 1] | bits[j - 1];
    end
    return bits & ~below;
  endfunction

  // Round robin starting after the last winner
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] after_last;
    logic [7:0] masked;
    after_last = 8'hfe << last;
    masked = request & after_last;
    if (|masked) begin
      return lowest(masked);
    end
    return lowest(request);
  endfunction

  function automatic logic [2:0] index_of(input logic [7:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int j = 0; j < 8; j++) begin
      if (one_hot[j]) begin
        index = index | 3'(j);
      end
    end
    return index;
  endfunction

  logic [15:0] pop;
  logic [15:0] won [8];
  logic [7:0]  any_escape;
  logic [7:0]  any_normal;
  logic [15:0] head_valid;
  logic [15:0] head_is_atomic;
  logic [7:0]  head_target [16];
  logic [7:0]  offer_normal;
  logic [7:0]  offer_escape;
  logic [15:0] turn_lfsr;
  logic        escape_turn;

  // Queues, one per input and VC
  for (genvar q = 0; q < 16; q++) begin : queue
    localparam int INPUT = q / 2;
    localparam int VC = q % 2;

    logic                  push;
    logic [3:0]            incoming;
    logic                  enable;
    logic                  gated_clk;
    logic [DEPTH-1:0]      filled;
    logic [DEPTH:0]        occupied;
    logic [DEPTH-1:0][3:0] entries;
    logic [DEPTH:0][3:0]   stack;
    logic [DEPTH-1:0][3:0] kept;
    logic [DEPTH-1:0][3:0] popped;
    logic [DEPTH-1:0]      filled_kept;
    logic [DEPTH-1:0]      filled_popped;

    assign push = push_valid[INPUT] & (push_vc[INPUT] == 1'(VC));
    assign incoming = {push_dest[3*INPUT +: 3], push_atomic[INPUT]};
    assign enable = push | pop[q] | ~rst_n;

    dsmc_clock_gate gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    // A push writes every empty slot and only the lowest one becomes filled,
    // which saves decoding the tail position.
    assign occupied = {1'b0, filled};
    assign stack = {incoming, entries};

    always_comb begin
      for (int k = 0; k < DEPTH; k++) begin
        kept[k] = (push && !occupied[k]) ? incoming : stack[k];
        popped[k] = (push && !occupied[k + 1]) ? incoming : stack[k + 1];
      end
    end

    assign filled_kept = push ? {filled[DEPTH-2:0], 1'b1} : filled;
    assign filled_popped = push ? filled : filled >> 1;

    // The grant arrives late and only selects between the two outcomes
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        filled <= '0;
      end else begin
        filled <= pop[q] ? filled_popped : filled_kept;
      end
    end

    always_ff @(posedge gated_clk) begin
      entries <= pop[q] ? popped : kept;
    end

    assign head_valid[q] = filled[0];
    assign head_target[q] = 8'b1 << entries[0][3:1];
    assign head_is_atomic[q] = entries[0][0];

    // The reset register can start high from random values, so this begins at the second edge
    push_when_full : assert property (@(posedge clk) disable iff (scan_en) 1'b1 |=> !rst_n || !(push && filled[DEPTH-1]));
    pop_when_empty : assert property (@(posedge clk) disable iff (!rst_n || scan_en) !(pop[q] && !filled[0]));
  end

  // Credit state by VC, one bit per destination
  logic [7:0] count_ok_of [2];
  logic [7:0] ordinary_ok_of [2];
  logic [7:0] any_reserved;

  for (genvar d = 0; d < 8; d++) begin : destination
    assign count_ok_of[0][d] = count_ok[2*d];
    assign count_ok_of[1][d] = count_ok[2*d + 1];
    assign ordinary_ok_of[0][d] = count_ok[2*d] & !hold[2*d];
    assign ordinary_ok_of[1][d] = count_ok[2*d + 1] & !hold[2*d + 1];
    assign any_reserved[d] = reserved[2*d] | reserved[2*d + 1];
  end

  // Which heads can be granted now
  logic [15:0] ready;
  logic [7:0]  escape_claim_held;
  logic [15:0] claim_held;
  logic [7:0]  claim_valid;

  if (CLASS == 0) begin : request_heads
    localparam int CLAIM_AFTER = 4;

    logic [2:0]  wait_count [16];
    logic [15:0] waited_out;
    logic [7:0]  claim_owner [8];
    logic [7:0]  claim_escape;
    logic [7:0]  owned_by [8];
    logic [7:0]  owned_on [8][2];
    logic [7:0]  blocked_for_input [8][2];
    logic [7:0]  picked_normal_by [8];
    logic [7:0]  picked_escape_by [8];
    logic [7:0]  picked_normal;
    logic [7:0]  picked_escape;
    logic [15:0] wants_claim;
    logic [7:0]  same_target;
    logic [7:0]  ask_normal;
    logic [7:0]  ask_escape;
    logic [7:0]  last_pick_escape;
    logic [7:0]  claim_chosen [8];
    logic [7:0]  chosen_escape;

    // Wait counts, held at CLAIM_AFTER until the atomic's pop
    for (genvar q = 0; q < 16; q++) begin : wait_counter
      logic [2:0] counted;

      assign waited_out[q] = wait_count[q] == 3'(CLAIM_AFTER);
      assign counted = waited_out[q] ? wait_count[q] : wait_count[q] + 3'd1;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          wait_count[q] <= '0;
        end else if (head_valid[q] && head_is_atomic[q] && !pop[q]) begin
          wait_count[q] <= counted;
        end else begin
          wait_count[q] <= '0;
        end
      end
    end

    // Owners and masks, from the claim registers. The owner is kept one-hot so
    // that every mask bit is a single gate.
    for (genvar i = 0; i < 8; i++) begin : claimant
      for (genvar d = 0; d < 8; d++) begin : by_output
        assign owned_by[i][d] = claim_valid[d] & claim_owner[d][i];
      end

      assign owned_on[i][0] = owned_by[i] & ~claim_escape;
      assign owned_on[i][1] = owned_by[i] & claim_escape;
      assign blocked_for_input[i][0] = claim_valid & ~claim_escape & ~owned_by[i];
      assign blocked_for_input[i][1] = claim_valid & claim_escape & ~owned_by[i];
      assign claim_held[2*i] = |owned_on[i][0];
      assign claim_held[2*i + 1] = |owned_on[i][1];
      assign escape_claim_held[i] = claim_held[2*i + 1];

      // Each VC asks while it has no claim of its own and its earlier results
      // cannot be what keeps the atomic back. With more than C - 2 reserved the
      // response counter reaches 2 only by a result, which may take without
      // bound, and a claim would keep the target from every other input as long.
      // When both VCs ask for one output, the VC of the last pick steps aside,
      // so neither VC can keep the other from ever asking there.
      assign wants_claim[2*i] = waited_out[2*i] & !claim_held[2*i] & few_reserved[2*i];
      assign wants_claim[2*i + 1] = waited_out[2*i + 1] & !claim_held[2*i + 1] & few_reserved[2*i + 1];
      assign same_target[i] = |(head_target[2*i] & head_target[2*i + 1]);
      assign ask_normal[i] = wants_claim[2*i] & !(wants_claim[2*i + 1] & same_target[i] & !last_pick_escape[i]);
      assign ask_escape[i] = wants_claim[2*i + 1] & !(wants_claim[2*i] & same_target[i] & last_pick_escape[i]);

      // An atomic granted as it is picked takes no claim but still counts, or
      // its VC could keep the other from asking. Picks on both VCs at one edge
      // leave the value alone.
      for (genvar d = 0; d < 8; d++) begin : pick
        assign picked_normal_by[i][d] = !claim_valid[d] & claim_chosen[d][i] & !chosen_escape[d];
        assign picked_escape_by[i][d] = !claim_valid[d] & claim_chosen[d][i] & chosen_escape[d];
      end

      assign picked_normal[i] = |picked_normal_by[i];
      assign picked_escape[i] = |picked_escape_by[i];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          last_pick_escape[i] <= 1'b1;
        end else if (picked_normal[i] != picked_escape[i]) begin
          last_pick_escape[i] <= picked_escape[i];
        end
      end

      one_normal_claim_per_input : assert property (@(posedge clk) disable iff (scan_en) 1'b1 |=> !rst_n || $onehot0(owned_on[i][0]));
      one_escape_claim_per_input : assert property (@(posedge clk) disable iff (scan_en) 1'b1 |=> !rst_n || $onehot0(owned_on[i][1]));
      one_vc_asks_per_output : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
        !(ask_normal[i] && ask_escape[i] && same_target[i]));
    end

    // Claims, one per output
    // The owner field is also the round robin pointer, so it resets to input 7.
    // An asker that wins its output at the edge at which it would take the
    // claim takes none, because nothing would be left to release it.
    for (genvar d = 0; d < 8; d++) begin : claim
      logic [7:0]  asking_normal;
      logic [7:0]  asking_escape;
      logic [7:0]  asking;
      logic [7:0]  chosen;
      logic [15:0] chosen_queue;
      logic [3:0]  owner;
      logic        chosen_won;
      logic        owner_won;
      logic        owner_turn;

      for (genvar i = 0; i < 8; i++) begin : by_input
        assign asking_normal[i] = ask_normal[i] & head_target[2*i][d];
        assign asking_escape[i] = ask_escape[i] & head_target[2*i + 1][d];
        assign chosen_queue[2*i] = chosen[i] & asking_normal[i];
        assign chosen_queue[2*i + 1] = chosen[i] & asking_escape[i];
      end

      assign asking = asking_normal | asking_escape;
      assign chosen = round_robin(asking, index_of(claim_owner[d]));
      assign claim_chosen[d] = chosen;
      assign chosen_escape[d] = |(chosen & asking_escape);
      assign owner = {index_of(claim_owner[d]), claim_escape[d]};
      assign chosen_won = |(won[d] & chosen_queue);

      // Only the owner can win a claimed output on the claimed VC, so a grant
      // there on that VC is the owner's. This takes the release from before
      // the round robin.
      assign owner_won = claim_escape[d] ? any_escape[d] : any_normal[d] & !any_escape[d];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          claim_valid[d] <= 1'b0;
        end else if (claim_valid[d]) begin
          claim_valid[d] <= !owner_won;
        end else begin
          claim_valid[d] <= |asking & !chosen_won;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          claim_owner[d] <= 8'h80;
          claim_escape[d] <= 1'b0;
        end else if (!claim_valid[d] && |asking) begin
          claim_owner[d] <= chosen;
          claim_escape[d] <= chosen_escape[d];
        end
      end

      // The owner's atomic is offered when it is ready, unless its input's
      // escape head is ready too and goes first
      assign owner_turn = claim_escape[d] || !ready[{owner[3:1], 1'b1}]
                          || (!escape_claim_held[owner[3:1]] && !escape_turn);

      // Claim state from a random start is judged from the second edge on
      owner_one_hot : assert property (@(posedge clk) disable iff (scan_en) 1'b1 |=> !rst_n || $onehot(claim_owner[d]));
      owner_heads_claimed_atomic : assert property (@(posedge clk) disable iff (scan_en)
        1'b1 |=> !rst_n || !claim_valid[d] || (head_valid[owner] && head_is_atomic[owner] && head_target[owner][d]
                                               && waited_out[owner]));
      // Reservations of the owner's queue only fall while it holds the claim
      owner_within_limit : assert property (@(posedge clk) disable iff (scan_en)
        1'b1 |=> !rst_n || !claim_valid[d] || few_reserved[owner]);
      released_at_grant : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
        claim_valid[d] && pop[owner] |=> !claim_valid[d]);
      // disable iff reads the reset after the edge and so misses a reset of one
      // cycle, which the antecedent therefore names.
      kept_until_grant : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
        rst_n && claim_valid[d] && !pop[owner] |=> claim_valid[d]);
      // A normal claim still yields to any escape offer at its output
      claimed_atomic_goes_when_ready : assert property (@(posedge clk) disable iff (scan_en)
        1'b1 |=> !rst_n || !(claim_valid[d] && ready[owner] && owner_turn && (claim_escape[d] || !any_escape[d])
                             && !pop[owner]));
    end

    // Heads masked by another input's claim. The mask joins the credit flags,
    // beside the destination decode, to keep it off the grant path.
    for (genvar q = 0; q < 16; q++) begin : head
      localparam int INPUT = q / 2;
      localparam int VC = q % 2;

      logic atomic_allowed;

      assign atomic_allowed = !head_is_atomic[q] || atomic_ok[q];
      assign ready[q] = head_valid[q] & |(head_target[q] & count_ok_of[VC] & ~blocked_for_input[INPUT][VC])
                      & atomic_allowed;

      masked_head_not_granted : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
        !(pop[q] && |(head_target[q] & blocked_for_input[INPUT][VC])));
    end
  end else begin : response_heads
    logic [7:0] claim_hold_of [2];
    logic [7:0] counter_two_of [2];

    // In the response class atomic_ok carries, per destination and VC, the
    // flag that the destination's response counter stands at 2 or more.
    for (genvar d = 0; d < 8; d++) begin : destination
      assign claim_hold_of[0][d] = claim_hold[2*d];
      assign claim_hold_of[1][d] = claim_hold[2*d + 1];
      assign counter_two_of[0][d] = atomic_ok[2*d];
      assign counter_two_of[1][d] = atomic_ok[2*d + 1];
    end

    for (genvar q = 0; q < 16; q++) begin : head
      localparam int INPUT = q / 2;
      localparam int VC = q % 2;

      logic [7:0] result_ok;
      logic [7:0] ordinary_ok;

      // A claimed atomic keeps its response credits from every sender whose own
      // request credits are not claimed. A claimed target may free request
      // entries only as its answers leave, so its answers go while the
      // claimant's counter stands at 2 or more, and wait below 2. The first
      // term of the hold, a register, stops them there one edge later anyway,
      // since a claim owner has at most C - 2 reservations, so this adds no
      // wait on which a claim could depend; read in the same cycle, it keeps
      // two such answers from taking both credits that the first term gathered.
      assign ordinary_ok = ordinary_ok_of[VC]
                         & ~(claim_hold_of[VC] & ({8{!sender_claimed[INPUT]}} | ~counter_two_of[VC]));

      // An atomic result can go on a reservation of either VC
      assign result_ok = head_is_atomic[q] ? any_reserved : 8'h00;
      assign ready[q] = head_valid[q] & |(head_target[q] & (ordinary_ok | result_ok));
    end

    assign escape_claim_held = '0;
    assign claim_held = '0;
    assign claim_valid = '0;
  end

  // Input stage
  // One turn bit serves every input. With a pointer per input the inputs drift
  // out of phase, some input then offers escape in every cycle, and at a hot
  // spot the output's escape priority starves the normal VC for good. The turn
  // follows a 16-bit LFSR rather than alternating, because an alternating turn
  // can lock in step with credits that return every second cycle and starve
  // one input's normal VC.
  assign escape_turn = turn_lfsr[0];

  for (genvar i = 0; i < 8; i++) begin : input_stage
    logic escape_first;

    // An escape claim sends escape first, and its atomic then goes at once.
    // A normal claim must not take the turn from the escape VC, or the escape
    // head would wait for as long as the claimed atomic loses its output to
    // other inputs' escape offers. The mask keeps that atomic grantable until
    // a normal turn comes.
    assign escape_first = escape_claim_held[i] | escape_turn;
    assign offer_escape[i] = ready[2*i + 1] & (!ready[2*i] | escape_first);
    assign offer_normal[i] = ready[2*i] & (!ready[2*i + 1] | !escape_first);

    turn_unless_escape_claim : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      !(ready[2*i] && ready[2*i + 1] && !escape_claim_held[i] && offer_escape[i] != escape_turn));
  end

  // Galois form of x^16 + x^14 + x^13 + x^11 + 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_lfsr <= 16'hace1;
    end else begin
      turn_lfsr <= {1'b0, turn_lfsr[15:1]} ^ ({16{turn_lfsr[0]}} & 16'hb400);
    end
  end

  // Output stage
  logic [2:0]  winner_index [8];

  for (genvar o = 0; o < 8; o++) begin : output_stage
    logic [7:0] request_normal;
    logic [7:0] request_escape;
    logic [7:0] winner_normal;
    logic [7:0] winner_escape;
    logic [7:0] winner;
    logic [2:0] last_normal;
    logic [2:0] last_escape;

    for (genvar i = 0; i < 8; i++) begin : offer
      assign request_normal[i] = offer_normal[i] & head_target[2*i][o];
      assign request_escape[i] = offer_escape[i] & head_target[2*i + 1][o];
    end

    assign any_normal[o] = |request_normal;
    assign any_escape[o] = |request_escape;
    assign winner_normal = round_robin(request_normal, last_normal);
    assign winner_escape = round_robin(request_escape, last_escape);
    assign winner = any_escape[o] ? winner_escape : winner_normal;
    assign winner_index[o] = index_of(winner);

    // Winner by head, bit 2i+v
    for (genvar i = 0; i < 8; i++) begin : spread
      assign won[o][2*i] = winner_normal[i] & !any_escape[o];
      assign won[o][2*i + 1] = winner_escape[i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_normal <= 3'd7;
        last_escape <= 3'd7;
      end else if (any_escape[o]) begin
        last_escape <= winner_index[o];
      end else if (any_normal[o]) begin
        last_normal <= winner_index[o];
      end
    end

    one_grant_per_output : assert property (@(posedge clk) disable iff (!rst_n || scan_en) (won[o] & (won[o] - 16'd1)) == 16'd0);
    escape_offer_wins : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      !(|request_escape) || ((won[o] & 16'haaaa) != 16'd0 && (won[o] & 16'h5555) == 16'd0));
  end

  // Pops
  always_comb begin
    pop = '0;
    for (int o = 0; o < 8; o++) begin
      pop = pop | won[o];
    end
  end

  // Credit effects. The winner at output o is headed for port o, so the
  // reservation that a result spends is found from the output alone.
  logic [7:0] delivered_vc;
  logic [7:0] result_error;

  for (genvar o = 0; o < 8; o++) begin : effects
    if (CLASS == 0) begin : request
      assign count_take[2*o] = any_normal[o] & !any_escape[o];
      assign count_take[2*o + 1] = any_escape[o];
      assign reserve_use[2*o] = 1'b0;
      assign reserve_use[2*o + 1] = 1'b0;
      assign delivered_vc[o] = any_escape[o];
      assign result_error[o] = 1'b0;
    end else begin : response
      logic winner_vc;
      logic result;
      logic same_reserved;
      logic other_reserved;
      logic use_same;
      logic use_other;

      assign winner_vc = any_escape[o];
      assign result = |(won[o] & head_is_atomic);
      assign same_reserved = winner_vc ? reserved[2*o + 1] : reserved[2*o];
      assign other_reserved = winner_vc ? reserved[2*o] : reserved[2*o + 1];
      assign use_same = result & same_reserved;
      assign use_other = result & !same_reserved & other_reserved;

      assign count_take[2*o] = any_normal[o] & !any_escape[o] & !use_same & !use_other;
      assign count_take[2*o + 1] = any_escape[o] & !use_same & !use_other;
      assign reserve_use[2*o] = winner_vc ? use_other : use_same;
      assign reserve_use[2*o + 1] = winner_vc ? use_same : use_other;
      assign delivered_vc[o] = winner_vc ^ use_other;
      assign result_error[o] = result & !same_reserved & !other_reserved;
    end
  end

  if (CLASS == 0) begin : request_atomics
    assign head_atomic = head_valid & head_is_atomic;
    assign head_atomic_ready = head_valid & head_is_atomic & ready;
    assign claimed_heads = claim_held;
    assign claimed_outputs = claim_valid;
    assign atomic_take = pop & head_is_atomic;
  end else begin : response_atomics
    assign head_atomic = '0;
    assign head_atomic_ready = '0;
    assign claimed_heads = '0;
    assign claimed_outputs = '0;
    assign atomic_take = '0;
  end

  assign protocol_error = result_error;
  assign credit_wait = |(head_valid & ~ready);

  // Winners of this cycle, for the response credit that leaves at the grant edge
  for (genvar i = 0; i < 8; i++) begin : winner_out
    assign in_win_valid[i] = pop[2*i] | pop[2*i + 1];
    assign in_win_vc[i] = pop[2*i + 1];
  end

  // Registered grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_grant_valid <= '0;
      in_grant_vc <= '0;
      out_grant_valid <= '0;
      out_grant_vc <= '0;
      out_grant_input <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        in_grant_valid[i] <= pop[2*i] | pop[2*i + 1];
        in_grant_vc[i] <= pop[2*i + 1];
      end
      for (int o = 0; o < 8; o++) begin
        out_grant_valid[o] <= any_normal[o] | any_escape[o];
        out_grant_vc[o] <= delivered_vc[o];
        out_grant_input[3*o +: 3] <= winner_index[o];
      end
    end
  end

  pop_needs_ready : assert property (@(posedge clk) disable iff (!rst_n || scan_en) (pop & ~ready) == '0);

endmodule
