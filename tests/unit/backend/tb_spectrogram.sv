// Unit testbench of the spectrogram writer: slot flags, skipped frames, stop rules and markers.
module tb_spectrogram;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         log_valid = 1'b0;
  logic         log_valid_next = 1'b0;
  logic [7:0]   log_slot = '0;
  logic [7:0]   log_seq = '0;
  logic [7:0]   log_power = '0;
  logic [3:0]   frame_clean = '0;
  logic [3:0]   frame_restart = '0;
  logic [3:0]   frame_release = '0;
  logic [3:0]   frame_enable = '0;
  logic         enable = 1'b1;
  logic         stop_valid = 1'b0;
  logic [7:0]   stop_seq = '0;
  logic         stop_armed;
  logic         stopped;
  logic [7:0]   frozen_seq;
  logic [31:0]  slot_written;
  logic [31:0]  slot_clean;
  logic         read_ready;
  logic [127:0] read_data_low;
  logic [127:0] read_data_high;

  always #5 clk = ~clk;

  smon_spectrogram dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .log_valid      (log_valid),
    .log_valid_next (log_valid_next),
    .log_slot       (log_slot),
    .log_seq        (log_seq),
    .log_power      (log_power),
    .frame_clean    (frame_clean),
    .frame_restart  (frame_restart),
    .frame_release  (frame_release),
    .frame_enable   (frame_enable),
    .enable         (enable),
    .stop_valid     (stop_valid),
    .stop_seq       (stop_seq),
    .stop_armed     (stop_armed),
    .stopped        (stopped),
    .frozen_seq     (frozen_seq),
    .slot_written   (slot_written),
    .slot_clean     (slot_clean),
    .read_active    (1'b0),
    .read_ready     (read_ready),
    .read_en        (1'b0),
    .read_slot      (5'd0),
    .read_word      (4'd0),
    .read_data_low  (read_data_low),
    .read_data_high (read_data_high)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  // REFERENCE
  // Frame-level rules: the frame start clears the flags of frames that never
  // arrived unless the writer is frozen, the first word stops the writer when
  // the stop frame has passed, and the last word sets the flags and stops the
  // writer on the stop frame.
  bit reference_written[32];
  bit reference_clean[32];
  bit reference_frozen = 1'b0;
  bit reference_armed = 1'b0;
  int reference_stop = 0;
  int reference_frozen_seq = 0;
  int reference_last = -1;

  function automatic void reference_first_word(int seq, bit marker);
    int skipped;
    int distance;

    if (marker) begin
      for (int slot = 0; slot < 32; slot++) begin
        reference_written[slot] = 1'b0;
      end
      reference_armed  = 1'b0;
      reference_frozen = 1'b0;
    end else if (!reference_frozen && reference_last >= 0) begin
      skipped = (seq - reference_last - 1) & 255;
      for (int k = 1; k <= skipped && k <= 32; k++) begin
        reference_written[(reference_last + k) % 32] = 1'b0;
      end
    end
    reference_last = seq;

    distance = (seq - reference_stop) & 255;
    if (!reference_frozen && reference_armed && distance >= 1 && distance < 128) begin
      reference_frozen     = 1'b1;
      reference_armed      = 1'b0;
      reference_frozen_seq = reference_stop;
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
    if (reference_armed && reference_stop == seq) begin
      reference_frozen     = 1'b1;
      reference_armed      = 1'b0;
      reference_frozen_seq = reference_stop;
    end
  endfunction

  function automatic void reference_stop_arrives(int seq);
    if (!reference_frozen) begin
      reference_armed = 1'b1;
      reference_stop  = seq;
    end
  endfunction

  task automatic compare(input string step);
    for (int slot = 0; slot < 32; slot++) begin
      if (slot_written[slot] != reference_written[slot]
          || (reference_written[slot] && slot_clean[slot] != reference_clean[slot])) begin
        fail($sformatf("%s: slot %0d written %0d clean %0d, expected written %0d clean %0d", step, slot,
                       slot_written[slot], slot_clean[slot], reference_written[slot], reference_clean[slot]));
      end
    end
    if (stopped != reference_frozen || stop_armed != reference_armed
        || (reference_frozen && frozen_seq != 8'(reference_frozen_seq))) begin
      fail($sformatf("%s: stopped %0d armed %0d frozen frame %0d, expected %0d %0d %0d", step, stopped,
                     stop_armed, frozen_seq, reference_frozen, reference_armed, reference_frozen_seq));
    end
  endtask

  // WORD WRITES
  int words_written[256];

  always @(posedge clk) begin
    if (rst_n && dut.word_write) begin
      words_written[log_seq]++;
    end
  end

  // LOG STREAM
  // A stop can be delivered at a given slot of the frame.
  task automatic send_frame(input int seq, input bit clean, input bit restart_here = 1'b0,
                            input bit release_here = 1'b0, input int stop_slot = -1, input int stop = 0);
    bit next_valid;
    int slot;

    @(negedge clk);
    frame_clean[seq % 4]   = clean;
    frame_restart[seq % 4] = restart_here;
    frame_release[seq % 4] = release_here;
    words_written[seq]     = 0;
    slot           = 0;
    next_valid     = 1'b1;
    log_valid_next = 1'b1;
    while (slot < 256) begin
      @(negedge clk);
      stop_valid = 1'b0;
      log_valid  = next_valid;
      if (log_valid) begin
        log_slot  = 8'(slot);
        log_seq   = 8'(seq);
        log_power = 8'($urandom_range(0, 255));
        if (slot == 0) begin
          reference_first_word(seq, restart_here | release_here);
        end
        if (slot == stop_slot) begin
          stop_valid = 1'b1;
          stop_seq   = 8'(stop);
          reference_stop_arrives(stop);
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

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    compare("reset");

    // a full lap, clean from frame 4
    for (int frame = 1; frame <= 40; frame++) begin
      send_frame(frame, frame >= 4);
    end

    // one dropped frame, then two in a row
    send_frame(41, 1'b1);
    send_frame(43, 1'b0);
    send_frame(44, 1'b0);
    send_frame(47, 1'b0);
    if (slot_written[10] || slot_written[13] || slot_written[14] || !slot_written[12]) begin
      fail("slots of dropped frames 42, 45 and 46");
    end

    // a dropped stop frame stops the writer before the next frame's first word
    send_frame(48, 1'b0, 1'b0, 1'b0, 100, 49);
    send_frame(50, 1'b0);
    expect_unwritten(50);
    if (!stopped || frozen_seq != 8'd49 || slot_written[17] || !slot_written[18]) begin
      fail("stop on dropped frame 49");
    end

    // a frozen writer keeps the flags of slots whose frames were dropped
    send_frame(51, 1'b1);
    send_frame(53, 1'b1);
    if (!slot_written[20]) begin
      fail("frozen slot 20 lost its written flag for dropped frame 52");
    end

    // release, then a stop on the frame just finished
    send_frame(55, 1'b1, 1'b0, 1'b1);
    send_frame(56, 1'b1);
    send_frame(57, 1'b1);
    deliver_stop(57);
    send_frame(58, 1'b1);
    expect_unwritten(58);

    // a stop on an older frame during a frame lets that frame finish
    send_frame(59, 1'b1, 1'b0, 1'b1);
    send_frame(60, 1'b1);
    send_frame(61, 1'b1, 1'b0, 1'b0, 100, 59);
    send_frame(62, 1'b1);
    expect_unwritten(62);
    if (words_written[61] != 16) begin
      fail($sformatf("frame 61: %0d words written", words_written[61]));
    end

    // a stop on the frame in progress
    send_frame(63, 1'b1, 1'b0, 1'b1);
    send_frame(64, 1'b1, 1'b0, 1'b0, 200, 64);
    send_frame(65, 1'b1);
    expect_unwritten(65);

    // restart, then a dropped frame before a release
    send_frame(0, 1'b0, 1'b1);
    for (int frame = 1; frame <= 4; frame++) begin
      send_frame(frame, 1'b0);
    end
    send_frame(6, 1'b0, 1'b0, 1'b1);
    send_frame(7, 1'b0);

    if (errors == 0) begin
      $display("PASS tb_spectrogram");
    end else begin
      $display("FAIL tb_spectrogram: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL tb_spectrogram: timeout");
    $finish;
  end

endmodule
