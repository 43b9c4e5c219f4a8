// Unit testbench of the input stage against a sample-level model of frame alignment and warm-up.
`timescale 1ns / 1ps

module tb_input_stage;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic        rx_valid = 1'b0;
  logic        rx_sof = 1'b0;
  logic        enable = 1'b0;
  logic        cmd_restart = 1'b0;
  logic        cmd_release = 1'b0;
  logic        sync_valid = 1'b0;
  logic [31:0] sync_number = '0;
  logic        in_valid;
  logic [7:0]  in_slot;
  logic [7:0]  in_seq;
  logic [2:0]  in_tag;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        frame_start;
  logic [7:0]  frame_seq;
  logic        frame_error;
  logic [3:0]  frame_clean;
  logic [3:0][23:0] frame_upper;
  logic        frame_event;
  logic        event_command;
  logic [2:0]  event_tag;
  logic        command_waiting;
  logic        group_start;
  logic [2:0]  group_number;

  smon_input_stage dut (.*);

  always #0.5 clk = ~clk;

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  // MODEL
  // Follows the rules of frame alignment, warm-up and sequence numbers for
  // every sample, one cycle after the DUT registered it. Its outputs are due
  // in the next cycle.
  bit         model_started;
  int         model_count;
  bit [31:0]  model_seq;
  bit [31:0]  model_sync;         // number of the last FRAME_SYNC
  bit         model_sync_fresh;   // no frame start since it
  bit         model_period_start; // a frame start in the current sync period
  bit         model_idle;         // the last whole sync period had no frame start
  int         model_group;
  bit [23:0]  model_upper[4];
  bit [3:0]   model_upper_known;
  bit         model_restart_pending;
  bit         model_release_pending;
  bit         model_frame_processed;
  bit         model_enable_dropped;
  bit         model_dropped;
  int         model_good;
  int         model_tag;
  bit [3:0]   model_clean;

  bit         expect_valid;
  int         expect_slot;
  int         expect_seq;
  int         expect_tag;
  logic [23:0] expect_sample;
  bit         expect_start;
  int         expect_start_seq;
  bit         expect_error;
  bit         expect_event;
  bit         expect_command;
  int         expect_event_tag;
  bit         expect_group_start;

  // inputs as the DUT registered them at the last edge
  bit          last_valid;
  bit          last_sof;
  logic [23:0] last_sample;
  bit          last_restart;
  bit          last_release;

  // counters for the summary
  int errors = 0;
  int samples_out = 0;
  int starts_seen = 0;
  int errors_seen = 0;
  int clean_frames = 0;
  int idle_takes = 0;
  int restart_takes = 0;
  int groups_seen = 0;

  task automatic model_reset();
    model_started = 0;
    model_count = 0;
    model_seq = 0;
    model_sync = 0;
    model_sync_fresh = 0;
    model_period_start = 0;
    model_idle = 0;
    model_group = 0;
    model_upper_known = '0;
    model_restart_pending = 0;
    model_release_pending = 0;
    model_frame_processed = 0;
    model_enable_dropped = 0;
    model_dropped = 0;
    model_good = 0;
    model_tag = 0;
    model_clean = '0;
    expect_valid = 0;
    expect_start = 0;
    expect_error = 0;
    expect_event = 0;
    expect_command = 0;
    expect_group_start = 0;
    last_valid = 0;
    last_restart = 0;
    last_release = 0;
  endtask

  task automatic model_step();
    bit begins;
    bit misplaced;
    bit cut;
    bit restart_applied;
    bit release_applied;
    bit warm;
    bit steady;
    bit take;
    bit idle_period;
    int slot;

    expect_valid = 0;
    expect_start = 0;
    expect_error = 0;
    expect_event = 0;
    expect_group_start = 0;

    if (!enable) begin
      model_enable_dropped = 1;
    end

    if (last_valid) begin
      misplaced = model_started && (last_sof != (model_count == 0));
      begins = last_sof || (model_started && model_count == 0);
      // An early frame start drops the frame it begins, which is sent only if
      // the cut frame was, and leaves the commands pending. The tag counts
      // the frames sent that are not dropped, and an event carries the tag of
      // the next one. A dropped frame keeps the tag of the frame it cut.
      if (begins) begin
        cut = misplaced && model_count != 0;
        restart_applied = !cut && model_restart_pending;
        release_applied = !cut && model_release_pending;
        steady = model_frame_processed && !model_enable_dropped;
        warm = steady && !misplaced && !restart_applied;
        // The synced number is taken after a sync period without frame starts, or at a
        // restart, and only while no frame start has followed that sync.
        take = model_sync_fresh && (model_idle || restart_applied);
        idle_takes += int'(take && model_idle);
        restart_takes += int'(take && !model_idle);
        model_seq = take ? model_sync : model_seq + 1;
        model_sync_fresh = 0;
        model_idle = 0;
        model_period_start = 1;
        if (int'(model_seq[7:5]) != model_group) begin
          expect_group_start = 1;
          model_group = int'(model_seq[7:5]);
        end
        if (!cut) begin
          model_restart_pending = 0;
          model_release_pending = 0;
          model_frame_processed = enable;
        end
        expect_event_tag = (model_tag + 1) % 8;
        if (model_frame_processed && !cut) begin
          model_tag = (model_tag + 1) % 8;
          model_clean[model_tag % 4] = 0;
          model_upper[model_tag % 4] = model_seq[31:8];
          model_upper_known[model_tag % 4] = 1;
        end
        expect_command = restart_applied || release_applied;
        expect_event = expect_command || (model_frame_processed && !steady);
        model_dropped = cut;
        model_enable_dropped = !enable;
        if (!warm) begin
          model_good = 0;
        end
        expect_start = 1;
        expect_error = misplaced;
      end
      if (begins || model_started) begin
        slot = begins ? 0 : model_count;
        model_started = 1;
        model_count = (slot + 1) % 256;
        if (model_frame_processed) begin
          expect_valid = 1;
          expect_slot = slot;
          expect_seq = int'(model_seq[7:0]);
          expect_tag = model_tag;
          expect_sample = last_sample;
          if (slot == 255 && !model_dropped) begin
            if (model_good >= 3) begin
              model_clean[model_tag % 4] = 1;
            end
            if (model_good < 3) begin
              model_good++;
            end
          end
        end
      end
    end

    // A frame start in the cycle of a sync belongs to the period before it. A sync that
    // ends a period without frame starts moves the group to antenna 0's count.
    if (sync_valid) begin
      idle_period = !model_period_start;
      model_idle = idle_period;
      model_sync = sync_number;
      model_sync_fresh = 1;
      model_period_start = 0;
      if (idle_period && int'(sync_number[7:5]) != model_group) begin
        expect_group_start = 1;
        model_group = int'(sync_number[7:5]);
      end
    end

    model_restart_pending |= last_restart;
    model_release_pending |= last_release;
  endtask

  // CHECK
  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors < 30) begin
        $display("ERROR %0t %s: got %0h, expected %0h", $time, name, actual, expected);
      end
    end
  endtask

  bit [3:0] table_clean;
  bit [3:0] previous_clean;
  bit [23:0] table_upper[4];
  bit [3:0] table_upper_known;
  int       table_group;

  always @(posedge clk) begin
    if (!rst_n) begin
      model_reset();
      table_clean = '0;
      table_upper_known = '0;
      table_group = 0;
    end else begin
      // outputs of this cycle against the expectation of the last edge
      check("in_valid", 32'(in_valid), 32'(expect_valid));
      if (expect_valid && in_valid) begin
        check("in_slot", 32'(in_slot), 32'(expect_slot));
        check("in_seq", 32'(in_seq), 32'(expect_seq));
        check("in_tag", 32'(in_tag), 32'(expect_tag));
        check("in_sample", 32'({in_q, in_i}), 32'(expect_sample));
        samples_out++;
      end
      check("frame_start", 32'(frame_start), 32'(expect_start));
      check("frame_error", 32'(frame_error), 32'(expect_error));
      if (expect_start) begin
        check("frame_seq", 32'(frame_seq), 32'(expect_start_seq & 255));
        starts_seen++;
      end
      errors_seen += int'(frame_error);
      check("frame_clean", 32'(frame_clean), 32'(table_clean));
      for (int entry = 0; entry < 4; entry++) begin
        if (table_upper_known[entry]) begin
          check($sformatf("frame_upper[%0d]", entry), 32'(frame_upper[entry]), 32'(table_upper[entry]));
        end
      end
      check("group_start", 32'(group_start), 32'(expect_group_start));
      check("group_number", 32'(group_number), 32'(table_group));
      groups_seen += int'(group_start);
      check("frame_event", 32'(frame_event), 32'(expect_event));
      if (expect_event) begin
        check("event_command", 32'(event_command), 32'(expect_command));
        check("event_tag", 32'(event_tag), 32'(expect_event_tag));
      end
      check("command_waiting", 32'(command_waiting),
            32'(model_restart_pending | model_release_pending | last_restart | last_release));
      clean_frames += $countones(frame_clean & ~previous_clean);
      previous_clean = frame_clean;

      // next expectation
      model_step();
      expect_start_seq = int'(model_seq[7:0]);
      table_clean = model_clean;
      table_upper = model_upper;
      table_upper_known = model_upper_known;
      table_group = model_group;
    end

    last_valid   = rx_valid;
    last_sof     = rx_sof;
    last_sample  = {rx_q, rx_i};
    last_restart = cmd_restart;
    last_release = cmd_release;
  end

  // FRAME RECORD
  // What the stage reported for every frame start, in order. A frame sent on
  // shows its tag with its first sample, in the cycle of its frame start.
  int record_count = 0;
  int record_seq[int];
  bit [31:0] record_number[int];   // whole number, for frames sent on
  bit record_error[int];
  bit record_command[int];
  bit record_sent[int];
  int record_tag[int];
  int record_event_tag[int];
  bit record_previous_clean[int];
  bit [3:0] record_table[int];
  bit record_clean[int];
  int record_samples[int];

  always @(posedge clk) begin
    int last;

    if (rst_n) begin
      if (frame_start) begin
        record_seq[record_count]     = int'(frame_seq);
        record_number[record_count]  = {frame_upper[in_tag[1:0]], frame_seq};
        record_error[record_count]   = frame_error;
        record_command[record_count] = frame_event && event_command;
        record_sent[record_count]    = in_valid && in_slot == 8'd0;
        record_tag[record_count]     = int'(in_tag);
        record_event_tag[record_count] = frame_event ? int'(event_tag) : -1;
        record_previous_clean[record_count] = record_count > 0 && record_sent[record_count - 1]
                                              && frame_clean[record_tag[record_count - 1] % 4];
        record_table[record_count]   = frame_clean;
        record_clean[record_count]   = 1'b0;
        record_samples[record_count] = 0;
        record_count++;
      end
      if (record_count > 0) begin
        last = record_count - 1;
        if (record_sent[last] && frame_clean[record_tag[last] % 4]) begin
          record_clean[last] = 1'b1;
        end
        if (in_valid) begin
          record_samples[last]++;
        end
      end
    end
  end

  // A field of -1 is not checked.
  task automatic expect_record(input string name, input int index, input int seq, input int error,
                               input int command, input int clean, input int samples);
    string found;

    found = $sformatf("seq %0d error %0d command %0d clean %0d samples %0d", record_seq[index],
                      record_error[index], record_command[index], record_clean[index], record_samples[index]);
    if ((seq >= 0 && record_seq[index] != seq) || (error >= 0 && record_error[index] != error)
        || (command >= 0 && record_command[index] != command)
        || (clean >= 0 && record_clean[index] != clean) || (samples >= 0 && record_samples[index] != samples)) begin
      errors++;
      $display("ERROR %s, frame start %0d: %s", name, index, found);
    end
  endtask

  task automatic expect_number(input string name, input int index, input bit [31:0] number);
    if (!record_sent[index] || record_number[index] != number) begin
      errors++;
      $display("ERROR %s, frame start %0d: sent %0d number %h, expected %h", name, index, record_sent[index],
               record_number[index], number);
    end
  endtask

  // Frame starts first to last are numbered on from the first.
  task automatic expect_counting(input string name, input int first, input int last);
    for (int index = first + 1; index <= last; index++) begin
      if (record_seq[index] != (record_seq[first] + index - first) % 256) begin
        errors++;
        $display("ERROR %s, frame start %0d: seq %0d after %0d at frame start %0d", name, index,
                 record_seq[index], record_seq[first], first);
      end
    end
  endtask

  // Frame starts first to last are clean from first_clean on.
  task automatic expect_clean_from(input string name, input int first, input int first_clean, input int last);
    for (int index = first; index <= last; index++) begin
      expect_record(name, index, -1, -1, -1, int'(index >= first_clean), -1);
    end
  endtask

  // STIMULUS
  // Inputs change on the falling edge, as from registers outside.
  task automatic idle(input int cycles);
    rx_valid = 0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic sample(input bit sof, input int gap_percent);
    while ((next_random() % 100) < gap_percent) begin
      rx_valid = 0;
      rx_sof = next_random() % 2 == 1;
      @(negedge clk);
    end
    rx_valid = 1;
    rx_sof = sof;
    rx_i = 12'(next_random());
    rx_q = 12'(next_random());
    @(negedge clk);
    rx_valid = 0;
    rx_sof = 0;
  endtask

  // FRAME_SYNC for one cycle, between samples
  task automatic send_sync(input bit [31:0] number);
    sync_valid = 1;
    sync_number = number;
    @(negedge clk);
    sync_valid = 0;
  endtask

  // Syncs every period cycles while no samples come
  task automatic idle_syncs(input int syncs, input int period, input bit [31:0] first_number);
    for (int k = 0; k < syncs; k++) begin
      idle(period - 1);
      send_sync(first_number + 32'(k));
    end
  endtask

  // One frame of length samples; actions at given counts
  task automatic frame(input int length, input int gap_percent,
                       input int restart_at = -1, input int release_at = -1,
                       input int enable_off_at = -1, input int enable_on_at = -1,
                       input int sync_at = -1, input bit [31:0] sync_value = 0);
    for (int n = 0; n < length; n++) begin
      if (n == sync_at) begin
        send_sync(sync_value);
      end
      cmd_restart = (n == restart_at);
      cmd_release = (n == release_at);
      if (n == enable_off_at) begin
        enable = 0;
      end
      if (n == enable_on_at) begin
        enable = 1;
      end
      sample(n == 0, gap_percent);
      cmd_restart = 0;
      cmd_release = 0;
    end
  endtask

  // A frame whose start comes in the cycle of a sync
  task automatic sync_with_start(input bit [31:0] number, input int restart_at = -1);
    sample(1, 0);
    sync_valid = 1;
    sync_number = number;
    for (int n = 1; n < 256; n++) begin
      cmd_restart = (n == restart_at);
      sample(0, 0);
      sync_valid = 0;
      cmd_restart = 0;
    end
  endtask

  initial begin
    int first;

    @(negedge clk);
    repeat (4) @(negedge clk);
    rst_n = 1;
    idle(3);

    // samples before the first frame start are ignored
    for (int n = 0; n < 20; n++) begin
      sample(0, 20);
    end

    // disabled: frames are counted, nothing is sent
    frame(256, 10);
    frame(256, 0);

    // enable in the middle of a frame, processing from the next one
    frame(256, 10, -1, -1, -1, 128);
    for (int f = 0; f < 6; f++) begin
      frame(256, (f % 2) * 30);
    end

    // restart and release
    frame(256, 5, 128);
    frame(256, 5, -1, 40);
    for (int f = 0; f < 4; f++) begin
      frame(256, 0);
    end

    // early frame start with a restart pending at it
    first = record_count;
    frame(100, 10, 50);
    frame(256, 0, -1, -1, -1, -1, 128, 32'h0001_2300);
    for (int f = 0; f < 5; f++) begin
      frame(256, 0);
    end
    idle(3);
    expect_record("cut frame", first, -1, 0, -1, 0, 100);
    expect_record("dropped frame", first + 1, (record_seq[first] + 1) % 256, 1, 0, 0, 256);
    expect_record("restart after the dropped frame", first + 2, 0, 0, 1, -1, 256);
    expect_number("restart after the dropped frame", first + 2, 32'h0001_2300);
    if (record_event_tag[first + 2] != record_tag[first + 2] || record_event_tag[first + 1] != -1) begin
      errors++;
      $display("ERROR restart after the dropped frame: event tag %0d, frame tag %0d", record_event_tag[first + 2],
               record_tag[first + 2]);
    end
    expect_clean_from("warm-up after a cut", first, first + 5, first + 6);

    // an early start inside the dropped frame, with a release pending
    first = record_count;
    frame(256, 0);
    frame(30, 0, -1, 20);
    frame(200, 0);
    for (int f = 0; f < 7; f++) begin
      frame(256, 5);
    end
    idle(3);
    expect_record("dropped frame cut again", first + 2, -1, 1, 0, 0, 200);
    expect_record("second dropped frame", first + 3, -1, 1, 0, 0, 256);
    expect_record("release after two dropped frames", first + 4, (record_seq[first] + 4) % 256, 0, 1, -1, 256);
    expect_clean_from("warm-up after two cuts", first + 1, first + 7, first + 9);

    // enable falls at an early frame start: the dropped frame still carries
    // the zero slots of the cut frame through the window
    first = record_count;
    frame(256, 0);
    frame(80, 0);
    frame(256, 0, -1, -1, 0);
    frame(256, 0);
    idle(3);
    expect_record("dropped frame with enable low", first + 2, -1, 1, -1, 0, 256);
    expect_record("frame after it", first + 3, -1, 0, -1, 0, 0);

    // enable rises at an early frame start: nothing to complete, nothing sent
    first = record_count;
    frame(120, 0);
    frame(256, 0, -1, -1, -1, 0);
    for (int f = 0; f < 5; f++) begin
      frame(256, 0);
    end
    idle(3);
    expect_record("dropped frame of a disabled cut frame", first + 1, -1, 1, -1, 0, 0);
    expect_record("first frame sent", first + 2, -1, 0, -1, 0, 256);
    expect_clean_from("warm-up after enable", first, first + 5, first + 6);

    // count 0 without sof, with a restart pending at it
    first = record_count;
    frame(256, 0, 100, -1, -1, -1, 200, 32'h00AB_CD00);
    for (int n = 0; n < 256; n++) begin
      sample(0, 0);
    end
    for (int f = 0; f < 5; f++) begin
      frame(256, 20);
    end
    idle(3);
    expect_record("frame without sof", first + 1, 0, 1, 1, 0, 256);
    expect_number("frame without sof", first + 1, 32'h00AB_CD00);
    expect_clean_from("warm-up after a missing sof", first + 1, first + 4, first + 6);

    // Enable falls in the middle of a frame, which is still sent whole. A
    // restart at the next frame start, which is not sent, still comes as an
    // event, with the tag of the next frame sent.
    frame(256, 0, -1, -1, 50);
    first = record_count;
    frame(256, 0, 10, -1, -1, -1, 200, 32'h0000_0500);
    frame(256, 0);
    idle(3);
    expect_record("restart while disabled", first + 1, 0, 0, 1, 0, 0);
    if (record_event_tag[first + 1] != (record_tag[first - 1] + 1) % 8) begin
      errors++;
      $display("ERROR restart while disabled: event tag %0d after tag %0d", record_event_tag[first + 1],
               record_tag[first - 1]);
    end

    // enable rises again, then drops and returns within one frame
    frame(256, 0, -1, -1, -1, 30);
    frame(256, 0);
    frame(256, 0, -1, -1, 60, 70);
    for (int f = 0; f < 5; f++) begin
      frame(256, 0);
    end

    // restart and release in the same cycle, long gap inside a frame
    frame(256, 0, 30, 30);
    frame(256, 0);
    frame(256, 0);
    idle(500);
    frame(256, 0);
    frame(256, 0);
    idle(10);

    // commands that reach the stage together with a frame start wait for the next one
    frame(256, 0, 0);
    frame(256, 0, -1, 0);
    frame(256, 0);

    // sof at count 255 and a short first frame after it
    frame(255, 0);
    frame(256, 0);

    // A restart after frame 24: frame 24 keeps its clean entry while the
    // restart's frame 0 starts.
    frame(256, 0, 100, -1, -1, -1, 200, 32'h0000_7700);
    first = record_count;
    for (int f = 0; f < 24; f++) begin
      frame(256, 0);
    end
    frame(256, 0, 128, -1, -1, -1, 200, 32'h0000_9900);
    frame(256, 0);
    frame(256, 0);
    idle(3);
    expect_record("frame 24", first + 24, 24, 0, 0, 1, 256);
    expect_number("frame 24", first + 24, 32'h0000_7718);
    expect_record("restart after frame 24", first + 25, 0, 0, 1, 0, 256);
    expect_number("restart after frame 24", first + 25, 32'h0000_9900);
    if (!record_previous_clean[first + 25]) begin
      errors++;
      $display("ERROR the restart's frame 0 clears the clean entry of frame 24");
    end

    // Three early frame starts two samples apart. The dropped frames keep
    // the tag of the cut frame, so the clean entry of the frame before it
    // stays set until that frame's slot 0 has reached the statistics unit.
    first = record_count;
    for (int f = 0; f < 5; f++) begin
      frame(256, 0);
    end
    for (int f = 0; f < 3; f++) begin
      frame(2, 0);
    end
    frame(256, 0);
    frame(256, 0);
    frame(256, 0);
    idle(3);
    expect_record("clean frame before the early starts", first + 4, -1, 0, -1, 1, 256);
    expect_record("cut frame of the early starts", first + 5, -1, 0, -1, 0, 2);
    expect_record("last dropped frame of the early starts", first + 8, -1, 1, -1, 0, 256);
    for (int index = first + 6; index <= first + 8; index++) begin
      if (record_tag[index] != record_tag[first + 5]) begin
        errors++;
        $display("ERROR dropped frame %0d has tag %0d, the cut frame %0d", index, record_tag[index],
                 record_tag[first + 5]);
      end
    end
    if (record_tag[first + 9] != (record_tag[first + 5] + 1) % 8) begin
      errors++;
      $display("ERROR frame after the early starts has tag %0d, the cut frame %0d", record_tag[first + 9],
               record_tag[first + 5]);
    end
    if (!record_table[first + 9][record_tag[first + 4] % 4]) begin
      errors++;
      $display("ERROR the early starts clear the clean entry of the frame before them (table %b)",
               record_table[first + 9]);
    end

    // SYNCED NUMBERS
    // Syncs while frames keep coming are not taken, whatever they carry.
    first = record_count;
    for (int f = 0; f < 4; f++) begin
      frame(256, 5, -1, -1, -1, -1, 128, 32'h5555_0000 + 32'(f));
    end
    frame(256, 0);
    idle(3);
    expect_counting("syncs while frames come", first, first + 4);

    // The restart waits at an early start that came after the sync, so the frame that
    // applies it counts on.
    first = record_count;
    frame(150, 0, 50, -1, -1, -1, 100, 32'h6666_6600);
    for (int f = 0; f < 3; f++) begin
      frame(256, 0);
    end
    idle(3);
    expect_record("restart after a cut and an old sync", first + 2, (record_seq[first] + 2) % 256, 0, 1, -1, 256);

    // a long gap after a single sync is no whole sync period
    first = record_count;
    frame(256, 0, -1, -1, -1, -1, 100, 32'h7777_7700);
    idle(1000);
    frame(256, 0);
    frame(256, 0);
    idle(3);
    expect_counting("one sync in a long gap", first, first + 2);

    // After two sync periods without frame starts the next frame takes the last sync,
    // across a byte and a group boundary.
    first = record_count;
    frame(256, 0);
    idle_syncs(3, 300, 32'h0001_00FE);
    for (int f = 0; f < 3; f++) begin
      frame(256, 0);
    end
    idle(3);
    expect_number("first frame after an idle period", first + 1, 32'h0001_0100);
    expect_number("second frame after an idle period", first + 2, 32'h0001_0101);

    // A sync in the cycle of a frame start belongs to the period before it. The next
    // frame counts on, and takes the sync only when it applies a restart.
    first = record_count;
    sync_with_start(32'h0002_3456);
    frame(256, 0);
    sync_with_start(32'h0002_4500, 50);
    frame(256, 0);
    frame(256, 0);
    idle(3);
    expect_counting("sync with a frame start", first, first + 2);
    expect_number("restart after a sync with a frame start", first + 3, 32'h0002_4500);

    // Disabled for 300 frames, the stage counts on, and the first frame sent after it
    // carries the new upper bits.
    first = record_count;
    frame(256, 0);
    frame(256, 0, -1, -1, 0);
    for (int f = 0; f < 299; f++) begin
      frame(256, 0);
    end
    frame(256, 0, -1, -1, -1, 0);
    frame(256, 0);
    idle(3);
    expect_number("first frame after 300 disabled frames", first + 301, record_number[first] + 32'd301);
    if (record_sent[first + 300]) begin
      errors++;
      $display("ERROR frame start %0d sent while disabled", first + 300);
    end

    // reset in the middle of a frame
    frame(50, 0);
    rst_n = 0;
    idle(3);
    rst_n = 1;
    idle(2);
    for (int f = 0; f < 5; f++) begin
      frame(256, 5);
    end
    idle(5);

    $display("input stage: %0d samples out, %0d frame starts, %0d frame errors, %0d clean frames",
             samples_out, starts_seen, errors_seen, clean_frames);
    $display("input stage: %0d syncs taken after an idle period, %0d at a restart, %0d group starts",
             idle_takes, restart_takes, groups_seen);
    if (errors_seen != 11) begin
      errors++;
      $display("ERROR %0d frame errors, expected 11", errors_seen);
    end
    if (idle_takes < 1 || restart_takes < 6 || groups_seen < 10) begin
      errors++;
      $display("ERROR weak run: %0d idle takes, %0d restart takes, %0d group starts", idle_takes, restart_takes,
               groups_seen);
    end
    if (clean_frames < 10) begin
      errors++;
      $display("ERROR only %0d clean frames", clean_frames);
    end
    if (errors == 0) begin
      $display("PASS tb_input_stage");
    end else begin
      $display("FAIL tb_input_stage: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
