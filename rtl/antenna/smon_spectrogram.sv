// Spectrogram writer: 32 frame slots of log power, slot flags and the freeze on the stop frame.
module smon_spectrogram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         log_valid,
  input  logic         log_valid_next,
  input  logic [7:0]   log_slot,
  input  logic [7:0]   log_seq,
  input  logic [2:0]   log_tag,
  input  logic [7:0]   log_power,
  input  logic [3:0]   frame_clean,       // indexed by the frame tag's low bits
  input  logic         frame_event,       // restart, release or enable at the input stage
  input  logic         event_command,
  input  logic [2:0]   event_tag,         // tag of the first frame after the event
  input  logic         command_waiting,   // a restart or release not yet applied at the input stage
  input  logic         enable,
  input  logic         group_start,       // the input stage's count entered a new group of 32 frames
  input  logic [2:0]   group_number,      // frame number bits 7 to 5 of that group
  input  logic         stop_valid,        // partition port, not registered
  input  logic [7:0]   stop_seq,          // partition port, not registered
  output logic         stop_armed,
  output logic         stopped,
  output logic         cmd_pending,
  output logic [7:0]   stop_frame,        // last stop frame received
  output logic [31:0]  slot_written,
  output logic [31:0]  slot_clean,
  output logic [31:0][2:0] slot_lap,      // frame number bits 7 to 5 of each slot's frame
  input  logic         read_active,       // readout of this buffer in progress
  output logic         read_ready,        // reads may be issued in this cycle
  input  logic         read_en,
  input  logic [4:0]   read_slot,
  input  logic [3:0]   read_word,
  output logic [127:0] read_data_low,     // frame slots 0 to 15
  output logic [127:0] read_data_high     // frame slots 16 to 31
);

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;
  logic enable_seen;
  logic event_pending;
  logic group_clear_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= log_valid_next | log_valid | (enable ^ enable_seen) | read_active
                   | frame_event | (event_pending & ~enable) | group_clear_next;
    end
  end

  smon_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign read_ready = gate_enable;

  // FRAME STATE
  logic [4:0] frame_slot;
  logic [3:0] word_index;
  logic       frame_start;
  logic       enable_rise;
  logic       table_clean;
  logic       clean_copy;

  assign frame_slot  = log_seq[4:0];
  assign word_index  = log_slot[7:4];
  assign frame_start = log_valid & (log_slot == 8'd0);
  assign table_clean = frame_clean[log_tag[1:0]];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= enable;
    end
  end

  assign enable_rise = enable & ~enable_seen;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clean_copy <= 1'b0;
    end else if (frame_start) begin
      clean_copy <= table_clean;
    end
  end

  // EVENTS
  // One event is held, and the input stage keeps the tag of the latest. It is
  // taken at the first slot 0 whose tag is not behind it, because frames from
  // before the event are still on their way. A disabled writer writes
  // nothing, so it takes the event at once.
  logic       event_is_command;
  logic       tag_behind;
  logic       event_take;
  logic       command_take;

  assign tag_behind   = (log_tag - event_tag) >= 3'd4;
  assign event_take   = event_pending & gate_enable & (~enable | (frame_start & ~tag_behind));
  assign command_take = event_take & event_is_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pending    <= 1'b0;
      event_is_command <= 1'b0;
    end else if (frame_event) begin
      event_pending    <= 1'b1;
      event_is_command <= event_command | (event_is_command & ~event_take);
    end else if (event_take) begin
      event_pending    <= 1'b0;
      event_is_command <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
    end else begin
      cmd_pending <= command_waiting | (frame_event & event_command) | (event_is_command & ~event_take);
    end
  end

  // FREEZE INPUT REGISTER
  logic       frozen;
  logic       frozen_next;
  logic       freeze_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_armed <= 1'b0;
    end else if (stop_valid) begin
      stop_armed <= 1'b1;
    end else if (freeze_now | command_take | frozen) begin
      stop_armed <= 1'b0;
    end
  end

  // Every stop is taken, enabled or not, because the readout numbers the
  // slots from it as the top numbers the headers from STOP_FRAME.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_frame <= 8'd0;
    end else if (stop_valid) begin
      stop_frame <= stop_seq;
    end
  end

  // STOP RULE
  // The stop frame is written whole and then the writer freezes. A stop frame
  // that arrives after its last word and before the next frame's first word
  // freezes the writer before that word.
  logic       word_end;
  logic       first_word;
  logic       last_word;
  logic [7:0] stop_distance;
  logic       stop_passed;
  logic       stop_behind;
  logic       stop_current;
  logic       word_write;

  assign word_end     = log_valid & (log_slot[3:0] == 4'd15) & enable & ~frozen;
  assign first_word   = word_index == 4'd0;
  assign last_word    = word_index == 4'd15;

  // A stop frame that has passed, because it arrived late or was dropped,
  // stops the writer before the next frame's first word.
  assign stop_distance = log_seq - stop_frame;
  assign stop_passed  = stop_armed & (stop_distance != 8'd0) & ~stop_distance[7];
  assign stop_behind  = stop_passed & first_word;
  assign stop_current = stop_armed & last_word & (stop_frame == log_seq);
  assign word_write   = word_end & ~stop_behind;
  assign freeze_now   = (word_end & stop_behind) | (word_write & stop_current);
  assign frozen_next  = ~command_take & (frozen | freeze_now);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else begin
      frozen <= frozen_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= 1'b1;
    end else begin
      stopped <= frozen_next | ~enable;
    end
  end

  // OLD SLOTS
  // Frame numbers come round after 256 frames, so a slot that has not been written for that
  // long, because its antenna was without samples or disabled, or because its frame was
  // dropped lap after lap, could match the readout's frame again. Whenever the input stage's
  // count enters a new group of 32 frames (its own, or antenna 0's while it takes no
  // frames), the slots of the two groups that follow it modulo 8, 161 to 224 frames back,
  // lose their written flags. No stop frame lies that far from the count, so no slot that a
  // capture can hold is cleared. A stop that has reached the writer ends the
  // clearing until the next restart, release or enable, so that a frozen buffer, or that of
  // a partition disabled at the freeze, stays as it was.
  logic       frame_written;
  logic       clearing_open;
  logic       group_clear;
  logic [2:0] clear_first;
  logic [2:0] clear_second;

  assign frame_written    = word_write & last_word;
  assign group_clear_next = group_start & clearing_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_open <= 1'b1;
    end else if (stop_valid) begin
      clearing_open <= 1'b0;
    end else if (command_take | enable_rise) begin
      clearing_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_clear  <= 1'b0;
      clear_first  <= 3'd0;
      clear_second <= 3'd0;
    end else begin
      group_clear  <= group_clear_next;
      clear_first  <= group_number + 3'd1;
      clear_second <= group_number + 3'd2;
    end
  end

  // SLOT FLAGS
  // A slot keeps the lap of the frame last written into it, and the readout
  // compares it with the lap of the frame that it reads, so that a slot
  // passed over by dropped frames, or written after the stop frame, reads as
  // not written.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_written <= '0;
      slot_clean   <= '0;
    end else if (event_take | enable_rise) begin
      slot_written <= '0;
    end else begin
      if (group_clear) begin
        for (int slot = 0; slot < 32; slot++) begin
          if (slot_lap[slot] == clear_first || slot_lap[slot] == clear_second) begin
            slot_written[slot] <= 1'b0;
          end
        end
      end
      if (word_write & first_word) begin
        slot_written[frame_slot] <= 1'b0;
        slot_clean[frame_slot]   <= 1'b0;
      end
      if (frame_written) begin
        slot_written[frame_slot] <= 1'b1;
        slot_clean[frame_slot]   <= clean_copy;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (frame_written) begin
      slot_lap[frame_slot] <= log_seq[7:5];
    end
  end

  // PACKING
  // Bytes 0 to 14 wait here and byte 15 goes straight to the memory with them.
  logic [119:0] packed_bytes;

  always_ff @(posedge gated_clk) begin
    for (int byte_index = 0; byte_index < 15; byte_index++) begin
      if (log_valid & (log_slot[3:0] == 4'(byte_index))) begin
        packed_bytes[8*byte_index +: 8] <= log_power;
      end
    end
  end

  // MEMORIES
  // Writes take precedence. Reads come only from a readout of the frozen
  // buffer, so the two meet only if software releases during a readout.
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic       write_low;
  logic       write_high;
  logic       read_low;
  logic       read_high;

  assign write_address = {frame_slot[3:0], word_index};
  assign read_address  = {read_slot[3:0], read_word};
  assign write_low     = word_write & ~frame_slot[4];
  assign write_high    = word_write & frame_slot[4];
  assign read_low      = read_en & ~read_slot[4];
  assign read_high     = read_en & read_slot[4];

  // The chip enables are cleared in reset, because synthesis gates each
  // wrapper's output register with a read flag that follows its chip enable.
  // After a main reset of two cycles the flags would stay unknown otherwise.
  smon_ram_256x128 u_buffer_low (
    .clk   (gated_clk),
    .en    ((write_low | read_low) & rst_n),
    .we    (write_low),
    .addr  (write_low ? write_address : read_address),
    .wdata ({log_power, packed_bytes}),
    .rdata (read_data_low)
  );

  smon_ram_256x128 u_buffer_high (
    .clk   (gated_clk),
    .en    ((write_high | read_high) & rst_n),
    .we    (write_high),
    .addr  (write_high ? write_address : read_address),
    .wdata ({log_power, packed_bytes}),
    .rdata (read_data_high)
  );

  // CHECKS
`ifndef SYNTHESIS
  // Checks start once reset has acted, because registers start at random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  gate_open : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) (log_valid | read_en) |-> gate_enable);
`endif

endmodule
