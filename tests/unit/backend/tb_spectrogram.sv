// Unit testbench of the spectrogram writer: slot flags and laps, stop rules, slot ageing and events.
module tb_spectrogram;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         log_valid = 1'b0;
  logic         log_valid_next = 1'b0;
  logic [7:0]   log_slot = '0;
  logic [7:0]   log_seq = '0;
  logic [2:0]   log_tag = '0;
  logic [7:0]   log_power = '0;
  logic [3:0]   frame_clean = '0;
  logic         frame_event = 1'b0;
  logic         event_command = 1'b0;
  logic [2:0]   event_tag = '0;
  logic         command_waiting = 1'b0;
  logic         enable = 1'b1;
  logic         group_start = 1'b0;
  logic [2:0]   group_number = '0;
  logic         stop_valid = 1'b0;
  logic [7:0]   stop_seq = '0;
  logic         stop_armed;
  logic         stopped;
  logic         cmd_pending;
  logic [7:0]   stop_frame;
  logic [31:0]  slot_written;
  logic [31:0]  slot_clean;
  logic [31:0][2:0] slot_lap;
  logic         read_ready;
  logic [127:0] read_data_low;
  logic [127:0] read_data_high;

  always #5 clk = ~clk;

  smon_spectrogram dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .log_valid         (log_valid),
    .log_valid_next    (log_valid_next),
    .log_slot          (log_slot),
    .log_seq           (log_seq),
    .log_tag           (log_tag),
    .log_power         (log_power),
    .frame_clean       (frame_clean),
    .frame_event       (frame_event),
    .event_command     (event_command),
    .event_tag         (event_tag),
    .command_waiting   (command_waiting),
    .enable            (enable),
    .group_start       (group_start),
    .group_number      (group_number),
    .stop_valid        (stop_valid),
    .stop_seq          (stop_seq),
    .stop_armed        (stop_armed),
    .stopped           (stopped),
    .cmd_pending       (cmd_pending),
    .stop_frame        (stop_frame),
    .slot_written      (slot_written),
    .slot_clean        (slot_clean),
    .slot_lap          (slot_lap),
    .read_active       (1'b0),
    .read_ready        (read_ready),
    .read_en           (1'b0),
    .read_slot         (5'd0),
    .read_word         (4'd0),
    .read_data_low     (read_data_low),
    .read_data_high    (read_data_high)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  // REFERENCE
  // Frame-level rules. A held event is taken at the first frame start whose
  // tag is not behind it, or at once while disabled. The first word stops
  // the writer when the stop frame has passed, and otherwise clears the
  // slot's flags. The last word sets the flags and the slot's lap and stops
  // the writer on the stop frame. When the input count enters a new group of
  // 32 frames, the slots of the two groups after it lose their written flags,
  // except from a stop until the next command or enable.
  bit reference_written[32];
  bit reference_clean[32];
  int reference_lap[32];
  bit reference_frozen = 1'b0;
  bit reference_armed = 1'b0;
  int reference_stop = 0;
  bit reference_ageing = 1'b1;
  int groups_aged = 0;
  bit reference_event = 1'b0;
  bit reference_command = 1'b0;
  int reference_event_tag = 0;
  int events_taken = 0;

  function automatic void reference_take();
    for (int slot = 0; slot < 32; slot++) begin
      reference_written[slot] = 1'b0;
    end
    if (reference_command) begin
      reference_armed  = 1'b0;
      reference_frozen = 1'b0;
      reference_ageing = 1'b1;
    end
    reference_event   = 1'b0;
    reference_command = 1'b0;
    events_taken++;
  endfunction

  function automatic void reference_first_word(int seq, int tag);
    int distance;

    if (reference_event && ((tag - reference_event_tag) & 7) < 4) begin
      reference_take();
    end
    distance = (seq - reference_stop) & 255;
    if (!reference_frozen && reference_armed && distance >= 1 && distance < 128) begin
      reference_frozen = 1'b1;
      reference_armed  = 1'b0;
    end
    if (!reference_frozen) begin
      reference_written[seq % 32] = 1'b0;
      reference_clean[seq % 32]   = 1'b0;
    end
  endfunction

  function automatic void reference_last_word(int seq, bit clean);
    if (reference_frozen) begin
      return;
    end
    reference_written[seq % 32] = 1'b1;
    reference_clean[seq % 32]   = clean;
    reference_lap[seq % 32]     = (seq >> 5) & 7;
    if (reference_armed && reference_stop == seq) begin
      reference_frozen = 1'b1;
      reference_armed  = 1'b0;
    end
  endfunction

  function automatic void reference_stop_arrives(int seq);
    reference_stop = seq;
    if (!reference_frozen) begin
      reference_armed = 1'b1;
    end
    reference_ageing = 1'b0;
  endfunction

  function automatic void reference_group(int group);
    if (!reference_ageing) begin
      return;
    end
    for (int slot = 0; slot < 32; slot++) begin
      if (reference_lap[slot] == ((group + 1) & 7) || reference_lap[slot] == ((group + 2) & 7)) begin
        reference_written[slot] = 1'b0;
      end
    end
    groups_aged++;
  endfunction

  // The frame that the readout of the last stop frame reads from a slot.
  function automatic int read_frame(input int slot);
    return (int'(stop_frame) - ((int'(stop_frame) - slot) & 31)) & 255;
  endfunction

  // What the readout of the last stop frame shows for frame seq.
  function automatic bit reads_written(input int seq);
    return slot_written[seq % 32] && slot_lap[seq % 32] == 3'(seq >> 5);
  endfunction

  task automatic compare(input string step);
    int seq;

    for (int slot = 0; slot < 32; slot++) begin
      if (slot_written[slot] != reference_written[slot]
          || (reference_written[slot] && (slot_clean[slot] != reference_clean[slot]
                                          || slot_lap[slot] != 3'(reference_lap[slot])))) begin
        fail($sformatf("%s: slot %0d written %0d clean %0d lap %0d, expected written %0d clean %0d lap %0d", step,
                       slot, slot_written[slot], slot_clean[slot], slot_lap[slot], reference_written[slot],
                       reference_clean[slot], reference_lap[slot]));
      end
      seq = read_frame(slot);
      if (reads_written(seq) != (reference_written[slot] && reference_lap[slot] == ((seq >> 5) & 7))) begin
        fail($sformatf("%s: frame %0d reads written %0d", step, seq, reads_written(seq)));
      end
    end
    if (stopped != (reference_frozen || !enable) || stop_armed != reference_armed
        || stop_frame != 8'(reference_stop)) begin
      fail($sformatf("%s: stopped %0d armed %0d stop frame %0d, expected %0d %0d %0d", step, stopped,
                     stop_armed, stop_frame, reference_frozen, reference_armed, reference_stop));
    end
    if (cmd_pending != (reference_command || command_waiting)) begin
      fail($sformatf("%s: cmd_pending %0d, expected %0d", step, cmd_pending, reference_command || command_waiting));
    end
  endtask

  // WORD WRITES
  int words_written[256];

  always @(posedge clk) begin
    if (rst_n && dut.word_write) begin
      words_written[log_seq]++;
    end
  end

  // INPUT FRAME STARTS
  // The input stage counts every frame start, dropped and unsent frames
  // included, about a frame before the frame reaches the writer, and reports
  // each new group of 32 frames that the count enters.
  int input_seq = 0;

  task automatic input_start(input int seq);
    @(negedge clk);
    input_seq = seq & 255;
    if (3'(input_seq >> 5) != group_number) begin
      group_start  = 1'b1;
      group_number = 3'(input_seq >> 5);
      reference_group(input_seq >> 5);
    end
    @(negedge clk);
    group_start = 1'b0;
  endtask

  task automatic input_frames(input int frames);
    repeat (frames) begin
      input_start((input_seq + 1) & 255);
    end
  endtask

  // EVENTS
  // The input stage sends an event at a frame start with the tag of the next
  // tagged frame, about a frame before that frame reaches the writer.
  task automatic send_event(input bit command, input int tag);
    @(negedge clk);
    frame_event   = 1'b1;
    event_command = command;
    event_tag     = 3'(tag);
    if (reference_event) begin
      reference_command = reference_command | command;
    end else begin
      reference_command = command;
    end
    reference_event     = 1'b1;
    reference_event_tag = tag;
    @(negedge clk);
    frame_event   = 1'b0;
    event_command = 1'b0;
  endtask

  // A disabled writer takes a held event within a few cycles, and an enable
  // clears every written flag.
  bit enable_seen = 1'b1;

  always @(negedge clk) begin
    if (rst_n && !enable && reference_event) begin
      reference_take();
    end
    if (rst_n && enable && !enable_seen) begin
      for (int slot = 0; slot < 32; slot++) begin
        reference_written[slot] = 1'b0;
      end
      reference_ageing = 1'b1;
    end
    enable_seen = enable;
  end

  // LOG STREAM
  // Every frame that reaches the writer takes the next tag. Dropped frames
  // keep the tag of the frame they cut and never arrive, so a skipped frame
  // number leaves the tag alone. A stop or an event for the next frame can be
  // delivered at a given slot of the frame.
  int stream_tag = 0;

  task automatic send_frame(input int seq, input bit clean, input int stop_slot = -1, input int stop = 0,
                            input int event_slot = -1, input bit command = 1'b0, input bit restart = 1'b0,
                            input int event_ahead = 1);
    bit next_valid;
    int slot;
    int tag;

    if (restart) begin
      input_start(seq);
    end else begin
      while (input_seq != seq) begin
        input_frames(1);
      end
    end
    stream_tag = stream_tag + 1;
    tag        = stream_tag;

    @(negedge clk);
    frame_clean[tag % 4] = clean;
    words_written[seq]   = 0;
    slot           = 0;
    next_valid     = 1'b1;
    log_valid_next = 1'b1;
    while (slot < 256) begin
      @(negedge clk);
      stop_valid  = 1'b0;
      frame_event = 1'b0;
      log_valid   = next_valid;
      if (log_valid) begin
        log_slot  = 8'(slot);
        log_seq   = 8'(seq);
        log_tag   = 3'(tag);
        log_power = 8'($urandom_range(0, 255));
        if (slot == 0) begin
          reference_first_word(seq, tag);
        end
        if (slot == stop_slot) begin
          stop_valid = 1'b1;
          stop_seq   = 8'(stop);
          reference_stop_arrives(stop);
        end
        if (slot == event_slot) begin
          frame_event   = 1'b1;
          event_command = command;
          event_tag     = 3'(tag + event_ahead);
          reference_command   = (reference_event & reference_command) | command;
          reference_event     = 1'b1;
          reference_event_tag = tag + event_ahead;
        end
        if (slot == 255) begin
          reference_last_word(seq, clean);
        end
        slot++;
      end
      next_valid     = (slot < 256) && ($urandom_range(0, 99) >= 15);
      log_valid_next = next_valid;
    end
    @(negedge clk);
    log_valid      = 1'b0;
    log_valid_next = 1'b0;
    stop_valid     = 1'b0;
    frame_event    = 1'b0;
    event_command  = 1'b0;
    repeat (3) @(negedge clk);
    compare($sformatf("frame %0d", seq));
  endtask

  task automatic deliver_stop(input int seq);
    @(negedge clk);
    stop_valid = 1'b1;
    stop_seq   = 8'(seq);
    reference_stop_arrives(seq);
    @(negedge clk);
    stop_valid = 1'b0;
    repeat (2) @(negedge clk);
    compare($sformatf("stop %0d", seq));
  endtask

  task automatic expect_unwritten(input int seq);
    if (words_written[seq] != 0) begin
      fail($sformatf("%0d words of frame %0d written", words_written[seq], seq));
    end
  endtask

  task automatic expect_reads(input string step, input int seq, input bit written);
    if (reads_written(seq) != written) begin
      fail($sformatf("%s: frame %0d reads written %0d under stop frame %0d, expected %0d", step, seq,
                     reads_written(seq), stop_frame, written));
    end
  endtask

  // A command waits at the input stage, then comes as an event.
  task automatic command_at_input(input int tag);
    @(negedge clk);
    command_waiting = 1'b1;
    repeat (5) @(negedge clk);
    compare("command waiting");
    command_waiting = 1'b0;
    send_event(1'b1, tag);
  endtask

  // SEQUENCE
  initial begin
    int taken;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    compare("reset");

    // a full lap, clean from frame 4
    for (int frame = 1; frame <= 40; frame++) begin
      send_frame(frame, frame >= 4);
    end

    // One dropped frame, then two in a row. Their slots keep frames 10, 13
    // and 14, which the readout of a later stop frame does not take for
    // frames 42, 45 and 46.
    send_frame(41, 1'b1);
    send_frame(43, 1'b0);
    send_frame(44, 1'b0);
    send_frame(47, 1'b0);

    // a dropped stop frame stops the writer before the next frame's first word
    send_frame(48, 1'b0, 100, 49);
    send_frame(50, 1'b0);
    expect_unwritten(50);
    if (!stopped || stop_frame != 8'd49) begin
      fail("stop on dropped frame 49");
    end
    expect_reads("stop on dropped frame 49", 42, 1'b0);
    expect_reads("stop on dropped frame 49", 45, 1'b0);
    expect_reads("stop on dropped frame 49", 46, 1'b0);
    expect_reads("stop on dropped frame 49", 49, 1'b0);
    expect_reads("stop on dropped frame 49", 44, 1'b1);
    expect_reads("stop on dropped frame 49", 48, 1'b1);

    // a frozen writer keeps its flags while frames go by
    send_frame(51, 1'b1);
    send_frame(53, 1'b1);
    expect_reads("frozen on frame 49", 20, 1'b1);

    // release, then a stop on the frame just finished
    send_frame(54, 1'b1, -1, 0, 180, 1'b1);
    expect_unwritten(54);
    send_frame(55, 1'b1);
    send_frame(56, 1'b1);
    send_frame(57, 1'b1);
    deliver_stop(57);
    send_frame(58, 1'b1, -1, 0, 200, 1'b1);
    expect_unwritten(58);

    // A stop on an older frame during a frame lets that frame finish. The
    // frames written after the stop frame read as not written.
    send_frame(59, 1'b1);
    send_frame(60, 1'b1);
    send_frame(61, 1'b1, 100, 59);
    send_frame(62, 1'b1, -1, 0, 10, 1'b1);
    expect_unwritten(62);
    if (words_written[61] != 16 || !stopped || stop_frame != 8'd59) begin
      fail($sformatf("stop frame 59 during frame 61: %0d words of frame 61 written", words_written[61]));
    end
    expect_reads("frames written after stop frame 59", 28, 1'b0);
    expect_reads("frames written after stop frame 59", 29, 1'b0);
    expect_reads("frames written after stop frame 59", 59, 1'b1);

    // a stop on the frame in progress
    send_frame(63, 1'b1);
    send_frame(64, 1'b1, 200, 64);
    send_frame(65, 1'b1, -1, 0, 90, 1'b1);
    expect_unwritten(65);

    // restart, then a dropped frame before a release
    send_frame(0, 1'b0, -1, 0, -1, 1'b0, 1'b1);
    for (int frame = 1; frame <= 3; frame++) begin
      send_frame(frame, 1'b0);
    end
    send_frame(4, 1'b0, -1, 0, 128, 1'b1);
    send_frame(6, 1'b0);
    send_frame(7, 1'b0);

    // The stop frame 44 and frame 45 are dropped. Slot 13 holds frame 13,
    // which belongs to the capture.
    for (int frame = 8; frame <= 43; frame++) begin
      send_frame(frame, 1'b1, frame == 42 ? 50 : -1, 44);
    end
    send_frame(46, 1'b1);
    expect_unwritten(46);
    if (!stopped || stop_frame != 8'd44) begin
      fail("stop on dropped frame 44");
    end
    expect_reads("stop on dropped frame 44", 13, 1'b1);
    expect_reads("stop on dropped frame 44", 43, 1'b1);
    expect_reads("stop on dropped frame 44", 44, 1'b0);

    // The writer passes over frames 91 and 92 and writes the first word of
    // 93 before the stop on frame 90 arrives. Slots 27 and 28 still hold
    // frames 59 and 60 of the capture, and slot 29 holds frame 93.
    send_frame(47, 1'b1, -1, 0, 100, 1'b1);
    for (int frame = 48; frame <= 90; frame++) begin
      send_frame(frame, 1'b1);
    end
    send_frame(93, 1'b1, 130, 90);
    send_frame(94, 1'b1);
    expect_unwritten(94);
    if (words_written[93] != 16 || !stopped || stop_frame != 8'd90) begin
      fail($sformatf("stop frame 90 after the skip: %0d words of frame 93 written", words_written[93]));
    end
    expect_reads("stop frame 90 after the skip", 59, 1'b1);
    expect_reads("stop frame 90 after the skip", 60, 1'b1);
    expect_reads("stop frame 90 after the skip", 61, 1'b0);
    expect_reads("stop frame 90 after the skip", 90, 1'b1);

    // A command on a disabled writer is taken at once. It clears the flags,
    // ends the freeze and cancels a stop held meanwhile.
    enable = 1'b0;
    repeat (3) @(negedge clk);
    taken = events_taken;
    command_at_input(stream_tag + 1);
    repeat (6) @(negedge clk);
    compare("command while disabled");
    if (events_taken != taken + 1 || slot_written != '0 || dut.frozen) begin
      fail("command on a disabled writer");
    end
    deliver_stop(100);
    if (!stop_armed) begin
      fail("stop not held while disabled");
    end
    command_at_input(stream_tag + 1);
    repeat (6) @(negedge clk);
    compare("second command while disabled");
    if (stop_armed || cmd_pending) begin
      fail("stop held after a command on a disabled writer");
    end
    enable = 1'b1;
    repeat (3) @(negedge clk);

    // An enable event comes with a frame that the window drops. The frame
    // in flight is written, and the event is taken at the next frame.
    taken = events_taken;
    send_frame(95, 1'b0, -1, 0, 40, 1'b0);
    if (events_taken != taken || !slot_written[31]) begin
      fail("enable event taken at a frame from before it");
    end
    send_frame(97, 1'b0);
    if (events_taken != taken + 1 || slot_written[31] || !slot_written[1]) begin
      fail("enable event at the frame after a dropped frame");
    end

    // A command at a dropped frame start comes while the frame before it is
    // still on its way, and that frame must not take it.
    send_frame(98, 1'b0, 100, 108, 220, 1'b1, 1'b0, 2);
    send_frame(99, 1'b0);
    if (!cmd_pending || !stop_armed || !slot_written[2]) begin
      fail("command taken at a frame from before it");
    end
    send_frame(101, 1'b0);
    if (cmd_pending || stop_armed || slot_written[2] || !slot_written[5]) begin
      fail("command at a dropped frame");
    end

    // A writer disabled after frame 132 reads as written for its own frames
    // of a stop 18 frames later, and as not written for the frames after.
    for (int frame = 102; frame <= 132; frame++) begin
      send_frame(frame, 1'b1);
    end
    enable = 1'b0;
    input_frames(18);
    deliver_stop(150);
    expect_reads("stop 18 frames after the disable", 119, 1'b1);
    expect_reads("stop 18 frames after the disable", 132, 1'b1);
    expect_reads("stop 18 frames after the disable", 133, 1'b0);
    expect_reads("stop 18 frames after the disable", 150, 1'b0);

    // From the stop on no slot ages, although the count passes the groups of
    // frames 96 to 159 ahead of it.
    input_frames(200);
    deliver_stop(94);
    if (slot_written != '1) begin
      fail($sformatf("200 frames after the stop on frame 150: written %h", slot_written));
    end

    // Disabled for 254 frames after frame 242, the writer's frames 211 to
    // 240 have the numbers of frames up to stop frame 240 again. The enable
    // let the slots age again, and the count passed the groups that follow
    // theirs, so the stop finds every flag clear.
    enable = 1'b1;
    command_at_input(stream_tag + 1);
    for (int frame = 211; frame <= 242; frame++) begin
      send_frame(frame, 1'b1);
    end
    enable = 1'b0;
    input_frames(254);
    deliver_stop(240);
    expect_reads("stop 254 frames after the disable", 240, 1'b0);
    expect_reads("stop 254 frames after the disable", 211, 1'b0);
    if (slot_written != '0) begin
      fail($sformatf("stop 254 frames after the disable: written %h", slot_written));
    end

    // The writer is frozen on frame 31 of a full lap. Its slots keep their
    // flags while the count runs 200 frames on, past the groups that follow
    // theirs, and a release lets them age again.
    enable = 1'b1;
    command_at_input(stream_tag + 1);
    for (int frame = 0; frame <= 31; frame++) begin
      send_frame(frame, 1'b1, frame == 31 ? 200 : -1, 31);
    end
    input_frames(200);
    compare("200 frames after the stop on frame 31");
    if (slot_written != '1) begin
      fail($sformatf("200 frames after the stop on frame 31: written %h", slot_written));
    end
    send_frame(233, 1'b1, -1, 0, 60, 1'b1);
    for (int frame = 234; frame <= 265; frame++) begin
      send_frame(frame & 255, 1'b1);
    end

    // Slot 7 is passed over lap after lap while the other slots are written.
    // Frame 263 in it ages when the count enters frame 448, so frame 519, with
    // the same number eight laps later, reads as not written.
    taken = groups_aged;
    for (int frame = 266; frame <= 520; frame++) begin
      if (frame % 32 != 7) begin
        send_frame(frame & 255, 1'b1);
      end
    end
    deliver_stop(520 & 255);
    expect_reads("slot passed over for eight laps", 519 & 255, 1'b0);
    expect_reads("slot passed over for eight laps", 518 & 255, 1'b1);
    expect_reads("slot passed over for eight laps", 520 & 255, 1'b1);
    if (slot_written[7] || groups_aged - taken != 8) begin
      fail($sformatf("slot passed over for eight laps: written %h, %0d groups", slot_written, groups_aged - taken));
    end

    if (errors == 0) begin
      $display("PASS tb_spectrogram");
    end else begin
      $display("FAIL tb_spectrogram: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL tb_spectrogram: timeout");
    $finish;
  end

endmodule
