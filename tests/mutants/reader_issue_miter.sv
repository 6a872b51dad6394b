// Buffer reader and a mutated copy on the same inputs, from the same start state.
module reader_issue_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         hand_rst_n,
  input logic [185:0] held_map,
  input logic         track_toggle,
  input logic         read_enable,
  input logic [255:0] sram_dout1,
  input logic         sb_ready
);

  // OUTPUTS
  logic        design_ack_toggle;
  logic [7:0]  design_slot_gray;
  logic [7:0]  design_sram_csb1;
  logic [8:0]  design_sram_addr1;
  logic [31:0] design_sb_data;
  logic [7:0]  design_sb_id;
  logic        design_sb_erasure;
  logic        design_sb_last;
  logic        design_sb_valid;
  logic [7:0]  design_tracks_read;
  logic        design_reading;
  logic        mutant_ack_toggle;
  logic [7:0]  mutant_slot_gray;
  logic [7:0]  mutant_sram_csb1;
  logic [8:0]  mutant_sram_addr1;
  logic [31:0] mutant_sb_data;
  logic [7:0]  mutant_sb_id;
  logic        mutant_sb_erasure;
  logic        mutant_sb_last;
  logic        mutant_sb_valid;
  logic [7:0]  mutant_tracks_read;
  logic        mutant_reading;
`ifdef ERASED_SLOTS
  logic [7:0]  design_erased_slots;
  logic [7:0]  mutant_erased_slots;
`endif

  rdc_buffer_read u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .hand_rst_n   (hand_rst_n),
    .held_map     (held_map),
    .track_toggle (track_toggle),
    .ack_toggle   (design_ack_toggle),
    .slot_gray    (design_slot_gray),
    .read_enable  (read_enable),
    .sram_csb1    (design_sram_csb1),
    .sram_addr1   (design_sram_addr1),
    .sram_dout1   (sram_dout1),
    .sb_data      (design_sb_data),
    .sb_id        (design_sb_id),
    .sb_erasure   (design_sb_erasure),
    .sb_last      (design_sb_last),
    .sb_valid     (design_sb_valid),
    .sb_ready     (sb_ready),
    .tracks_read  (design_tracks_read),
`ifdef ERASED_SLOTS
    .erased_slots (design_erased_slots),
`endif
    .reading      (design_reading)
`ifdef READ_GATE
    ,
    .clk_read     (clk),
    .active       ()
`endif
  );

  rdc_buffer_read_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .hand_rst_n   (hand_rst_n),
    .held_map     (held_map),
    .track_toggle (track_toggle),
    .ack_toggle   (mutant_ack_toggle),
    .slot_gray    (mutant_slot_gray),
    .read_enable  (read_enable),
    .sram_csb1    (mutant_sram_csb1),
    .sram_addr1   (mutant_sram_addr1),
    .sram_dout1   (sram_dout1),
    .sb_data      (mutant_sb_data),
    .sb_id        (mutant_sb_id),
    .sb_erasure   (mutant_sb_erasure),
    .sb_last      (mutant_sb_last),
    .sb_valid     (mutant_sb_valid),
    .sb_ready     (sb_ready),
    .tracks_read  (mutant_tracks_read),
`ifdef ERASED_SLOTS
    .erased_slots (mutant_erased_slots),
`endif
    .reading      (mutant_reading)
`ifdef READ_GATE
    ,
    .clk_read     (clk),
    .active       ()
`endif
  );

  // REGISTERS THAT MUST AGREE
  // Everything but the slot number on its way from issue to the FIFO. The FIFO entries have
  // no reset, so they are compared whole, written or not.
  logic same_control;
  logic same_pipeline;
  logic same_fifo;
  logic same_count;

  assign same_control = u_design.state == u_mutant.state
    && u_design.issue_slot == u_mutant.issue_slot
    && u_design.issue_word == u_mutant.issue_word
    && u_design.issue_address == u_mutant.issue_address
    && u_design.slot_map == u_mutant.slot_map
    && u_design.last_accepted == u_mutant.last_accepted
    && u_design.tracks_read == u_mutant.tracks_read
    && u_design.toggle_seen == u_mutant.toggle_seen
    && u_design.ack_toggle == u_mutant.ack_toggle
    && u_design.position == u_mutant.position
    && u_design.slot_gray == u_mutant.slot_gray
    && u_design.slot_passed == u_mutant.slot_passed
    && u_design.u_toggle_sync.meta == u_mutant.u_toggle_sync.meta
    && u_design.u_toggle_sync.q == u_mutant.u_toggle_sync.q
    && u_design.u_hand_sync.meta == u_mutant.u_hand_sync.meta
    && u_design.u_hand_sync.q == u_mutant.u_hand_sync.q;

  assign same_pipeline = u_design.sram_csb1 == u_mutant.sram_csb1
    && u_design.sram_addr1 == u_mutant.sram_addr1
    && u_design.i_valid == u_mutant.i_valid
    && u_design.i_erasure == u_mutant.i_erasure
    && u_design.i_word == u_mutant.i_word
    && u_design.m_valid == u_mutant.m_valid
    && u_design.m_select == u_mutant.m_select
    && u_design.m_erasure == u_mutant.m_erasure
    && u_design.m_word == u_mutant.m_word
    && u_design.c_data == u_mutant.c_data
    && u_design.c_valid == u_mutant.c_valid
    && u_design.c_erasure == u_mutant.c_erasure
    && u_design.c_word == u_mutant.c_word
    && u_design.sb_valid == u_mutant.sb_valid
    && u_design.sb_data == u_mutant.sb_data
    && u_design.sb_id == u_mutant.sb_id
    && u_design.sb_erasure == u_mutant.sb_erasure
    && u_design.sb_last == u_mutant.sb_last
    && u_design.sb_word == u_mutant.sb_word
    && u_design.track_sent == u_mutant.track_sent;

  always_comb begin
    same_fifo = u_design.write_pointer == u_mutant.write_pointer
      && u_design.read_pointer == u_mutant.read_pointer
      && u_design.fifo_count == u_mutant.fifo_count;
    for (int entry = 0; entry < 4; entry++) begin
      same_fifo = same_fifo
        && u_design.fifo_data[entry] == u_mutant.fifo_data[entry]
        && u_design.fifo_erasure[entry] == u_mutant.fifo_erasure[entry]
        && u_design.fifo_slot[entry] == u_mutant.fifo_slot[entry]
        && u_design.fifo_word[entry] == u_mutant.fifo_word[entry];
    end
  end

`ifdef ERASED_SLOTS
  assign same_count = u_design.erased_count == u_mutant.erased_count
    && u_design.erased_slots == u_mutant.erased_slots;
`else
  assign same_count = 1'b1;
`endif

  // Release 1.5's retiming flops, on the free clock and the reader's own reset
  logic same_retimed;

`ifdef RETIMED
  assign same_retimed = u_design.request_retimed == u_mutant.request_retimed
    && u_design.read_enable_retimed == u_mutant.read_enable_retimed
    && u_design.position_zero_retimed == u_mutant.position_zero_retimed;
`else
  assign same_retimed = 1'b1;
`endif

  // START STATE
  // Both copies power up alike, in any state, reset or not.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (same_control && same_pipeline && same_fifo && same_count && same_retimed);
      assume (u_design.i_slot == u_mutant.i_slot && u_design.m_slot == u_mutant.m_slot
              && u_design.c_slot == u_mutant.c_slot);
    end
  end

  // INVARIANT
  // A slot number that is held as valid agrees, and nothing else differs.
  always_comb begin
    invariant_control: assert (same_control);
    invariant_pipeline: assert (same_pipeline);
    invariant_fifo: assert (same_fifo);
    invariant_count: assert (same_count);
    invariant_retimed: assert (same_retimed);
    invariant_issue_slot: assert (!u_design.i_valid || u_design.i_slot == u_mutant.i_slot);
    invariant_macro_slot: assert (!u_design.m_valid || u_design.m_slot == u_mutant.m_slot);
    invariant_capture_slot: assert (!u_design.c_valid || u_design.c_slot == u_mutant.c_slot);
  end

  // PORTS IN EVERY CYCLE
  always_comb begin
    port_ack_toggle: assert (design_ack_toggle == mutant_ack_toggle);
    port_slot_gray: assert (design_slot_gray == mutant_slot_gray);
    port_sram_csb1: assert (design_sram_csb1 == mutant_sram_csb1);
    port_sram_addr1: assert (design_sram_addr1 == mutant_sram_addr1);
    port_sb_data: assert (design_sb_data == mutant_sb_data);
    port_sb_id: assert (design_sb_id == mutant_sb_id);
    port_sb_erasure: assert (design_sb_erasure == mutant_sb_erasure);
    port_sb_last: assert (design_sb_last == mutant_sb_last);
    port_sb_valid: assert (design_sb_valid == mutant_sb_valid);
    port_tracks_read: assert (design_tracks_read == mutant_tracks_read);
    port_reading: assert (design_reading == mutant_reading);
`ifdef ERASED_SLOTS
    port_erased_slots: assert (design_erased_slots == mutant_erased_slots);
`endif
  end

endmodule
