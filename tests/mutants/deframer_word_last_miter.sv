// Deframer and its mutated copy on the same inputs, from a reset in the first cycle.
module deframer_word_last_miter (
  input logic              clk,
  input logic              rst_n,
  input logic              bit_in,
  input logic              bit_valid,
  input logic signed [1:0] decision,
  input logic              window_open,
  input logic              strobe_delayed
);

  // OUTPUTS
  logic        design_sync_mark;
  logic        design_block_start;
  logic [7:0]  design_slot;
  logic        design_id_ok;
  logic [31:0] design_word;
  logic [4:0]  design_word_index;
  logic        design_word_ready;
  logic        design_block_done;
  logic        design_block_abort;
  logic        design_in_block;
  logic        design_signal_lost;
  logic        mutant_sync_mark;
  logic        mutant_block_start;
  logic [7:0]  mutant_slot;
  logic        mutant_id_ok;
  logic [31:0] mutant_word;
  logic [4:0]  mutant_word_index;
  logic        mutant_word_ready;
  logic        mutant_block_done;
  logic        mutant_block_abort;
  logic        mutant_in_block;
  logic        mutant_signal_lost;

  rdc_deframer u_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .bit_in         (bit_in),
    .bit_valid      (bit_valid),
    .decision       (decision),
    .window_open    (window_open),
    .loop_locked    (1'b1),
    .strobe_delayed (strobe_delayed),
    .sync_mark      (design_sync_mark),
    .block_start    (design_block_start),
    .slot           (design_slot),
    .id_ok          (design_id_ok),
    .word           (design_word),
    .word_index     (design_word_index),
    .word_ready     (design_word_ready),
    .block_done     (design_block_done),
    .block_abort    (design_block_abort),
    .in_block       (design_in_block),
    .signal_lost    (design_signal_lost)
  );

  rdc_deframer_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .bit_in         (bit_in),
    .bit_valid      (bit_valid),
    .decision       (decision),
    .window_open    (window_open),
    .loop_locked    (1'b1),
    .strobe_delayed (strobe_delayed),
    .sync_mark      (mutant_sync_mark),
    .block_start    (mutant_block_start),
    .slot           (mutant_slot),
    .id_ok          (mutant_id_ok),
    .word           (mutant_word),
    .word_index     (mutant_word_index),
    .word_ready     (mutant_word_ready),
    .block_done     (mutant_block_done),
    .block_abort    (mutant_block_abort),
    .in_block       (mutant_in_block),
    .signal_lost    (mutant_signal_lost)
  );

  // START STATE
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) begin
      a_reset_first: assume (!rst_n);
    end
  end

  // REGISTERS THAT MUST AGREE
  logic same_state;

  assign same_state = u_design.window_seen == u_mutant.window_seen
    && u_design.zero_run == u_mutant.zero_run
    && u_design.lost_history == u_mutant.lost_history
    && u_design.word == u_mutant.word
    && u_design.in_block == u_mutant.in_block
    && u_design.group_position == u_mutant.group_position
    && u_design.data_count == u_mutant.data_count
    && u_design.sync_pending == u_mutant.sync_pending
    && u_design.start_pending == u_mutant.start_pending
    && u_design.word_pending == u_mutant.word_pending
    && u_design.done_pending == u_mutant.done_pending
    && u_design.abort_pending == u_mutant.abort_pending
    && u_design.slot == u_mutant.slot
    && u_design.id_ok == u_mutant.id_ok
    && u_design.word_index == u_mutant.word_index;

  // INVARIANT
  // Inside a block the count runs from its start value of 16 to the block's 720 data bits,
  // so its low five bits read 15 only with a non-zero upper part, where both copies agree.
  always_comb begin
    if (!first_cycle) begin
      invariant_state: assert (same_state);
      invariant_count: assert (!u_design.in_block
                               || (u_design.data_count >= 10'd16 && u_design.data_count <= 10'd720));
    end
  end

  // PORTS IN EVERY CYCLE
  always_comb begin
    if (!first_cycle) begin
      port_sync_mark: assert (design_sync_mark == mutant_sync_mark);
      port_block_start: assert (design_block_start == mutant_block_start);
      port_slot: assert (design_slot == mutant_slot);
      port_id_ok: assert (design_id_ok == mutant_id_ok);
      port_word: assert (design_word == mutant_word);
      port_word_index: assert (design_word_index == mutant_word_index);
      port_word_ready: assert (design_word_ready == mutant_word_ready);
      port_block_done: assert (design_block_done == mutant_block_done);
      port_block_abort: assert (design_block_abort == mutant_block_abort);
      port_in_block: assert (design_in_block == mutant_in_block);
      port_signal_lost: assert (design_signal_lost == mutant_signal_lost);
    end
  end

endmodule
