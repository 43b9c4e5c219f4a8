// Unit testbench of the statistics unit: traces, mask checks, trigger, mask writes and trace reads.
module tb_statistics;
  import smon_model_pkg::rne;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        log_valid = 1'b0;
  logic        log_valid_next = 1'b0;
  logic [7:0]  log_slot = '0;
  logic [7:0]  log_seq = '0;
  logic [1:0]  log_tag = '0;
  logic [7:0]  log_power = '0;
  logic [3:0]  frame_clean = '0;
  logic [3:0][23:0] frame_upper = '0;
  logic        mask_enable = 1'b1;
  logic [2:0]  average_shift = 3'd2;
  logic        mask_write_req = 1'b0;
  logic [6:0]  mask_write_addr = '0;
  logic [31:0] mask_write_data = '0;
  logic        mask_write_done;
  logic        trace_read_req = 1'b0;
  logic [6:0]  trace_read_addr = '0;
  logic        trace_read_grant;
  logic [31:0] trace_read_seq;
  logic [63:0] trace_word;
  logic        trig;
  logic [7:0]  trig_seq;

  always #5 clk = ~clk;

  smon_statistics dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .log_valid        (log_valid),
    .log_valid_next   (log_valid_next),
    .log_slot         (log_slot),
    .log_seq          (log_seq),
    .log_tag          (log_tag),
    .log_power        (log_power),
    .frame_clean      (frame_clean),
    .frame_upper      (frame_upper),
    .mask_enable      (mask_enable),
    .average_shift    (average_shift),
    .mask_write_req   (mask_write_req),
    .mask_write_addr  (mask_write_addr),
    .mask_write_data  (mask_write_data),
    .mask_write_done  (mask_write_done),
    .trace_read_req   (trace_read_req),
    .trace_read_addr  (trace_read_addr),
    .trace_read_grant (trace_read_grant),
    .trace_read_seq   (trace_read_seq),
    .trace_word       (trace_word),
    .trig             (trig),
    .trig_seq         (trig_seq)
  );

  // REFERENCE
  logic [63:0] reference_trace [128];
  logic [31:0] reference_mask [128];
  bit          trace_known [256];
  bit          previous_table_clean = 1'b0;
  bit          frame_load = 1'b0;
  bit          clean_copy = 1'b0;
  bit          hit_seen = 1'b0;
  int          expected_triggers[$];
  int          actual_triggers[$];
  int          errors = 0;
  int          mask_writes = 0;
  int          mask_collisions = 0;
  int          trace_grants = 0;
  int          updates = 0;
  bit          traffic = 1'b1;
  logic [31:0] input_number = '0;    // whole number of the frame at the input
  logic [31:0] expected_read_seq = '0;
  int          read_seq_errors = 0;
  logic [23:0] granted_upper[$];

  function automatic void update_slot(int slot, int level, bit load);
    int     word;
    int     half;
    longint average;
    int     maximum;
    int     minimum;
    int     lower;
    int     upper;

    word    = slot % 128;
    half    = slot / 128;
    average = longint'(reference_trace[word][32 * half +: 16]);
    maximum = int'(reference_trace[word][32 * half + 16 +: 8]);
    minimum = int'(reference_trace[word][32 * half + 24 +: 8]);
    if (load || average_shift == 0) begin
      average = 256 * level;
    end else begin
      average = average + rne(256 * level - average, int'(average_shift));
    end
    if (load || level > maximum) begin
      maximum = level;
    end
    if (load || level < minimum) begin
      minimum = level;
    end
    reference_trace[word][32 * half +: 32] = {8'(minimum), 8'(maximum), 16'(average)};
    if (load) begin
      trace_known[slot] = 1'b1;
    end
    updates++;

    lower = int'(reference_mask[word][16 * half +: 8]);
    upper = int'(reference_mask[word][16 * half + 8 +: 8]);
    if (mask_enable && (level > upper || level < lower) && !hit_seen) begin
      hit_seen = 1'b1;
      expected_triggers.push_back(int'(log_seq));
    end
  endfunction

  always @(posedge clk) begin
    bit table_clean;
    bit slot_clean;
    bit slot_load;

    if (rst_n) begin
      if (log_valid) begin
        table_clean = frame_clean[log_tag];
        if (log_slot == 8'd0) begin
          slot_clean           = table_clean;
          slot_load            = !previous_table_clean;
          frame_load           = !previous_table_clean;
          previous_table_clean = table_clean;
          clean_copy           = slot_clean;
          hit_seen             = 1'b0;
        end else begin
          slot_clean = clean_copy;
          slot_load  = frame_load;
        end
        if (slot_clean) begin
          update_slot(int'(log_slot), int'(log_power), slot_load);
        end
      end

      if (mask_write_done) begin
        reference_mask[mask_write_addr] = mask_write_data;
        mask_writes++;
      end
      if (mask_write_req && !mask_write_done && log_valid && log_slot[6:0] == mask_write_addr) begin
        mask_collisions++;
      end
      if (trig) begin
        actual_triggers.push_back(int'(trig_seq));
      end
      if (trace_read_grant) begin
        trace_grants++;
        if (granted_upper.size() == 0 || granted_upper[$] != trace_read_seq[31:8]) begin
          granted_upper.push_back(trace_read_seq[31:8]);
        end
      end

      // the frame number at the input, whole, from the cycle after each slot
      if (trace_read_seq !== expected_read_seq) begin
        read_seq_errors++;
        if (read_seq_errors < 10) begin
          $display("ERROR %0t trace_read_seq %h, expected %h", $time, trace_read_seq, expected_read_seq);
        end
      end
      if (log_valid) begin
        expected_read_seq = input_number;
      end
    end
  end

  // LOG STREAM
  // Frame tags count every frame start, dropped frames and restarts included,
  // and the input stage clears the next frame's entry before slot 0 of this
  // one arrives. The entry of this frame's upper number bits is taken over by
  // the frame four tags later once slot 0 has passed, as early as the input
  // stage can do it.
  int next_slot = 0;
  int frame_tag = 3;

  task automatic skip_frame();
    frame_tag++;
  endtask

  task automatic send_frame(input logic [31:0] seq, input bit clean, input int gap_percent);
    bit next_valid;
    int slot;

    @(negedge clk);
    frame_clean[frame_tag % 4]       = clean;
    frame_clean[(frame_tag + 1) % 4] = 1'b0;
    frame_upper[frame_tag % 4]       = seq[31:8];
    frame_upper[(frame_tag + 1) % 4] = ~seq[31:8];
    log_tag = 2'(frame_tag);
    slot       = 0;
    next_valid = 1'b1;
    log_valid_next = 1'b1;
    while (slot < 256) begin
      @(negedge clk);
      log_valid = next_valid;
      if (slot == 1) begin
        frame_upper[frame_tag % 4] = seq[31:8] + 24'h5A5A5;
      end
      if (log_valid) begin
        log_slot  = 8'(slot);
        log_seq   = 8'(seq);
        input_number = seq;
        log_power = 8'($urandom_range(0, 255));
        slot++;
        next_slot = slot % 256;
      end
      next_valid     = (slot < 256) && ($urandom_range(0, 99) >= gap_percent);
      log_valid_next = next_valid;
    end
    @(negedge clk);
    log_valid      = 1'b0;
    log_valid_next = 1'b0;
    frame_tag++;
  endtask

  task automatic settle();
    repeat (12) @(negedge clk);
  endtask

  // MASK WRITES
  task automatic write_mask(input int word, input logic [31:0] data);
    @(negedge clk);
    mask_write_req  = 1'b1;
    mask_write_addr = 7'(word);
    mask_write_data = data;
    do begin
      @(posedge clk);
    end while (!mask_write_done);
    @(negedge clk);
    mask_write_req = 1'b0;
  endtask

  function automatic logic [31:0] random_limits();
    logic [31:0] limits;

    limits[7:0]   = 8'($urandom_range(0, 60));
    limits[15:8]  = 8'($urandom_range(200, 255));
    limits[23:16] = 8'($urandom_range(0, 60));
    limits[31:24] = 8'($urandom_range(200, 255));
    return limits;
  endfunction

  // Writes during traffic, half of them aimed at the word that is read next.
  initial begin
    @(posedge rst_n);
    repeat (3000) @(negedge clk);
    while (traffic) begin
      repeat ($urandom_range(3, 40)) @(negedge clk);
      if ($urandom_range(0, 1) == 0) begin
        write_mask(next_slot % 128, random_limits());
      end else begin
        write_mask($urandom_range(0, 127), random_limits());
      end
    end
  end

  // TRACE READS
  task automatic read_trace(input int word, output logic [63:0] data);
    @(negedge clk);
    trace_read_req  = 1'b1;
    trace_read_addr = 7'(word);
    do begin
      @(posedge clk);
    end while (!trace_read_grant);
    @(negedge clk);
    trace_read_req = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    data = trace_word;
  endtask

  initial begin
    logic [63:0] data;

    @(posedge rst_n);
    repeat (1000) @(negedge clk);
    while (traffic) begin
      read_trace($urandom_range(0, 127), data);
      repeat ($urandom_range(0, 20)) @(negedge clk);
    end
  end

  // SEQUENCE
  initial begin
    logic [63:0] data;
    int          compared;
    int          updates_before;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int word = 0; word < 128; word++) begin
      write_mask(word, random_limits());
    end

    // Warm-up, first clean frame loads, later ones update. The frame numbers
    // pass a byte boundary.
    for (int frame = 0; frame < 3; frame++) begin
      send_frame(32'h0012_34FB + 32'(frame), 1'b0, 13);
    end
    for (int frame = 3; frame < 8; frame++) begin
      send_frame(32'h0012_34FB + 32'(frame), 1'b1, 13);
    end

    // An early frame start cut frame 8, which arrives whole and not clean.
    // Frame 9 was dropped, and the warm-up starts again with frame 10.
    send_frame(32'h0012_3503, 1'b0, 13);
    skip_frame();
    for (int frame = 10; frame < 13; frame++) begin
      send_frame(32'h0012_34FB + 32'(frame), 1'b0, 13);
    end
    send_frame(32'h0012_3508, 1'b1, 13);

    // shifts, gaps and a frame without mask checks
    settle();
    average_shift = 3'd7;
    send_frame(32'h0012_3509, 1'b1, 40);
    settle();
    average_shift = 3'd0;
    send_frame(32'h0012_350A, 1'b1, 0);
    settle();
    average_shift = 3'd1;
    mask_enable   = 1'b0;
    send_frame(32'h0012_350B, 1'b1, 13);
    settle();
    mask_enable   = 1'b1;
    for (int frame = 17; frame < 22; frame++) begin
      average_shift = 3'($urandom_range(1, 7));
      send_frame(32'h0012_34FB + 32'(frame), 1'b1, 13);
      settle();
    end

    // A restart after frame 24 numbers its frame from antenna 0's count. Frame
    // 24 must still update and check its slots although the restart frame's
    // entry is already clear.
    send_frame(32'h0012_3511, 1'b1, 13);
    send_frame(32'h0012_3512, 1'b1, 13);
    updates_before = updates;
    send_frame(32'h0012_3513, 1'b1, 13);
    if (updates != updates_before + 256) begin
      $error("frame 24 before a restart: %0d slots updated", updates - updates_before);
      errors++;
    end
    for (int frame = 0; frame < 3; frame++) begin
      send_frame(32'h0012_35F0 + 32'(frame), 1'b0, 13);
    end
    send_frame(32'h0012_35F3, 1'b1, 13);
    send_frame(32'h0012_35F4, 1'b1, 13);

    // The antenna was disabled for 300 frames, so the next frame lies past
    // the next byte boundary. Its number and the last one before the disable
    // must both be read whole.
    send_frame(32'h0012_3720, 1'b0, 13);
    send_frame(32'h0012_3721, 1'b0, 13);

    traffic = 1'b0;
    repeat (100) @(negedge clk);

    // whole trace against the reference
    compared = 0;
    for (int word = 0; word < 128; word++) begin
      read_trace(word, data);
      for (int half = 0; half < 2; half++) begin
        if (trace_known[word + 128 * half]) begin
          compared++;
          if (data[32 * half +: 32] !== reference_trace[word][32 * half +: 32]) begin
            $error("trace slot %0d: %h, expected %h", word + 128 * half,
                   data[32 * half +: 32], reference_trace[word][32 * half +: 32]);
            errors++;
          end
        end
      end
    end

    if (actual_triggers != expected_triggers) begin
      $error("triggers %p, expected %p", actual_triggers, expected_triggers);
      errors++;
    end
    if (read_seq_errors != 0) begin
      $display("ERROR trace_read_seq wrong in %0d cycles", read_seq_errors);
      errors++;
    end
    if (compared != 256 || mask_collisions == 0 || trace_grants < 200 || expected_triggers.size() < 5
        || granted_upper.size() < 3) begin
      $error("weak run: %0d slots compared, %0d collisions, %0d trace reads, %0d triggers, %0d upper values read",
             compared, mask_collisions, trace_grants, expected_triggers.size(), granted_upper.size());
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_statistics: %0d updates, %0d triggers, %0d mask writes (%0d held), %0d trace reads",
               updates, actual_triggers.size(), mask_writes, mask_collisions, trace_grants);
    end else begin
      $display("FAIL tb_statistics: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_statistics: timeout");
    $finish;
  end

endmodule
