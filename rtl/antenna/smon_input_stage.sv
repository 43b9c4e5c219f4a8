// Sample input registers, frame alignment, sequence numbers and warm-up of one antenna.
module smon_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SAMPLE PORTS
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,
  input  logic        rx_sof,

  // CONTROL
  input  logic        enable,         // CONTROL.enable
  input  logic        cmd_restart,
  input  logic        cmd_release,
  input  logic        sync_valid,     // FRAME_SYNC from the top, once a frame of antenna 0
  input  logic [31:0] sync_number,    // the number of antenna 0's next frame

  // SAMPLE STREAM
  output logic        in_valid,
  output logic [7:0]  in_slot,
  output logic [7:0]  in_seq,
  output logic [2:0]  in_tag,
  output logic [11:0] in_i,
  output logic [11:0] in_q,

  // FRAME REPORTS
  output logic        frame_start,
  output logic [7:0]  frame_seq,
  output logic        frame_error,

  // FRAME TABLE AND EVENTS
  output logic [3:0]  frame_clean,      // indexed by the frame tag's low bits
  output logic [3:0][23:0] frame_upper, // frame number bits 31 to 8, indexed likewise
  output logic        frame_event,      // restart, release or enable applied at a frame start
  output logic        event_command,    // the event is a restart or release
  output logic [2:0]  event_tag,        // tag of the next tagged frame at the event
  output logic        command_waiting,  // a restart or release not yet applied

  // FRAME GROUPS
  output logic        group_start,      // the count entered a new group of 32 frames
  output logic [2:0]  group_number      // bits 7 to 5 of the count in that group
);

  // PORT REGISTERS
  logic        sample_valid;
  logic        sample_sof;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        restart_command;
  logic        release_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid    <= 1'b0;
      restart_command <= 1'b0;
      release_command <= 1'b0;
    end else begin
      sample_valid    <= rx_valid;
      restart_command <= cmd_restart;
      release_command <= cmd_release;
    end
  end

  always_ff @(posedge clk) begin
    sample_sof <= rx_sof;
    sample_i   <= rx_i;
    sample_q   <= rx_q;
  end

  // FRAME ALIGNMENT
  logic       started;      // a frame start has been seen since reset
  logic [7:0] count;        // slot of the next sample
  logic       frame_begin;
  logic       misplaced;
  logic       sample_taken;
  logic [7:0] slot;

  assign frame_begin  = sample_valid & (sample_sof | (started & (count == 8'd0)));
  assign misplaced    = sample_valid & started & (sample_sof != (count == 8'd0));
  assign sample_taken = sample_valid & (sample_sof | started);
  assign slot         = frame_begin ? 8'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      count   <= 8'd0;
    end else if (sample_taken) begin
      started <= 1'b1;
      count   <= slot + 8'd1;
    end
  end

  // COMMANDS
  logic restart_pending;
  logic release_pending;
  logic restart_applied;
  logic release_applied;

  // The window drops a frame that cuts the previous one short, so a command
  // waits for the next frame start instead of being lost with it.
  logic cut_start;
  logic command_start;

  assign cut_start       = frame_begin & misplaced & (count != 8'd0);
  assign command_start   = frame_begin & ~cut_start;
  assign restart_applied = command_start & restart_pending;
  assign release_applied = command_start & release_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      restart_pending <= (restart_pending & ~command_start) | restart_command;
      release_pending <= (release_pending & ~command_start) | release_command;
    end
  end

  // SEQUENCE NUMBER
  // The partition counts its own frame starts with a 32-bit number that a restart leaves
  // alone. The top sends antenna 0's next frame number once a frame, half a frame after
  // antenna 0's frame start. A partition that had no frame start between two of them, or
  // that applies a restart, takes that number at its next frame start, so that it numbers
  // its frames as antenna 0 does after a time without samples or a late restart. It takes
  // it only while no frame start has followed it, since the number is then one behind.
  logic [31:0] sequence_number;
  logic [31:0] next_sequence;
  logic [31:0] sync_next;
  logic        sync_fresh;     // no frame start since the last sync
  logic        start_seen;     // a frame start since the last sync
  logic        resync;         // a whole sync period passed without a frame start
  logic        take_sync;

  assign take_sync     = sync_fresh & (resync | restart_applied);
  assign next_sequence = take_sync ? sync_next : sequence_number + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= 32'd0;
    end else if (frame_begin) begin
      sequence_number <= next_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_next  <= 32'd0;
      sync_fresh <= 1'b0;
      start_seen <= 1'b0;
      resync     <= 1'b0;
    end else if (sync_valid) begin
      // a frame start in the cycle of the sync belongs to the period before it
      sync_next  <= sync_number;
      sync_fresh <= 1'b1;
      start_seen <= 1'b0;
      resync     <= (resync & ~frame_begin) | ~(start_seen | frame_begin);
    end else if (frame_begin) begin
      sync_fresh <= 1'b0;
      start_seen <= 1'b1;
      resync     <= 1'b0;
    end
  end

  // FRAME GROUPS
  // The spectrogram writer clears the slots of frames from long ago whenever the count
  // enters a new group of 32 frames. The count is the partition's own while it receives
  // frames and antenna 0's, from the syncs, while it takes none, so that the slots of a
  // partition without samples age as well.
  logic       idle_period;  // the sync period that a sync ends had no frame start
  logic [2:0] count_group;

  assign idle_period = sync_valid & ~(start_seen | frame_begin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_group <= 3'd0;
      group_start <= 1'b0;
    end else begin
      group_start <= 1'b0;
      if (frame_begin) begin
        count_group <= next_sequence[7:5];
        group_start <= next_sequence[7:5] != count_group;
      end else if (idle_period) begin
        count_group <= sync_number[7:5];
        group_start <= sync_number[7:5] != count_group;
      end
    end
  end

  assign group_number = count_group;

  // ENABLE AND WARM-UP
  // Enable changes take effect at frame starts, so that every frame sent on
  // is whole. A frame is processed if enable was high at its start.
  logic       active;        // current frame is processed
  logic       enable_steady; // enable high since the current frame started
  logic [1:0] good_frames;   // completed good frames before this one, saturating
  logic       dropped;       // current frame cut the previous one short
  logic       warmup_restart;
  logic       frame_active;
  logic       sample_active;
  logic       frame_complete;

  // The window completes a cut frame in the cycles of the frame that cut it,
  // so that frame is sent if the cut frame was and not otherwise, whatever
  // enable is.
  assign frame_active   = cut_start ? active : enable;
  assign warmup_restart = restart_applied | misplaced | ~active | ~enable_steady;
  assign sample_active  = frame_begin ? frame_active : active;
  assign frame_complete = sample_taken & sample_active & (slot == 8'd255) & ~dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (frame_begin) begin
      dropped <= cut_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      enable_steady <= 1'b0;
    end else if (frame_begin) begin
      active        <= frame_active;
      enable_steady <= enable;
    end else begin
      enable_steady <= enable_steady & enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good_frames <= 2'd0;
    end else if (frame_begin && warmup_restart) begin
      good_frames <= 2'd0;
    end else if (frame_complete && good_frames != 2'd3) begin
      good_frames <= good_frames + 2'd1;
    end
  end

  // FRAME TAG
  // The tag counts the frames that leave the window and ignores restarts, so
  // that the units downstream can tell a frame from before a command from one
  // after it. Frames that are not sent leave it alone, because the pipeline
  // holds the frames in flight while the antenna is disabled.
  // A dropped frame keeps the tag of the frame that it cut, which the window
  // completes in its place. Tagged frames then start at least 256 valid
  // samples apart, so a frame's clean entry and its place in the writer's
  // four-tag window hold until its slot 0 has reached the statistics unit
  // and the writer.
  logic       frame_sent;
  logic       frame_tagged;
  logic [2:0] frame_tag;
  logic [2:0] next_tag;

  assign frame_sent   = frame_begin & frame_active;
  assign frame_tagged = frame_sent & ~cut_start;
  assign next_tag     = frame_tag + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_tag <= 3'd0;
    end else if (frame_tagged) begin
      frame_tag <= next_tag;
    end
  end

  // FRAME TABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_clean <= 4'd0;
    end else if (frame_tagged) begin
      frame_clean[next_tag[1:0]] <= 1'b0;
    end else if (frame_complete && good_frames == 2'd3) begin
      frame_clean[frame_tag[1:0]] <= 1'b1;
    end
  end

  // The statistics unit extends the 8-bit number of the frame that it takes with the upper
  // bits kept here under the frame's tag, for the trace header and trailer.
  always_ff @(posedge clk) begin
    if (frame_tagged) begin
      frame_upper[next_tag[1:0]] <= next_sequence[31:8];
    end
  end

  // EVENTS
  // The writer learns of a command or an enable from an event, because the
  // frame at which it applies may be dropped or not sent and never reach the
  // writer. The event carries the tag that the next tagged frame takes. The
  // enable event goes with the first frame sent after one that was not sent
  // throughout, since frames from before the enable are still in the window
  // and FFT.
  logic enable_start;
  logic command_applied;

  assign enable_start    = frame_sent & ~(active & enable_steady);
  assign command_applied = restart_applied | release_applied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_event   <= 1'b0;
      event_command <= 1'b0;
    end else begin
      frame_event   <= enable_start | command_applied;
      event_command <= command_applied;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_start | command_applied) begin
      event_tag <= next_tag;
    end
  end

  assign command_waiting = restart_command | release_command | restart_pending | release_pending;

  // FRAME REPORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_error <= 1'b0;
      frame_seq   <= 8'd0;
    end else begin
      frame_start <= frame_begin;
      frame_error <= misplaced;
      if (frame_begin) begin
        frame_seq <= next_sequence[7:0];
      end
    end
  end


  // SAMPLE STREAM
  logic stream_clock;

  smon_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (stream_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sample_taken & sample_active;
    end
  end

  always_ff @(posedge stream_clock) begin
    in_slot <= slot;
    in_seq  <= frame_begin ? next_sequence[7:0] : sequence_number[7:0];
    in_tag  <= frame_tagged ? next_tag : frame_tag;
    in_i    <= sample_i;
    in_q    <= sample_q;
  end

endmodule
