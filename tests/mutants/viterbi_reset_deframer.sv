// Two deframers fed with the detector outputs that viterbi_reset_detector proves.
module viterbi_reset_deframer (
  input logic              clk,
  input logic              bit_design,
  input logic              bit_mutant,
  input logic signed [1:0] decision,
  input logic              window_open,
  input logic              strobe_delayed
);

  localparam int FLUSHED = 49;
  localparam int SETTLED = 100;

  logic [7:0] steps = 8'd0;

  always_ff @(posedge clk) begin
    if (steps != 8'hFF) steps <= steps + 8'd1;
  end

  logic bit_valid;
  assign bit_valid = steps >= 8'd50;

  logic        sync_mark_a, block_start_a, id_ok_a, word_ready_a, block_done_a, block_abort_a, in_block_a, signal_lost_a;
  logic        sync_mark_b, block_start_b, id_ok_b, word_ready_b, block_done_b, block_abort_b, in_block_b, signal_lost_b;
  logic [7:0]  slot_a, slot_b;
  logic [31:0] word_a, word_b;
  logic [4:0]  index_a, index_b;

  rdc_deframer u_design (
    .clk(clk), .rst_n(1'b1), .bit_in(bit_design), .bit_valid(bit_valid), .decision(decision),
    .window_open(window_open), .loop_locked(1'b1), .strobe_delayed(strobe_delayed), .sync_mark(sync_mark_a),
    .block_start(block_start_a), .slot(slot_a), .id_ok(id_ok_a), .word(word_a), .word_index(index_a),
    .word_ready(word_ready_a), .block_done(block_done_a), .block_abort(block_abort_a), .in_block(in_block_a),
    .signal_lost(signal_lost_a));

  rdc_deframer u_mutant (
    .clk(clk), .rst_n(1'b1), .bit_in(bit_mutant), .bit_valid(bit_valid), .decision(decision),
    .window_open(window_open), .loop_locked(1'b1), .strobe_delayed(strobe_delayed), .sync_mark(sync_mark_b),
    .block_start(block_start_b), .slot(slot_b), .id_ok(id_ok_b), .word(word_b), .word_index(index_b),
    .word_ready(word_ready_b), .block_done(block_done_b), .block_abort(block_abort_b), .in_block(in_block_b),
    .signal_lost(signal_lost_b));

  // START STATE AND DETECTOR FACTS
  `define RESET_STATE(d) d.window_seen == 1'b0 && d.zero_run == '0 && d.lost_history == '0 && d.word == '0 \
    && d.in_block == 1'b0 && d.group_position == '0 && d.data_count == '0 && d.sync_pending == 1'b0 \
    && d.start_pending == 1'b0 && d.word_pending == 1'b0 && d.done_pending == 1'b0 && d.abort_pending == 1'b0 \
    && d.slot == '0 && d.id_ok == 1'b0 && d.word_index == '0

  always_comb begin
    if (steps == 8'd0) begin
      assume (`RESET_STATE(u_design));
      assume (`RESET_STATE(u_mutant));
    end
    if (steps < 8'(FLUSHED)) assume (bit_design == 1'b0);
    if (steps < 8'(FLUSHED - 2) && steps[0]) assume (bit_mutant == 1'b0);
    if (steps >= 8'(FLUSHED - 2)) assume (bit_mutant == bit_design);
  end

  // OUTPUTS IN EVERY CYCLE
  // The buffer takes the word only with word_ready, so the word is compared only then.
  always_comb begin
    assert ({sync_mark_a, block_start_a, slot_a, id_ok_a, index_a, word_ready_a, block_done_a, block_abort_a,
             in_block_a, signal_lost_a}
            == {sync_mark_b, block_start_b, slot_b, id_ok_b, index_b, word_ready_b, block_done_b, block_abort_b,
                in_block_b, signal_lost_b});
    if (word_ready_a) assert (word_a == word_b);
  end

  // WHOLE STATE ONCE SETTLED
  always_comb begin
    if (steps >= 8'(SETTLED)) begin
      assert (u_design.word == u_mutant.word && u_design.window_seen == u_mutant.window_seen
              && u_design.zero_run == u_mutant.zero_run && u_design.lost_history == u_mutant.lost_history
              && u_design.in_block == u_mutant.in_block
              && u_design.group_position == u_mutant.group_position && u_design.data_count == u_mutant.data_count
              && u_design.sync_pending == u_mutant.sync_pending && u_design.start_pending == u_mutant.start_pending
              && u_design.word_pending == u_mutant.word_pending && u_design.done_pending == u_mutant.done_pending
              && u_design.abort_pending == u_mutant.abort_pending && u_design.slot == u_mutant.slot
              && u_design.id_ok == u_mutant.id_ok && u_design.word_index == u_mutant.word_index);
    end
  end

endmodule
