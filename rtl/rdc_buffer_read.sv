// Read side of the sync-block buffer: streams one held track in slot order.
module rdc_buffer_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hand_rst_n,

  input  logic [185:0] held_map,
  input  logic         track_toggle,
  output logic         ack_toggle,
  output logic [7:0]   slot_gray,
  input  logic         read_enable,

  output logic [7:0]   sram_csb1,
  output logic [8:0]   sram_addr1,
  input  logic [255:0] sram_dout1,

  output logic [31:0]  sb_data,
  output logic [7:0]   sb_id,
  output logic         sb_erasure,
  output logic         sb_last,
  output logic         sb_valid,
  input  logic         sb_ready,

  output logic [7:0]   tracks_read,
  output logic         reading
);

  localparam int SLOTS = 186;
  localparam int WORDS = 22;
  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    FINISH,
    ERASE
  } state_t;

  // HAND-OFF SYNCHRONIZERS
  logic toggle_sync;
  logic hand_ready;                      // smp end out of reset, as data

  rdc_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (hand_rst_n),
    .d     (track_toggle),
    .q     (toggle_sync)
  );

  rdc_sync u_hand_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hand_rst_n),
    .q     (hand_ready)
  );

  // CONTROL
  state_t           state;
  logic             toggle_seen;
  logic             request;
  logic             start;
  logic             abandon;
  logic             issue;
  logic             block_end;
  logic             track_sent;          // a word of this track reached the port
  logic             last_accepted;
  logic             hand_back;           // acknowledgement and position return to 0
  logic             complete;
  logic [7:0]       position;
  logic [7:0]       issue_slot;
  logic [4:0]       issue_word;
  logic [11:0]      issue_address;
  logic [SLOTS-1:0] slot_map;            // held map, shifted one slot at a time
  logic [4:0]       sb_word;
  logic             fifo_pop;
  logic [2:0]       fifo_count;
  logic [2:0]       pending;
  logic             i_valid;
  logic             m_valid;
  logic             c_valid;

  assign request   = toggle_sync ^ toggle_seen;
  assign start     = state == IDLE && request && read_enable && hand_ready && pending == 3'd0;
  assign abandon   = (state == STREAM || state == FINISH) && !hand_ready;
  assign block_end = issue_word == 5'(WORDS - 1);
  assign hand_back = state == FINISH && last_accepted && position == 8'hFF;
  assign complete  = state == FINISH && last_accepted && position == 8'd0;
  assign reading   = state != IDLE;

  // Count everything already committed to the FIFO so that a stall on
  // sb_ready never finds a word with nowhere to go.
  assign pending = fifo_count + 3'(i_valid) + 3'(m_valid) + 3'(c_valid);
  assign issue   = (state == STREAM || state == ERASE) && !abandon
                 && (pending - 3'(fifo_pop)) < 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      issue_slot    <= 8'd0;
      issue_word    <= 5'd0;
      issue_address <= 12'd0;
      slot_map      <= '0;
      last_accepted <= 1'b0;
      tracks_read   <= 8'd0;
    end else begin
      if (start) begin
        state         <= STREAM;
        issue_slot    <= 8'd0;
        issue_word    <= 5'd0;
        issue_address <= 12'd0;
        slot_map      <= held_map;
        last_accepted <= 1'b0;
      end else if (abandon) begin
        // Finish the block already at the port with erased words.
        if (track_sent && sb_word != 5'(WORDS - 1)) begin
          state      <= ERASE;
          issue_slot <= sb_id;
          issue_word <= sb_word + 5'd1;
        end else begin
          state      <= IDLE;
        end
      end else if (issue) begin
        issue_address <= issue_address + 12'd1;
        if (block_end) begin
          issue_word <= 5'd0;
          issue_slot <= issue_slot + 8'd1;
          slot_map   <= slot_map >> 1;
          if (state == ERASE) begin
            state <= IDLE;
          end else if (issue_slot == 8'(SLOTS - 1)) begin
            state <= FINISH;
          end
        end else begin
          issue_word <= issue_word + 5'd1;
        end
      end else if (complete) begin
        state       <= IDLE;
        tracks_read <= tracks_read + 8'd1;
      end
      if (state == FINISH && sb_valid && sb_ready && sb_last && sb_id == 8'(SLOTS - 1)) begin
        last_accepted <= 1'b1;
      end
    end
  end

  // READER POSITION AND ACKNOWLEDGEMENT
  // After the last slot the position counts on to 255 in single Gray steps
  // and waits there until the last word is accepted. Its step to 0 leaves
  // with the acknowledgement, since a 0 that the write side saw first would
  // drop every block of the next track as an overrun.
  logic slot_passed;                     // last word of a slot issued last cycle
  logic position_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_passed <= 1'b0;
    end else begin
      slot_passed <= state == STREAM && issue && block_end;
    end
  end

  assign position_step = slot_passed || hand_back
                       || (state == FINISH && position != 8'hFF && position != 8'd0);

  always_ff @(posedge clk or negedge hand_rst_n) begin
    if (!hand_rst_n) begin
      toggle_seen <= 1'b0;
      ack_toggle  <= 1'b0;
      position    <= 8'd0;
      slot_gray   <= 8'd0;
    end else begin
      if (start) begin
        toggle_seen <= toggle_sync;
      end
      if (hand_back) begin
        ack_toggle <= ~ack_toggle;
      end
      if (position_step) begin
        position  <= position + 8'd1;
        slot_gray <= (position + 8'd1) ^ ((position + 8'd1) >> 1);
      end
    end
  end

  // The write side samples slot_gray with plain synchronizer flops, so one
  // edge may change one bit of it at most.
  a_position_step: assert property (
    @(posedge clk) disable iff (hand_rst_n !== 1'b1)
    $countones(slot_gray ^ $past(slot_gray)) <= 1
  ) else $error("slot_gray changed in more than one bit at one clk_sys edge");

  // MACRO READ ISSUE
  logic       i_erasure;
  logic [7:0] i_slot;
  logic [4:0] i_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_csb1  <= 8'hFF;
      sram_addr1 <= 9'd0;
      i_valid    <= 1'b0;
      i_erasure  <= 1'b0;
      i_slot     <= 8'd0;
      i_word     <= 5'd0;
    end else begin
      i_valid <= issue;
      if (issue) begin
        i_erasure <= state == ERASE || !slot_map[0];
        i_slot    <= issue_slot;
        i_word    <= issue_word;
      end
      if (issue && state == STREAM && slot_map[0]) begin
        sram_csb1  <= ~(8'd1 << issue_address[11:9]);
        sram_addr1 <= issue_address[8:0];
      end else begin
        sram_csb1  <= 8'hFF;
      end
    end
  end

  // MACRO ACCESS
  logic [7:0] m_select;                  // one-hot bank, zero for an erased word
  logic       m_erasure;
  logic [7:0] m_slot;
  logic [4:0] m_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid   <= 1'b0;
      m_select  <= 8'd0;
      m_erasure <= 1'b0;
      m_slot    <= 8'd0;
      m_word    <= 5'd0;
    end else begin
      m_valid   <= i_valid & ~abandon;
      m_select  <= ~sram_csb1;
      m_erasure <= i_erasure;
      m_slot    <= i_slot;
      m_word    <= i_word;
    end
  end

  // READ DATA CAPTURE
  // Read data is valid only after the falling edge of clk1, so this register
  // has half a cycle from the macro. Only the bank select may sit in front of it.
  logic [31:0] c_data;
  logic [31:0] c_select_data;
  logic        c_erasure;
  logic [7:0]  c_slot;
  logic [4:0]  c_word;

  always_comb begin
    c_select_data = 32'd0;
    for (int bank = 0; bank < 8; bank++) begin
      c_select_data = c_select_data | (sram_dout1[bank*32 +: 32] & {32{m_select[bank]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_data    <= 32'd0;
      c_valid   <= 1'b0;
      c_erasure <= 1'b0;
      c_slot    <= 8'd0;
      c_word    <= 5'd0;
    end else begin
      c_data    <= c_select_data;
      c_valid   <= m_valid & ~abandon;
      c_erasure <= m_erasure;
      c_slot    <= m_slot;
      c_word    <= m_word;
    end
  end

  // OUTPUT FIFO
  logic [31:0] fifo_data    [DEPTH];
  logic        fifo_erasure [DEPTH];
  logic [7:0]  fifo_slot    [DEPTH];
  logic [4:0]  fifo_word    [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        fifo_push;

  assign fifo_push = c_valid & ~abandon;
  assign fifo_pop  = fifo_count != 3'd0 && (!sb_valid || sb_ready) && !abandon;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[write_pointer]    <= c_data;
      fifo_erasure[write_pointer] <= c_erasure;
      fifo_slot[write_pointer]    <= c_slot;
      fifo_word[write_pointer]    <= c_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fifo_count    <= 3'd0;
    end else if (abandon) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fifo_count    <= 3'd0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // STREAM OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid   <= 1'b0;
      sb_data    <= 32'd0;
      sb_id      <= 8'd0;
      sb_erasure <= 1'b0;
      sb_last    <= 1'b0;
      sb_word    <= 5'd0;
      track_sent <= 1'b0;
    end else begin
      if (fifo_pop) begin
        sb_valid   <= 1'b1;
        sb_data    <= fifo_data[read_pointer];
        sb_id      <= fifo_slot[read_pointer];
        sb_erasure <= fifo_erasure[read_pointer];
        sb_last    <= fifo_word[read_pointer] == 5'(WORDS - 1);
        sb_word    <= fifo_word[read_pointer];
      end else if (sb_ready) begin
        sb_valid   <= 1'b0;
      end
      if (start) begin
        track_sent <= 1'b0;
      end else if (fifo_pop && state != ERASE) begin
        track_sent <= 1'b1;
      end
    end
  end

endmodule
