// Sync search, 24/25 decoding, ID check and word packing of sync blocks.
module rdc_deframer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bit_in,
  input  logic              bit_valid,
  input  logic signed [1:0] decision,
  input  logic              window_open,
  input  logic              loop_locked,
  input  logic              strobe_delayed,
  output logic              sync_mark,
  output logic              block_start,
  output logic [7:0]        slot,
  output logic              id_ok,
  output logic [31:0]       word,
  output logic [4:0]        word_index,
  output logic              word_ready,
  output logic              block_done,
  output logic              block_abort,
  output logic              in_block,
  output logic              signal_lost
);

  localparam logic [15:0] SYNC_PATTERN = 16'hE3B4;
  localparam logic [7:0]  LAST_SLOT = 8'd185;
  localparam logic [9:0]  BLOCK_DATA_BITS = 10'd720;
  localparam logic [9:0]  ID_LAST_BIT = 10'd39;

  // WINDOW REOPENING AND SIGNAL LOSS
  logic       window_seen;
  logic       reopen;
  logic [5:0] zero_run;
  logic [5:0] zero_run_next;

  assign reopen = window_open & ~window_seen;

  always_comb begin
    if (decision != 2'sd0) begin
      zero_run_next = '0;
    end else if (zero_run[5]) begin
      zero_run_next = zero_run;
    end else begin
      zero_run_next = zero_run + 1'b1;
    end
  end

  assign signal_lost = zero_run[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_seen <= 1'b0;
      zero_run <= '0;
    end else begin
      window_seen <= window_open;
      zero_run <= zero_run_next;
    end
  end

  // LOSS AT THE FRAMED BIT
  // A decision arrives 49 strobes ahead of its detected bit (48 through the
  // detector and one into the shifter), so the loss may abort a block only
  // when that bit is in hand. signal_lost is the loss flag one strobe late,
  // and 48 more stages make up the rest.
  localparam int LOSS_STAGES = 48;

  logic [LOSS_STAGES-1:0] lost_history;
  logic                   framed_lost;

  assign framed_lost = lost_history[LOSS_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_history <= '0;
    end else begin
      lost_history <= {lost_history[LOSS_STAGES-2:0], signal_lost};
    end
  end

  // BIT SHIFTER
  // One register serves the sync search and the word packing: it shifts
  // every bit except the inserted bit of each group inside a block.
  logic [4:0]  group_position;  // 0 is the inserted bit
  logic [9:0]  data_count;      // data bits of the block taken so far
  logic        inserted;
  logic [31:0] shifter_next;

  assign inserted = in_block & (group_position == 5'd0);
  assign shifter_next = inserted ? word : {word[30:0], bit_in};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= shifter_next;
    end
  end

  // BLOCK SEQUENCE
  logic sync_found;
  logic id_last;
  logic word_last;
  logic sync_pending;
  logic start_pending;
  logic word_pending;
  logic done_pending;
  logic abort_pending;

  assign sync_found = bit_valid & loop_locked & ~reopen & (shifter_next[15:0] == SYNC_PATTERN);
  assign id_last = (data_count == ID_LAST_BIT);
  assign word_last = (data_count[4:0] == 5'd15) & (data_count[9:5] != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      group_position <= '0;
      data_count <= '0;
      sync_pending <= 1'b0;
      start_pending <= 1'b0;
      word_pending <= 1'b0;
      done_pending <= 1'b0;
      abort_pending <= 1'b0;
      slot <= '0;
      id_ok <= 1'b0;
      word_index <= '0;
    end else begin
      sync_pending <= 1'b0;
      start_pending <= 1'b0;
      word_pending <= 1'b0;
      done_pending <= 1'b0;
      abort_pending <= 1'b0;
      if (in_block) begin
        // At the full count the bit in hand follows the block, so its loss
        // flag no longer aborts it.
        if (reopen | (framed_lost & (data_count != BLOCK_DATA_BITS))) begin
          abort_pending <= 1'b1;
          in_block <= 1'b0;
        end else if (data_count == BLOCK_DATA_BITS) begin
          done_pending <= 1'b1;
          in_block <= 1'b0;
        end else if (group_position == 5'd0) begin
          group_position <= 5'd1;
        end else begin
          data_count <= data_count + 1'b1;
          group_position <= (group_position == 5'd24) ? 5'd0 : group_position + 1'b1;
          if (id_last) begin
            start_pending <= 1'b1;
            slot <= shifter_next[23:16];
            id_ok <= (shifter_next[7:0] == (shifter_next[23:16] ^ shifter_next[15:8]))
                     & (shifter_next[23:16] <= LAST_SLOT);
          end
          if (word_last) begin
            word_pending <= 1'b1;
            word_index <= data_count[9:5] - 1'b1;
          end
        end
      end else if (sync_found) begin
        sync_pending <= 1'b1;
        in_block <= 1'b1;
        data_count <= 10'd16;
        group_position <= 5'd17;
      end
    end
  end

  // EVENTS
  assign sync_mark = sync_pending & strobe_delayed;
  assign block_start = start_pending & strobe_delayed;
  assign word_ready = word_pending & strobe_delayed;
  assign block_done = done_pending & strobe_delayed;
  assign block_abort = abort_pending & strobe_delayed;

endmodule
