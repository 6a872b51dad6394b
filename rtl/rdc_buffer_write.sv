// Write side of the sync-block buffer: staging, valid map and track hand-off.
module rdc_buffer_write (
  input  logic         clk_write,
  input  logic         clk_free,
  input  logic         rst_n,
  input  logic         hand_rst_n,

  input  logic         block_start,
  input  logic [7:0]   slot,
  input  logic         id_ok,
  input  logic [31:0]  word,
  input  logic [4:0]   word_index,
  input  logic         word_ready,
  input  logic         block_done,
  input  logic         block_abort,
  input  logic         track_end,
  output logic         gate_request,

  output logic [7:0]   sram_csb0,
  output logic         sram_web0,
  output logic [8:0]   sram_addr0,
  output logic [31:0]  sram_din0,

  output logic [185:0] held_map,
  output logic         track_toggle,
  input  logic         ack_toggle,
  input  logic [7:0]   reader_slot_gray,

  output logic [7:0]   blocks_stored,
  output logic [7:0]   overrun_count,
  output logic [7:0]   lost_tracks,
  output logic [7:0]   bad_id_count
);

  localparam int SLOTS = 186;
  localparam int WORDS = 22;

  // HAND-OFF SYNCHRONIZERS
  logic       ack_sync;
  logic [7:0] reader_gray_sync;
  logic [7:0] reader_position_sync;
  logic [7:0] reader_position;
  logic       hand_ready;                // clk_sys end of the hand-off out of reset

  rdc_sync u_ack_sync (
    .clk   (clk_free),
    .rst_n (hand_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  rdc_sync u_hand_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (hand_rst_n),
    .q     (hand_ready)
  );

  rdc_sync #(.WIDTH(8)) u_position_sync (
    .clk   (clk_free),
    .rst_n (hand_rst_n),
    .d     (reader_slot_gray),
    .q     (reader_gray_sync)
  );

  for (genvar i = 0; i < 8; i++) begin : g_gray_decode
    assign reader_position_sync[i] = ^reader_gray_sync[7:i];
  end

  // The reader steps its position to 0 at the edge that toggles the
  // acknowledgement. The two synchronizers can take those changes a cycle
  // apart, so the position passes one more register and never shows the 0
  // ahead of the acknowledgement.
  always_ff @(posedge clk_free or negedge hand_rst_n) begin
    if (!hand_rst_n) begin
      reader_position <= 8'd0;
    end else begin
      reader_position <= reader_position_sync;
    end
  end

  // BLOCK ADMISSION
  logic        track_pending;
  logic        track_move;
  logic        held_busy;                // held copy owned by the reader
  logic        ack_seen;
  logic        ack_arrival;
  logic        slot_in_range;
  logic        id_pass;
  logic        overrun;
  logic        start_pending;
  logic        block_enable;             // current block may write
  logic [7:0]  block_slot;
  logic [11:0] block_base;
  logic [4:0]  words_stored;
  logic        block_bad_id;
  logic        block_overrun;

  assign ack_arrival   = ack_sync ^ ack_seen;
  assign slot_in_range = slot < 8'(SLOTS);
  assign id_pass       = id_ok & slot_in_range;
  assign overrun       = held_busy & ~ack_arrival & (reader_position <= slot);

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      block_enable  <= 1'b0;
      block_slot    <= 8'd0;
      block_base    <= 12'd0;
      block_bad_id  <= 1'b0;
      block_overrun <= 1'b0;
    end else begin
      start_pending <= block_start;
      if (block_start) begin
        block_enable  <= id_pass & ~overrun;
        block_slot    <= slot;
        block_base    <= 12'(slot) * 12'(WORDS);
        block_bad_id  <= ~id_pass;
        block_overrun <= id_pass & overrun;
      end else if (block_done || block_abort || track_move) begin
        block_enable  <= 1'b0;
      end
    end
  end

  // WORD STAGING
  logic        word_load;
  logic [11:0] word_address;
  logic        write_pending;            // macro takes the staged word at the next edge

  assign word_load    = word_ready & block_enable & (word_index < 5'(WORDS));
  assign word_address = block_base + {7'd0, word_index};

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      sram_csb0     <= 8'hFF;
      sram_web0     <= 1'b1;
      sram_addr0    <= 9'd0;
      sram_din0     <= 32'd0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= word_load;
      sram_web0     <= ~word_load;
      if (word_load) begin
        sram_csb0  <= ~(8'd1 << word_address[11:9]);
        sram_addr0 <= word_address[8:0];
        sram_din0  <= word;
      end else begin
        sram_csb0  <= 8'hFF;
      end
    end
  end

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      words_stored <= 5'd0;
    end else if (block_start) begin
      words_stored <= 5'd0;
    end else if (word_load && word_index == words_stored) begin
      words_stored <= words_stored + 5'd1;
    end
  end

  // BLOCK END
  logic done_pending;
  logic block_complete;

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= block_done & block_enable;
    end
  end

  assign block_complete = done_pending & (words_stored == 5'(WORDS));

  // VALID MAP
  logic             held_free;
  logic [SLOTS-1:0] slot_select;
  logic [SLOTS-1:0] valid_map;
  logic [SLOTS-1:0] valid_map_next;

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      track_pending <= 1'b0;
    end else begin
      track_pending <= track_end;
    end
  end

  // A track that ends while the hand-off is held in reset has no reader to
  // go to, so it is counted as lost.
  assign track_move = track_pending;
  assign held_free  = hand_ready & (~held_busy | ack_arrival);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_select[s] = block_slot == 8'(s);
    end
  end

  // A block that completes on the track-end edge still belongs to the old
  // track, so the held copy takes the updated map.
  always_comb begin
    valid_map_next = valid_map;
    if (start_pending && block_enable) begin
      valid_map_next = valid_map & ~slot_select;
    end else if (block_complete) begin
      valid_map_next = valid_map | slot_select;
    end
  end

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      valid_map <= '0;
    end else if (track_move) begin
      valid_map <= '0;
    end else begin
      valid_map <= valid_map_next;
    end
  end

  // HELD COPY AND HAND-OFF
  always_ff @(posedge clk_write or negedge hand_rst_n) begin
    if (!hand_rst_n) begin
      held_map     <= '0;
      held_busy    <= 1'b0;
      track_toggle <= 1'b0;
      ack_seen     <= 1'b0;
    end else begin
      if (ack_arrival) begin
        ack_seen  <= ack_sync;
        held_busy <= 1'b0;
      end
      if (track_move && held_free) begin
        held_map     <= valid_map_next;
        held_busy    <= 1'b1;
        track_toggle <= ~track_toggle;
      end
    end
  end

  // HAND-OFF CHECKS
  // The reader's position reaches zero by its one-bit step from 8'h80, or by
  // a reset that holds this end of the hand-off as well. Any other jump to
  // zero could be sampled here as any slot. The check runs at each change of
  // the position rather than at clk_free edges, because the reader steps on
  // through 8'h80 to zero while clk_smp is stopped.
  logic [7:0] reader_gray_before;

  always @(reader_slot_gray) begin
    a_position_jump: assert (reader_slot_gray != 8'd0 || reader_gray_before == 8'd0 || reader_gray_before == 8'h80
                             || hand_rst_n !== 1'b1)
      else $error("reader position jumped to zero while the write side was out of reset");
    reader_gray_before = reader_slot_gray;
  end

  a_held_map: assert property (
    @(posedge clk_free) disable iff (hand_rst_n !== 1'b1)
    track_toggle != ack_sync |=> $stable(held_map)
  ) else $error("held_map changed between its request toggle and the acknowledgement");

  // COUNTERS
  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      blocks_stored <= 8'd0;
      overrun_count <= 8'd0;
      lost_tracks   <= 8'd0;
      bad_id_count  <= 8'd0;
    end else begin
      if (track_move) begin
        blocks_stored <= 8'd0;
      end else if (block_complete) begin
        blocks_stored <= blocks_stored + 8'd1;
      end
      if (start_pending && block_overrun && overrun_count != 8'hFF) begin
        overrun_count <= overrun_count + 8'd1;
      end
      if (start_pending && block_bad_id && bad_id_count != 8'hFF) begin
        bad_id_count <= bad_id_count + 8'd1;
      end
      if (track_move && !held_free && lost_tracks != 8'hFF) begin
        lost_tracks <= lost_tracks + 8'd1;
      end
    end
  end

  // GATE REQUEST
  // Every event that changes a register above opens the gate for the edge
  // that acts on it, since the region sees no other edges.
  assign gate_request = block_start
                      | word_ready
                      | block_done
                      | block_abort
                      | track_end
                      | start_pending
                      | write_pending
                      | done_pending
                      | track_pending
                      | ack_arrival;

endmodule
