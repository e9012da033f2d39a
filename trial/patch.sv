// Metal-fix patch of the trial, on the nets of the released layout
// Register outputs come in as their QN pins, and a "next" input is the released next state of
// the register that the patch takes over.
module dsmc_trial_patch (
  input  logic [7:0]  error_q_n,
  input  logic        core_reset_active,
  input  logic        counter_clear_n,
  input  logic        error_seen_n,
  input  logic [5:0]  counter_index_n,
  input  logic        read_data_0_next,
  input  logic        cfg_reset_active,
  input  logic [11:2] cfg_araddr,
  input  logic        counter_index_0_next,
  input  logic        counter_index_1_next,
  input  logic        read_counter_next,
  input  logic        read_error_next,
  output logic        error_seen_next,
  output logic        read_data_0_patched,
  output logic        counter_index_0_patched,
  output logic        counter_index_1_patched,
  output logic        read_counter_patched,
  output logic        read_error_patched
);

  // Sticky protocol error flag
  assign error_seen_next = ~core_reset_active & counter_clear_n & (~error_seen_n | ~&error_q_n);

  // Counter index 35 reads the flag
  assign read_data_0_patched = read_data_0_next | (~counter_index_n == 6'd35 & ~error_seen_n);

  // Word 0x086 (byte address 0x218) is a counter read of index 35
  logic error_seen_word;
  logic error_seen_read;

  assign error_seen_word = cfg_araddr == 10'h086;
  assign error_seen_read = ~cfg_reset_active & error_seen_word;
  assign counter_index_0_patched = counter_index_0_next | error_seen_read;
  assign counter_index_1_patched = counter_index_1_next | error_seen_read;
  assign read_counter_patched = read_counter_next | error_seen_read;
  assign read_error_patched = read_error_next & ~error_seen_word;

endmodule
