// Smoke test of the antenna partition: a tone from samples to log power, trigger, freeze and readout.
module tb_antenna_smoke;
  import smon_model_pkg::*;

  localparam int TONE_BIN = 5;
  localparam int AMPLITUDE = 1500;
  localparam int STOP_FRAME = 8;
  localparam int LAST_FRAME = 11;
  localparam logic [31:0] RESTART_NUMBER = 32'h0000_0700;   // antenna 0's number at the first restart
  localparam logic [31:0] SECOND_RESTART_NUMBER = 32'h0001_2A00;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic        rx_valid = 1'b0;
  logic        rx_sof = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_select = 1'b0;
  logic [2:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic        cfg_done;
  logic        cmd_restart = 1'b0;
  logic        cmd_release = 1'b0;
  logic        stop_valid = 1'b0;
  logic [7:0]  stop_seq = '0;
  logic        frame_start;
  logic [7:0]  frame_seq;
  logic        frame_error;
  logic        trig;
  logic [7:0]  trig_seq;
  logic        stop_armed;
  logic        stopped;
  logic        rd_start = 1'b0;
  logic        rd_kind = 1'b0;
  logic        rd_credit = 1'b0;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_header;
  logic        rd_last;
  logic [1:0]  scan_out;

  always #5 clk = ~clk;

  smon_antenna dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_valid    (rx_valid),
    .rx_sof      (rx_sof),
    .cfg_valid   (cfg_valid),
    .cfg_select  (cfg_select),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done),
    .cmd_restart (cmd_restart),
    .cmd_release (cmd_release),
    .stop_valid  (stop_valid),
    .stop_seq    (stop_seq),
    .frame_start (frame_start),
    .frame_seq   (frame_seq),
    .frame_error (frame_error),
    .trig        (trig),
    .trig_seq    (trig_seq),
    .stop_armed  (stop_armed),
    .stopped     (stopped),
    .rd_start    (rd_start),
    .rd_kind     (rd_kind),
    .rd_credit   (rd_credit),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_header   (rd_header),
    .rd_last     (rd_last)
  );

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // TONE AND MODEL
  int               tone_i[256];
  int               tone_q[256];
  smon_antenna_model model;
  byte unsigned     model_log[LAST_FRAME + 1][256];
  bit               model_hit[LAST_FRAME + 1];
  logic [63:0]      model_trace[128];
  int               tone_slot;
  int               tone_level;

  task automatic make_tone();
    real angle;

    for (int n = 0; n < 256; n++) begin
      angle     = 2.0 * PI * real'((TONE_BIN * n) % 256) / 256.0;
      tone_i[n] = int'(round_away(real'(AMPLITUDE) * $cos(angle)));
      tone_q[n] = int'(round_away(real'(AMPLITUDE) * $sin(angle)));
      quiet_i[n] = int'(round_away(real'(AMPLITUDE / 2) * $cos(angle)));
      quiet_q[n] = int'(round_away(real'(AMPLITUDE / 2) * $sin(angle)));
    end
  endtask

  task automatic run_model();
    smon_antenna_model probe;
    int hit_slot;
    int seq;
    bit clean;

    tone_slot = bitrev8(TONE_BIN);

    // level of the tone in a clean frame, for its mask limit
    probe = new();
    probe.enable = 1'b1;
    for (int n = 0; n < 256; n++) begin
      probe.coef[n] = default_coefficient_word(n);
    end
    for (int frame = 0; frame < 4; frame++) begin
      probe.push_frame(tone_i, tone_q, frame == 0, 1'b0, hit_slot, seq, clean);
    end
    tone_level = int'(probe.last_log[tone_slot]);
    for (int frame = 0; frame < 4; frame++) begin
      probe.push_frame(quiet_i, quiet_q, 1'b0, 1'b0, hit_slot, seq, clean);
    end
    quiet_level = int'(probe.last_log[tone_slot]);

    model = new();
    model.enable      = 1'b1;
    model.mask_enable = 1'b1;
    model.avg_shift   = 2;
    for (int n = 0; n < 256; n++) begin
      model.coef[n] = default_coefficient_word(n);
    end
    for (int j = 0; j < 128; j++) begin
      model.mask[j] = 32'hFF00_FF00;
    end
    model.mask[tone_slot % 128][16 * (tone_slot / 128) + 8 +: 8] = 8'(tone_level - 1);

    for (int frame = 0; frame <= LAST_FRAME; frame++) begin
      if (frame == STOP_FRAME) begin
        model.set_stop(STOP_FRAME);
      end
      model.push_frame(tone_i, tone_q, frame == 0, 1'b0, hit_slot, seq, clean);
      model_log[frame] = model.last_log;
      model_hit[frame] = hit_slot >= 0;
      if (frame == LAST_FRAME - 1) begin
        model_trace = model.trace;
      end
    end
  endtask

  // CONFIGURATION PORT
  task automatic cfg_write(input int address, input logic [31:0] data);
    @(negedge clk);
    cfg_valid  = 1'b1;
    cfg_select = 1'b1;
    cfg_addr   = 3'(address);
    cfg_data   = data;
    @(negedge clk);
    cfg_valid  = 1'b0;
    cfg_select = 1'b0;
    for (int cycle = 0; cycle < 50 && !cfg_done; cycle++) begin
      @(negedge clk);
    end
    if (!cfg_done) begin
      fail($sformatf("no cfg_done for address %0d", address));
    end
  endtask

  task automatic configure();
    logic [63:0] word;
    logic [31:0] limits;

    for (int n = 0; n < 256; n++) begin
      word = default_coefficient_word(n);
      cfg_write(1, word[31:0]);
      cfg_write(2, word[63:32]);
      cfg_write(3, n);
    end
    for (int j = 0; j < 128; j++) begin
      limits = model.mask[j];
      cfg_write(4, limits);
      cfg_write(5, j);
    end
    cfg_write(0, 32'h0000_0023);
  endtask

  // FRAME_SYNC, as the top writes it once a frame. It gets no cfg_done.
  task automatic send_sync(input logic [31:0] number);
    @(negedge clk);
    cfg_valid  = 1'b1;
    cfg_select = 1'b1;
    cfg_addr   = 3'd6;
    cfg_data   = number;
    @(negedge clk);
    cfg_valid  = 1'b0;
    cfg_select = 1'b0;
    for (int cycle = 0; cycle < 20; cycle++) begin
      if (cfg_done) begin
        fail("cfg_done after FRAME_SYNC");
      end
      @(negedge clk);
    end
  endtask

  // SAMPLES
  int  frames_sent = 0;
  bit  streaming = 1'b0;

  task automatic send_frame();
    int slot;

    slot = 0;
    while (slot < 256) begin
      @(negedge clk);
      rx_valid = ($urandom_range(0, 999) < 874);
      rx_sof   = rx_valid && slot == 0;
      rx_i     = 12'(tone_i[slot]);
      rx_q     = 12'(tone_q[slot]);
      if (rx_valid) begin
        slot++;
      end
    end
    @(negedge clk);
    rx_valid = 1'b0;
    rx_sof   = 1'b0;
    frames_sent++;
  endtask

  // LOG STREAM MONITOR
  byte unsigned rtl_log[256][256];
  int           rtl_slots[256];
  int           restart_seen = 0;
  int           triggers[$];

  always @(posedge clk) begin
    if (dut.u_power_log.log_valid && restart_seen > 0) begin
      rtl_log[dut.u_power_log.log_seq][dut.u_power_log.log_slot] = dut.u_power_log.log_power;
      rtl_slots[dut.u_power_log.log_seq]++;
    end
    if (frame_start && frame_seq == 8'd0) begin
      restart_seen++;
    end
    if (trig) begin
      triggers.push_back(int'(trig_seq));
    end
  end

  // WRITES AFTER A LATE STOP
  int late_writes = 0;
  bit stop_seen = 1'b0;

  always @(posedge clk) begin
    if (dut.u_spectrogram.word_write && dut.log_seq == 8'd17) begin
      late_writes++;
    end
    if (stop_valid && stop_seq == 8'd16) begin
      stop_seen = 1'b1;
    end
  end

  // READOUT
  logic [63:0] beat_data[$];
  bit          beat_header[$];
  bit          beat_last[$];

  always @(posedge clk) begin
    if (rd_valid) begin
      beat_data.push_back(rd_data);
      beat_header.push_back(rd_header);
      beat_last.push_back(rd_last);
    end
  end

  task automatic readout(input bit kind, input int beats);
    int granted;

    beat_data.delete();
    beat_header.delete();
    beat_last.delete();
    @(negedge clk);
    rd_start = 1'b1;
    rd_kind  = kind;
    @(negedge clk);
    rd_start = 1'b0;
    granted  = 0;
    for (int cycle = 0; cycle < 20000 && beat_data.size() < beats; cycle++) begin
      rd_credit = (granted < beats) && ($urandom_range(0, 9) < 7);
      if (rd_credit) begin
        granted++;
      end
      @(negedge clk);
    end
    rd_credit = 1'b0;
    repeat (10) @(negedge clk);
    if (beat_data.size() != beats) begin
      fail($sformatf("readout kind %0d: %0d beats, expected %0d", kind, beat_data.size(), beats));
    end
  endtask

  task automatic check_spectrogram();
    int  beat;
    int  seq;
    int  slot;
    bit  written;
    bit  clean;
    int  compared;

    beat     = 0;
    compared = 0;
    for (int k = 0; k < 32; k++) begin
      seq  = STOP_FRAME - 31 + k;
      slot = seq & 31;
      written = (seq >= 0) && seq <= STOP_FRAME;
      clean   = written && seq >= 3;
      if (!beat_header[beat] || beat_data[beat] !== {22'd0, clean, written, 4'd0, 28'd0, 8'(seq)}) begin
        fail($sformatf("frame %0d header %h, expected written %0d clean %0d", seq, beat_data[beat], written, clean));
      end
      if (written != model.written[slot] || (written && clean != model.clean_flag[slot])) begin
        fail($sformatf("frame %0d flags disagree with the model", seq));
      end
      beat++;
      for (int b = 0; b < 32; b++) begin
        if (beat_header[beat] || beat_last[beat] != (k == 31 && b == 31)) begin
          fail($sformatf("frame %0d beat %0d framing", seq, b));
        end
        if (clean) begin
          for (int i = 0; i < 8; i++) begin
            if (beat_data[beat][8 * i +: 8] != model_log[seq][8 * b + i]) begin
              fail($sformatf("frame %0d slot %0d: %0d, expected %0d", seq, 8 * b + i,
                             beat_data[beat][8 * i +: 8], model_log[seq][8 * b + i]));
            end
            compared++;
          end
        end
        beat++;
      end
    end
    $display("spectrogram: %0d bytes compared", compared);
  endtask

  // The header and trailer carry the whole number of the last frame that
  // the statistics unit took.
  task automatic check_traces();
    if (!beat_header[0] || beat_data[0][39:36] != 4'd1
        || beat_data[0][35:0] != {4'd0, RESTART_NUMBER + 32'(LAST_FRAME - 1)}) begin
      fail($sformatf("trace header %h", beat_data[0]));
    end
    for (int j = 0; j < 128; j++) begin
      if (beat_header[j + 1] || beat_data[j + 1] !== model_trace[j]) begin
        fail($sformatf("trace word %0d: %h, expected %h", j, beat_data[j + 1], model_trace[j]));
      end
    end
    if (!beat_header[129] || !beat_last[129] || beat_data[129][39:36] != 4'd2
        || beat_data[129][35:0] != {4'd0, RESTART_NUMBER + 32'(LAST_FRAME - 1)}) begin
      fail($sformatf("trace trailer %h", beat_data[129]));
    end
  endtask

  // MISPLACED FRAME STARTS
  // From the release after the late stop on, the model follows the partition
  // frame by frame. A quieter tone after the first cut shows whether the
  // first clean frame loads the traces.
  int           quiet_i[256];
  int           quiet_q[256];
  int           quiet_level;
  bit           phase_on = 1'b0;
  int           reported_starts[$];
  bit           reported_errors[$];
  byte unsigned phase_log[256][256];
  int           phase_slots[256];
  int           expected_starts[$];
  bit           expected_errors[$];
  int           expected_triggers_after[$];
  byte unsigned model_frame_log[256][256];
  bit           model_frame_exact[256];
  bit           slot_exact[32];
  bit           error_next = 1'b0;

  always @(posedge clk) begin
    if (phase_on) begin
      if (frame_start) begin
        reported_starts.push_back(int'(frame_seq));
        reported_errors.push_back(frame_error);
      end
      if (dut.log_valid) begin
        if (dut.log_slot == 8'd0) begin
          phase_slots[dut.log_seq] = 0;
        end
        phase_log[dut.log_seq][dut.log_slot] = dut.log_power;
        phase_slots[dut.log_seq]++;
      end
    end
  end

  function automatic void note_frame(input int seq, input bit error);
    expected_starts.push_back(seq);
    expected_errors.push_back(error);
    model_frame_log[seq]   = model.last_log;
    model_frame_exact[seq] = model.last_exact;
    if (model.finished_seq == seq) begin
      slot_exact[seq % 32] = model.last_exact;
    end
  endfunction

  function automatic void model_push(input bit quiet, input bit restart_here, input bit release_here);
    int hit_slot;
    int seq;
    bit clean;

    if (quiet) begin
      model.push_frame(quiet_i, quiet_q, restart_here, release_here, hit_slot, seq, clean);
    end else begin
      model.push_frame(tone_i, tone_q, restart_here, release_here, hit_slot, seq, clean);
    end
    if (hit_slot >= 0) begin
      expected_triggers_after.push_back(seq);
    end
    note_frame(seq, error_next);
    error_next = 1'b0;
  endfunction

  function automatic void model_cut(input bit quiet, input int n_samples);
    if (quiet) begin
      model.misplaced_frame(quiet_i, quiet_q, n_samples);
    end else begin
      model.misplaced_frame(tone_i, tone_q, n_samples);
    end
    note_frame((model.seq + 255) & 255, error_next);
    error_next = 1'b0;
    expected_starts.push_back(model.seq);
    expected_errors.push_back(1'b1);
  endfunction

  // Samples with a frame start on the first unless told otherwise, a
  // restart command at one of them and a sync before another.
  task automatic send_samples(input bit quiet, input int length, input bit sof = 1'b1,
                              input int restart_at = -1, input int sync_at = -1,
                              input logic [31:0] sync_value = '0);
    int slot;

    slot = 0;
    while (slot < length) begin
      @(negedge clk);
      cmd_restart = 1'b0;
      rx_valid = ($urandom_range(0, 999) < 874);
      rx_sof   = rx_valid && slot == 0 && sof;
      rx_i     = 12'(quiet ? quiet_i[slot] : tone_i[slot]);
      rx_q     = 12'(quiet ? quiet_q[slot] : tone_q[slot]);
      cfg_valid  = rx_valid && slot == sync_at;
      cfg_select = cfg_valid;
      cfg_addr   = 3'd6;
      cfg_data   = sync_value;
      if (rx_valid) begin
        cmd_restart = slot == restart_at;
        slot++;
      end
    end
    @(negedge clk);
    rx_valid    = 1'b0;
    rx_sof      = 1'b0;
    cmd_restart = 1'b0;
    cfg_valid   = 1'b0;
    cfg_select  = 1'b0;
  endtask

  task automatic stop_at_start(input int seq);
    wait (frame_start && frame_seq == 8'(seq));
    @(negedge clk);
    stop_valid = 1'b1;
    stop_seq   = 8'(seq);
    @(negedge clk);
    stop_valid = 1'b0;
  endtask

  task automatic mask_at_start(input int seq, input int limit);
    logic [31:0] limits;

    wait (frame_start && frame_seq == 8'(seq));
    limits = 32'hFF00_FF00;
    limits[16 * (tone_slot / 128) + 8 +: 8] = 8'(limit);
    cfg_write(4, limits);
    cfg_write(5, tone_slot % 128);
  endtask

  // A slot reads as written when its flag is set and it holds the frame that
  // the readout of this stop frame reads from it.
  task automatic check_flags(input string step, input int stop_frame);
    int  seq;
    bit  readable;

    for (int slot = 0; slot < 32; slot++) begin
      seq      = (stop_frame - ((stop_frame - slot) & 31)) & 255;
      readable = dut.slot_written[slot] && dut.slot_lap[slot] == 3'(seq >> 5);
      if (readable != model.written[slot] || dut.slot_clean[slot] != model.clean_flag[slot]) begin
        fail($sformatf("%s: slot %0d reads written %0d clean %0d, model %0d %0d", step, slot, readable,
                       dut.slot_clean[slot], model.written[slot], model.clean_flag[slot]));
      end
    end
    if (!stopped || !model.stopped || dut.stop_frame != 8'(stop_frame)) begin
      fail($sformatf("%s: stopped %0d, model %0d, frozen frame %0d", step, stopped, model.stopped, dut.stop_frame));
    end
  endtask

  // Headers of the frozen buffer, and the log power of every frame the model
  // knows exactly. The loop runs over the received beats so that the
  // simulator does not unroll it at every call.
  task automatic check_buffer(input string step, input int stop_frame);
    int seq;
    int slot;
    int word;
    int compared;

    readout(1'b0, 32 * 33);
    compared = 0;
    for (int beat = 0; beat < beat_data.size(); beat++) begin
      seq  = (stop_frame - 31 + beat / 33) & 255;
      slot = seq & 31;
      word = beat % 33 - 1;
      if (word < 0) begin
        if (!beat_header[beat] || beat_data[beat]
            !== {22'd0, model.clean_flag[slot], model.written[slot], 4'd0, 28'd0, 8'(seq)}) begin
          fail($sformatf("%s: frame %0d header %h, model written %0d clean %0d", step, seq, beat_data[beat],
                         model.written[slot], model.clean_flag[slot]));
        end
      end else if (model.written[slot] && slot_exact[slot]) begin
        for (int i = 0; i < 8; i++) begin
          if (beat_data[beat][8 * i +: 8] != model.spec_data[slot][8 * word + i]) begin
            fail($sformatf("%s: frame %0d slot %0d: %0d, expected %0d", step, seq, 8 * word + i,
                           beat_data[beat][8 * i +: 8], model.spec_data[slot][8 * word + i]));
          end
        end
        compared += 8;
      end
    end
    $display("%s: %0d spectrogram bytes compared", step, compared);
  endtask

  // Log power of a frame that left the FFT, against the model's exact value.
  task automatic check_log(input int seq);
    if (phase_slots[seq] != 256) begin
      fail($sformatf("frame %0d: %0d slots of log power", seq, phase_slots[seq]));
      return;
    end
    for (int p = 0; p < 256; p++) begin
      if (phase_log[seq][p] != model_frame_log[seq][p]) begin
        fail($sformatf("frame %0d slot %0d: log power %0d, expected %0d", seq, p, phase_log[seq][p],
                       model_frame_log[seq][p]));
        return;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int expected_triggers[$];

    make_tone();
    run_model();

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (!stopped || stop_armed || trig || rd_valid || cfg_done) begin
      fail("outputs after reset");
    end

    configure();

    // One frame before the restart, then frames 0 to LAST_FRAME. The restart
    // frame takes antenna 0's number from the sync.
    send_frame();
    send_sync(RESTART_NUMBER);
    fork
      begin
        @(negedge clk);
        cmd_restart = 1'b1;
        @(negedge clk);
        cmd_restart = 1'b0;
        for (int frame = 0; frame <= LAST_FRAME; frame++) begin
          send_frame();
        end
      end
      begin
        wait (restart_seen > 0 && frame_start && frame_seq == 8'(STOP_FRAME));
        @(negedge clk);
        stop_valid = 1'b1;
        stop_seq   = 8'(STOP_FRAME);
        @(negedge clk);
        stop_valid = 1'b0;
        if (!stop_armed) begin
          fail("stop_armed not raised");
        end
      end
    join
    repeat (100) @(negedge clk);

    if (!stopped || stop_armed) begin
      fail($sformatf("freeze: stopped %0d stop_armed %0d", stopped, stop_armed));
    end

    // with no valid samples the back-end units are gated off
    if (dut.u_power_log.gate_enable || dut.u_statistics.gate_enable || dut.u_spectrogram.gate_enable
        || dut.u_readout.gate_enable) begin
      fail("a back-end clock gate is open while idle");
    end

    // Log power of the clean frames that left the FFT. The FFT holds the last
    // frame and the tail of the one before it.
    for (int frame = 3; frame < LAST_FRAME - 1; frame++) begin
      if (rtl_slots[frame] != 256) begin
        fail($sformatf("frame %0d: %0d slots of log power", frame, rtl_slots[frame]));
      end
      for (int p = 0; p < 256; p++) begin
        if (rtl_log[frame][p] != model_log[frame][p]) begin
          fail($sformatf("frame %0d slot %0d: log power %0d, expected %0d", frame, p,
                         rtl_log[frame][p], model_log[frame][p]));
          break;
        end
      end
    end

    // one trigger for every clean frame with a hit
    for (int frame = 0; frame < LAST_FRAME; frame++) begin
      if (model_hit[frame] && rtl_slots[frame] > tone_slot) begin
        expected_triggers.push_back(frame);
      end
    end
    if (triggers != expected_triggers || triggers.size() == 0) begin
      fail($sformatf("triggers %p, expected %p", triggers, expected_triggers));
    end

    readout(1'b0, 32 * 33);
    check_spectrogram();
    readout(1'b1, 130);
    check_traces();

    // release: the writer runs again from the next frame
    @(negedge clk);
    cmd_release = 1'b1;
    @(negedge clk);
    cmd_release = 1'b0;
    repeat (3) send_frame();
    repeat (20) @(negedge clk);
    if (stopped) begin
      fail("still stopped after the release");
    end

    // A stop for the frame just finished, before the next frame's first word,
    // stops the writer before that word.
    fork
      repeat (4) send_frame();
      begin
        wait (dut.log_valid && dut.log_seq == 8'd16 && dut.log_slot == 8'd255);
        repeat (4) @(negedge clk);
        stop_valid = 1'b1;
        stop_seq   = 8'd16;
        @(negedge clk);
        stop_valid = 1'b0;
      end
    join
    repeat (20) @(negedge clk);
    if (!stopped || stop_armed || dut.stop_frame != 8'd16 || late_writes != 0 || !stop_seen) begin
      fail($sformatf("late stop: stopped %0d, frozen frame %0d, %0d words of frame 17 written",
                     stopped, dut.stop_frame, late_writes));
    end

    // MISPLACED FRAME STARTS
    // the model catches up with the release at 12 and the late stop on 16
    model_push(1'b0, 1'b0, 1'b1);
    for (int frame = 13; frame <= 18; frame++) begin
      model_push(1'b0, 1'b0, 1'b0);
      if (frame == 16) begin
        model.set_stop(16);
      end
    end
    check_flags("late stop", 16);
    expected_starts.delete();
    expected_errors.delete();

    // Release, a lap of clean frames 19 to 49, frame 50 cut after 100
    // samples and frame 51 dropped. Frames 52 to 54 warm up on the quieter
    // tone, and its mask limit is in place before frame 55.
    phase_on = 1'b1;
    @(negedge clk);
    cmd_release = 1'b1;
    @(negedge clk);
    cmd_release = 1'b0;
    model_push(1'b0, 1'b0, 1'b1);
    send_samples(1'b0, 256);
    for (int frame = 20; frame < 50; frame++) begin
      model_push(1'b0, 1'b0, 1'b0);
      send_samples(1'b0, 256);
    end
    model_cut(1'b0, 100);
    send_samples(1'b0, 100);
    fork
      begin
        send_samples(1'b1, 256);
        for (int frame = 52; frame < 59; frame++) begin
          send_samples(1'b1, 256);
        end
      end
      mask_at_start(53, quiet_level - 1);
    join
    for (int frame = 52; frame < 59; frame++) begin
      if (frame == 55) begin
        model.mask[tone_slot % 128][16 * (tone_slot / 128) + 8 +: 8] = 8'(quiet_level - 1);
      end
      model_push(1'b1, 1'b0, 1'b0);
    end

    // frame 59 cut after 150 samples, a stop on the dropped frame 60
    model.set_stop(60);
    model_cut(1'b1, 150);
    model_push(1'b1, 1'b0, 1'b0);
    model_push(1'b1, 1'b0, 1'b0);
    fork
      begin
        send_samples(1'b1, 150);
        send_samples(1'b1, 256);
        send_samples(1'b1, 256);
        send_samples(1'b1, 256);
      end
      stop_at_start(60);
    join

    // While frozen, frame 63 cut after 50 samples and 64 dropped. Two more
    // frames carry frame 65 through the FFT to the writer.
    model_cut(1'b1, 50);
    send_samples(1'b1, 50);
    send_samples(1'b1, 256);
    for (int frame = 65; frame < 68; frame++) begin
      model_push(1'b1, 1'b0, 1'b0);
      send_samples(1'b1, 256);
    end
    repeat (100) @(negedge clk);
    check_flags("stop on a dropped frame", 60);
    if (model.written[60 % 32] || !model.written[64 % 32]) begin
      fail("model flags of the dropped frames 60 and 64");
    end
    check_buffer("stop on a dropped frame", 60);
    readout(1'b1, 130);
    for (int j = 0; j < 128; j++) begin
      if (beat_header[j + 1] || beat_data[j + 1] !== model.trace[j]) begin
        fail($sformatf("traces after the cuts, word %0d: %h, expected %h", j, beat_data[j + 1], model.trace[j]));
      end
    end
    check_log(50);
    check_log(55);
    check_log(59);
    if (phase_slots[51] != 0 || phase_slots[60] != 0 || phase_slots[64] != 0) begin
      fail("log power of a dropped frame left the FFT");
    end
    if (!model_frame_exact[50] || !model_frame_exact[55] || model_frame_exact[54]) begin
      fail("model exactness around the cut at frame 50");
    end

    second_part = 1'b1;
  end

  // The sequence goes on in a block of its own, because the simulator
  // splits a long block into functions and then loses a fork's join.
  bit second_part = 1'b0;

  initial begin
    int expected_triggers[$];

    wait (second_part);

    // Frame 68 cut after 200 samples with a restart pending at the early
    // start. The frame after the dropped one applies it and takes the number
    // of the sync that came after the early start.
    model_cut(1'b1, 200);
    model_push(1'b1, 1'b1, 1'b0);
    for (int frame = 1; frame < 6; frame++) begin
      model_push(1'b1, 1'b0, 1'b0);
    end
    send_samples(1'b1, 200, 1'b1, 120);
    send_samples(1'b1, 256, 1'b1, -1, 100, SECOND_RESTART_NUMBER);
    for (int frame = 70; frame < 76; frame++) begin
      send_samples(1'b1, 256);
    end

    // A sample at count 0 without a frame start begins frame 6, clean from 9,
    // and the writer stops on 9. Another one leaves 10 to 12 not clean.
    model.missing_sof();
    error_next = 1'b1;
    for (int frame = 6; frame < 13; frame++) begin
      if (frame == 9) begin
        model.set_stop(9);
      end
      if (frame == 10) begin
        model.missing_sof();
        error_next = 1'b1;
      end
      model_push(1'b1, 1'b0, 1'b0);
    end
    fork
      begin
        send_samples(1'b1, 256, 1'b0);
        for (int frame = 7; frame < 13; frame++) begin
          send_samples(1'b1, 256, frame != 10);
        end
      end
      stop_at_start(9);
    join
    repeat (100) @(negedge clk);
    check_flags("restart after a cut, missing frame start", 9);
    check_buffer("restart after a cut, missing frame start", 9);
    check_log(3);
    check_log(6);
    check_log(9);

    phase_on = 1'b0;
    if (reported_starts != expected_starts || reported_errors != expected_errors) begin
      fail($sformatf("frame starts %p errors %p, expected %p %p", reported_starts, reported_errors,
                     expected_starts, expected_errors));
    end
    expected_triggers.delete();
    for (int frame = 0; frame <= LAST_FRAME; frame++) begin
      if (model_hit[frame]) begin
        expected_triggers.push_back(frame);
      end
    end
    expected_triggers = {expected_triggers, expected_triggers_after};
    if (triggers != expected_triggers) begin
      fail($sformatf("all triggers %p, expected %p", triggers, expected_triggers));
    end

    if (errors == 0) begin
      $display("PASS tb_antenna_smoke: tone level %0d in slot %0d, %0d triggers", tone_level, tone_slot,
               triggers.size());
    end else begin
      $display("FAIL tb_antenna_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL tb_antenna_smoke: timeout");
    $finish;
  end

endmodule
