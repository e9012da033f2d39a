// SM models, scoreboard, credit mirrors and counters

  typedef struct packed {
    logic [63:0] flit;
    logic [31:0] accepted;
  } entry_t;

  // Policy 0 sends on normal and falls back to escape, 1 keeps to its VC, and 2 sends on its
  // VC without a credit. An owed item frees a request entry of (owed_port, owed_vc) once the
  // block accepts it.
  typedef struct packed {
    logic [63:0] flit;
    logic [1:0]  policy;
    logic        vc;
    logic        owed;
    logic [2:0]  owed_port;
    logic        owed_vc;
  } item_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Time
  int edge_now = 0;
  int errors = 0;

  // Scan shift edges still to come
  int shift_left = 0;
  bit cfg_at_core_rate = 1'b0;

  // Reset pins
  int core_reset_left = 0;
  int cfg_reset_left = 0;
  bit core_pin_prev = 1'b0;
  bit core_checking = 1'b0;
  bit cfg_checking = 1'b0;
  int core_release_edge = 0;
  int core_reset_edge = -100;
  int core_resets = 0;
  bit junk_in_reset = 1'b1;
  int first_cycle_sent = 0;

  // Configuration registers as written, and the working copies in force
  int reg_esc [8];
  int reg_credit [4];
  int force_esc [8];
  int force_credit [4];
  int rsp_depth = 0;

  // SM west side, indexed class * 16 + port * 2 + vc
  int sm_credit [32];
  int credit_pending [32];
  int sm_init [32];
  int credit_total [32];
  int accept_total [32];
  int deliver_total [32];
  int accept_ring [8][32];
  int credit_ring [8][32];
  int timing_queue [32][$];
  int last_west_credit [32];
  logic [15:0] rsp_credit_recent = '0;
  logic [15:0] rsp_credit_due = '0;

  // Traffic sources, indexed class * 8 + port
  item_t direct_queue [16][$];
  item_t result_queue [8][$];
  item_t forward_queue [8][$];
  logic [63:0] gen_flit [16];
  bit gen_full [16];
  int sequence_number [16];
  bit gen_on [2];
  int gen_load [2];
  logic [7:0] gen_sources [2];
  int gen_dest_mode = 0;
  int gen_dest [8];
  int gen_atomic = 0;
  int gen_stray = 0;
  int gen_policy [2];
  int gen_vc [2];
  bit results_on = 1'b1;
  int result_flip = 0;
  bit forward_on = 1'b0;
  logic [7:0] answer_ports = '0;
  bit answer_frees = 1'b0;
  int escape_frees = -1;

  // Flits driven for the next edge
  bit drive_valid [16];
  bit drive_drop [16];
  bit drive_owed [16];
  int drive_owed_port [16];
  bit drive_owed_vc [16];
  logic [63:0] drive_flit [16];
  bit drive_vc [16];

  // East side sinks, indexed class * 16 + port * 2 + vc
  int owed_queue [32][$];
  bit sink_hold [32];
  int sink_seed [32];
  int sink_release [32];
  int sink_delay_min [2];
  int sink_delay_max [2];
  int last_credit_edge [32];

  // Mirror of the credit counters and reservations
  int mirror_count [32];
  int mirror_queue [32][$];
  int reservation [16];

  // Scoreboard, indexed ((class * 8 + source) * 8 + destination) * 2 + sent vc
  entry_t scoreboard [256][$];
  int scoreboard_total = 0;
  int max_age = 0;
  bit age_reported = 1'b0;
  bit strict_latency [2];
  bit strict_credit [2];
  int latency_max [2];
  int last_delivery_edge [2];

  // Delivery statistics
  int delivered [2][2];
  int window_start = 0;
  int window_end = 0;
  int window_count [2][2];
  int port_window_count [2][8][2];
  int port_delivered [2][8][2];
  int source_window_count [2][8];
  int atomic_delivered = 0;
  int sent_at_release = 0;
  logic [63:0] watch_flit [2];
  int watch_edge [2];

  // Event counters in register order (accepted, delivered, credit wait, protocol errors)
  int counter [35];
  int counter_ring [8][35];
  int counter_at_reset [35];
  int clear_low [35];
  int clear_high [35];
  int clear_edge = -100;
  int protocol_errors = 0;

  function automatic int ci(int c, int n, int v);
    return c * 16 + n * 2 + v;
  endfunction

  function automatic int si(int c, int source, int destination, int v);
    return ((c * 8 + source) * 8 + destination) * 2 + v;
  endfunction

  function automatic int ring(int t);
    return (t < 0) ? 0 : (t & 7);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL edge %0d: %s", edge_now, message);
    if (errors == 200) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // Every bench variable is set here, because gate-level runs fill uninitialised ones
  function automatic void clear_bench();
    for (int p = 0; p < 8; p++) begin
      reg_esc[p] = 16;
      force_esc[p] = 16;
      gen_dest[p] = 0;
      result_queue[p].delete();
      forward_queue[p].delete();
    end
    for (int k = 0; k < 4; k++) begin
      reg_credit[k] = 8;
      force_credit[k] = 8;
    end
    for (int i = 0; i < 2; i++) begin
      watch_flit[i] = '0;
      watch_edge[i] = -1;
    end
    for (int k = 0; k < 16; k++) begin
      direct_queue[k].delete();
      gen_full[k] = 1'b0;
      gen_flit[k] = '0;
      sequence_number[k] = 0;
      drive_valid[k] = 1'b0;
      drive_drop[k] = 1'b0;
      drive_owed[k] = 1'b0;
      drive_owed_port[k] = 0;
      drive_owed_vc[k] = 1'b0;
      drive_flit[k] = '0;
      drive_vc[k] = 1'b0;
      reservation[k] = 0;
    end
    for (int k = 0; k < 32; k++) begin
      sm_credit[k] = 0;
      credit_pending[k] = 0;
      sm_init[k] = 0;
      credit_total[k] = 0;
      accept_total[k] = 0;
      deliver_total[k] = 0;
      timing_queue[k].delete();
      last_west_credit[k] = 0;
      owed_queue[k].delete();
      sink_hold[k] = 1'b0;
      sink_seed[k] = 0;
      sink_release[k] = 0;
      last_credit_edge[k] = 0;
      mirror_count[k] = 0;
      mirror_queue[k].delete();
      for (int r = 0; r < 8; r++) begin
        accept_ring[r][k] = 0;
        credit_ring[r][k] = 0;
      end
    end
    for (int q = 0; q < 256; q++)
      scoreboard[q].delete();
    for (int c = 0; c < 2; c++) begin
      gen_on[c] = 1'b0;
      gen_load[c] = 1000;
      gen_sources[c] = 8'hFF;
      gen_policy[c] = 0;
      gen_vc[c] = 0;
      sink_delay_min[c] = 1;
      sink_delay_max[c] = 1;
      strict_latency[c] = 1'b0;
      strict_credit[c] = 1'b0;
      latency_max[c] = 0;
      last_delivery_edge[c] = 0;
      for (int v = 0; v < 2; v++) begin
        delivered[c][v] = 0;
        window_count[c][v] = 0;
        for (int p = 0; p < 8; p++) begin
          source_window_count[c][p] = 0;
          port_window_count[c][p][v] = 0;
          port_delivered[c][p][v] = 0;
        end
      end
    end
    for (int i = 0; i < 35; i++) begin
      counter[i] = 0;
      clear_low[i] = 0;
      clear_high[i] = 0;
      counter_at_reset[i] = 0;
      for (int r = 0; r < 8; r++)
        counter_ring[r][i] = 0;
    end
    escape_frees = -1;
    shift_left = 0;
    cfg_at_core_rate = 1'b0;
    clear_axi();
  endfunction
