  // CASES
  // The cases write the capture registers themselves and leave the model out of every stop,
  // because its stop and flag handling follows the rules under test. Its data is compared
  // only for frames that it wrote.

  logic [63:0] packet_header [8][32];
  logic [7:0]  packet_bytes [8][32][256];

  // Main reset with the source stopped, then the given antennas enabled and receiving. The
  // others see no valid sample.
  task automatic case_begin(input string name, input bit [7:0] enable, input bit [7:0] receiving,
                            input int shift);
    source_stop();
    rst_n = 1'b0;
    wait_ns(20.0);
    rst_n = 1'b1;
    wait_main_ready();
    note(name);

    signals_busy();
    gap_mode = GAPS_NONE;
    ready_mode = READY_ALWAYS;
    readout_pause = 1'b1;
    beat_queue.delete();
    for (int a = 0; a < 8; a++) begin
      skew[a] = 0;
      drop_index[a] = receiving[a] ? -1 : 0;
      drop_count[a] = receiving[a] ? 1 : 32'h7FFF_FFFF;
      second_drop_index[a] = -1;
      bare_index[a] = -1;
      early_index[a] = -1;
      early_repeats[a] = 0;
      early_spacing[a] = 1;
      event_frame[a] = -1;
    end
    write_control(enable, 8'h00, shift);
    source_start();
    wait_frames(2);
  endtask

  // An idle antenna starts receiving with the frame of the source that starts at frame.
  function automatic void receive_from(input int a, input longint frame);
    drop_index[a] = 0;
    drop_count[a] = int'(frame * 256);
  endfunction

  // STATUS polled until the bits under care read value, or for about the given frames.
  task automatic poll_status(input logic [31:0] care, input logic [31:0] value, input int frames,
                             output logic [31:0] data);
    longint last_frame;
    longint limit;

    last_frame = latest_frame0 + frames;
    limit = cycle + longint'(frames + 1) * 400;
    forever begin
      reg_read(REG_STATUS, data);
      if ((data & care) == value || latest_frame0 >= last_frame || cycle > limit) begin
        return;
      end
      wait_cycles(20);
    end
  endtask

  task automatic software_trigger(input int percent);
    reg_write(REG_POST_TRIGGER, percent);
    wait_phase(40, 120);
    reg_write(REG_COMMAND, COMMAND_ARM | COMMAND_SOFTWARE);
  endtask

  // Spectrogram packets of the given antennas with the source paused, headers and bytes kept.
  task automatic take_spectrogram(input string name, input bit [7:0] antennas, output bit complete);
    beat_t       beat;
    bit          missing;
    bit          paused;
    logic [31:0] data;

    paused = source_on;
    if (paused) begin
      source_stop();
    end
    beat_queue.delete();
    reg_write(REG_READOUT, {23'h0, 1'b0, antennas});
    complete = 1'b1;
    for (int a = 0; a < 8 && complete; a++) begin
      if (!antennas[a]) begin
        continue;
      end
      for (int p = 0; p < 32 && complete; p++) begin
        for (int b = 0; b <= 32; b++) begin
          next_beat(beat, missing);
          if (missing) begin
            fail($sformatf("%s: spectrogram readout stops in antenna %0d packet %0d beat %0d", name,
                           a, p, b));
            complete = 1'b0;
            break;
          end
          if (b == 0) begin
            packet_header[a][p] = beat.data;
          end else begin
            for (int i = 0; i < 8; i++) begin
              packet_bytes[a][p][8 * (b - 1) + i] = beat.data[8 * i +: 8];
            end
          end
        end
      end
    end

    poll_status(1 << STATUS_BUSY, 0, 8, data);
    beat_queue.delete();
    clear_irq((1 << IRQ_DONE) | (1 << IRQ_COMMAND));
    if (paused) begin
      source_start();
    end
  endtask

  function automatic longint header_seq(input int a, input int p);
    return longint'($signed(packet_header[a][p][31:0]));
  endfunction

  function automatic int packet_misses(input int a, input int p);
    return misses_against(a, p, header_seq(a, p));
  endfunction

  // Slots of a packet that differ from the model's frame seq, or -1 when the model does not
  // hold that frame bit-exact.
  function automatic int misses_against(input int a, input int p, input longint seq);
    int slot;
    int misses;

    slot = int'(seq & 31);
    if (seq < 0 || slot_seq32[a][slot] != seq || !slot_exact[a][slot]) begin
      return -1;
    end
    misses = 0;
    for (int n = 0; n < 256; n++) begin
      if (packet_bytes[a][p][n] != antenna_model[a].spec_data[slot][n]) begin
        misses++;
      end
    end
    return misses;
  endfunction

  // 32-bit frame number nearest reference with the given low byte.
  function automatic longint nearest_frame(input longint reference, input logic [7:0] low);
    longint value;

    value = (reference & ~longint'(255)) | longint'(low);
    if (value > reference + 128) begin
      value -= 256;
    end else if (value <= reference - 128) begin
      value += 256;
    end
    return value;
  endfunction

  // 1A
  // rx0 and rx7 receive, antenna 0 alone enabled. A capture and a release, then antenna 7 is
  // enabled and must write on without a stop from the capture before the release.
  task automatic case_stop_of_disabled_partition();
    logic [31:0] data;
    logic [31:0] stop;
    bit          complete;
    bit          reported;
    int          missing;

    case_begin("case 1a: stop of a disabled partition", 8'h01, 8'h81, 0);
    restart_at(165, 225, 1'b0);
    wait_frames(2);
    reg_write(REG_POST_TRIGGER, 0);
    reg_write(REG_COMMAND, COMMAND_ARM);
    wait_phase(40, 120);
    reg_write(REG_COMMAND, COMMAND_SOFTWARE);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 4, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 1a: the capture never freezes (STATUS 0x%08h)", data));
    end
    release_capture();
    reg_read(REG_STATUS, data);
    if (data != 32'h0000FE00) begin
      fail($sformatf("case 1a: STATUS reads 0x%08h after the release, expected 0x0000FE00", data));
    end

    wait_frames(3);
    write_control(8'h81, 8'h00, 0);
    reported = 1'b0;
    for (int frame = 0; frame < 4; frame++) begin
      reg_read(REG_STATUS, data);
      if (data != 32'h00007E00 && !reported) begin
        fail($sformatf("case 1a: STATUS reads 0x%08h %0d frames after antenna 7 is enabled, expected 0x00007E00",
                       data, frame));
        reported = 1'b1;
      end
      wait_frames(1);
    end

    // the next capture
    software_trigger(0);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 4, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 1a: the second capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    reg_read(REG_STOP_FRAME, stop);
    take_spectrogram("case 1a", 8'h80, complete);
    if (!complete) begin
      return;
    end
    missing = 0;
    for (int p = 29; p < 32; p++) begin
      if (!packet_header[7][p][40]) begin
        missing++;
      end
    end
    if (missing > 0) begin
      fail($sformatf("case 1a: %0d of antenna 7's frames %0d to %0d read not written, expected written up to stop frame %0d",
                     missing, stop - 2, stop, stop));
    end
  endtask

  // 1B
  // A capture with every antenna disabled, then antennas 4 and 5 enabled, and a second
  // capture that must freeze after its own stop frame.
  task automatic case_stop_with_every_antenna_disabled();
    logic [31:0] data;
    logic [31:0] trigger;
    logic [31:0] stop;
    bit          complete;
    int          unwritten;
    int          misses;
    int          compared;

    case_begin("case 1b: stop with every antenna disabled", 8'h00, 8'hFF, 0);
    restart_at(165, 225, 1'b0);
    software_trigger(20);
    wait_cycles(100);
    reg_write(REG_READOUT, 32'h0000_0030);
    wait_cycles(40);
    poll_status(1 << STATUS_BUSY, 0, 16, data);
    beat_queue.delete();
    clear_irq((1 << IRQ_DONE) | (1 << IRQ_COMMAND) | (1 << IRQ_FROZEN));
    release_capture();

    write_control(8'h30, 8'h00, 0);
    wait_frames(36);
    software_trigger(50);
    wait_cycles(60);
    reg_read(REG_STATUS, data);
    if (data[STATUS_FROZEN] || data[15:8] != 8'hCF) begin
      fail($sformatf("case 1b: STATUS reads 0x%08h right after the second trigger, expected 0x0000CF02",
                     data));
    end
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 20, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 1b: the second capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    reg_read(REG_TRIGGER_FRAME, trigger);
    reg_read(REG_STOP_FRAME, stop);
    if (stop != trigger + 16) begin
      fail($sformatf("case 1b: STOP_FRAME reads %0d, expected %0d", stop, trigger + 16));
    end

    take_spectrogram("case 1b", 8'h30, complete);
    if (!complete) begin
      return;
    end
    for (int a = 4; a < 6; a++) begin
      unwritten = 0;
      compared = 0;
      for (int p = 0; p < 32; p++) begin
        if (!packet_header[a][p][40]) begin
          unwritten++;
          continue;
        end
        misses = packet_misses(a, p);
        if (misses > 0) begin
          fail($sformatf("case 1b: antenna %0d frame %0d reads written, but %0d of 256 slots are not that frame's, expected its own data",
                         a, header_seq(a, p), misses));
        end else if (misses == 0) begin
          compared++;
        end
      end
      if (unwritten > 0) begin
        fail($sformatf("case 1b: antenna %0d has %0d of frames %0d to %0d not written, expected all written",
                       a, unwritten, stop - 31, stop));
      end
      note($sformatf("case 1b: antenna %0d, %0d frames compared with the model", a, compared));
    end
  endtask

  // 1C
  // Antenna 7 writes, is disabled, and a restart follows. None of its old frames may read as
  // written under the new numbers.
  task automatic case_restart_of_disabled_partition();
    logic [31:0] data;
    bit          complete;
    int          written;
    int          first;

    case_begin("case 1c: restart of a disabled partition", 8'h81, 8'h81, 0);
    restart_at(165, 225, 1'b0);
    wait_frame(restart_frame + 34);
    write_control(8'h01, 8'h00, 0);
    restart_at(165, 225, 1'b0);
    wait_frames(2);
    software_trigger(0);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 4, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 1c: the capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    take_spectrogram("case 1c", 8'h81, complete);
    if (!complete) begin
      return;
    end
    written = 0;
    first = -1;
    for (int p = 0; p < 32; p++) begin
      if (packet_header[7][p][40]) begin
        written++;
        if (first < 0) begin
          first = p;
        end
      end
    end
    if (written > 0) begin
      fail($sformatf("case 1c: %0d packets of antenna 7 read written after the restart, the first with header frame 0x%08h, expected none",
                     written, packet_header[7][first][31:0]));
    end
  endtask

  // 1D
  // Antenna 3 is enabled without samples when a capture triggers, disabled to complete the
  // freeze, and receives from after the release. Enabled again, it must show no stop pending.
  task automatic case_release_without_samples();
    logic [31:0] data;
    bit          complete;
    longint      frame;

    case_begin("case 1d: release of a partition without samples", 8'h0F, 8'h07, 0);
    wait_frames(1);
    reg_write(REG_POST_TRIGGER, 30);
    reg_write(REG_COMMAND, COMMAND_ARM);
    wait_phase(40, 120);
    reg_write(REG_COMMAND, COMMAND_SOFTWARE);
    wait_frames(11);
    write_control(8'h07, 8'h00, 0);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 4, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 1d: the capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    take_spectrogram("case 1d", 8'h01, complete);
    release_capture();

    frame = latest_frame0 + 1;
    receive_from(3, frame);
    wait_frame(frame + 2);
    write_control(8'h0F, 8'h00, 0);
    for (int step = 0; step < 3; step++) begin
      reg_read(REG_STATUS, data);
      if (data != 32'h0000F000) begin
        fail($sformatf("case 1d: STATUS reads 0x%08h %0d frames after antenna 3 is enabled again, expected 0x0000F000",
                       data, step));
        break;
      end
      wait_frames(1);
    end
    reg_write(REG_COMMAND, COMMAND_ARM);
    reg_read(REG_STATUS, data);
    if (!data[STATUS_ARMED]) begin
      fail($sformatf("case 1d: an arm has no effect (STATUS 0x%08h)", data));
    end
  endtask

  // 1E
  // Antenna 3 is disabled for a few cycles in a frame, then a frame start comes early. A frame
  // that the writer left part-written must not read as written.
  task automatic case_short_disable();
    logic [31:0] data;
    bit          complete;
    longint      cut;
    longint      seq;
    int          misses;
    int          compared;
    int          unwritten;

    case_begin("case 1e: short disable and an early frame start", 8'h09, 8'h09, 2);
    restart_at(165, 225, 1'b0);
    wait_frame(restart_frame + 36);
    wait_phase(40, 80);
    cut = frame_seq32[3];
    reg_write(REG_CONTROL, 32'h0002_0001);
    reg_write(REG_CONTROL, 32'h0002_0009);
    early_index[3] = source_next + 20;
    if (early_index[3] / 256 != source_next / 256 || early_index[3] % 256 < 8) begin
      fail("bench: case 1e has no room for the early frame start");
    end
    wait_frames(3);
    software_trigger(20);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 10, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 1e: the capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    take_spectrogram("case 1e", 8'h08, complete);
    if (!complete) begin
      return;
    end

    // Antenna 3 drops frames cut + 1 and cut + 2, and writes every frame after them.
    compared = 0;
    unwritten = 0;
    for (int p = 0; p < 32; p++) begin
      seq = header_seq(3, p);
      if (!packet_header[3][p][40]) begin
        if (seq > cut + 2) begin
          unwritten++;
        end
        continue;
      end
      misses = packet_misses(3, p);
      if (misses > 0) begin
        fail($sformatf("case 1e: antenna 3 frame %0d reads written %0d clean %0d, but %0d of 256 slots are not that frame's (CONTROL written in frame %0d); expected not written, or written with its own data",
                       seq, packet_header[3][p][40], packet_header[3][p][41], misses, cut));
      end else if (misses == 0) begin
        compared++;
      end
    end
    if (unwritten > 0) begin
      fail($sformatf("case 1e: %0d frames of antenna 3 after frame %0d read not written", unwritten,
                     cut + 2));
    end
    note($sformatf("case 1e: %0d frames compared with the model", compared));
  endtask

  // 2A
  // A trigger right after STATUS shows the restart applied must freeze, or be ignored.
  task automatic case_trigger_after_restart();
    logic [31:0] data;
    logic [31:0] trigger;
    logic [31:0] stop;
    int          pulses;

    case_begin("case 2a: trigger after a restart", 8'h01, 8'h01, 0);
    wait_phase(165, 225);
    command(COMMAND_RESTART);
    poll_status(1 << STATUS_RESTARTING, 0, 4, data);
    if (data[STATUS_RESTARTING]) begin
      fail($sformatf("case 2a: STATUS.restart pending never clears (0x%08h)", data));
      return;
    end
    reg_write(REG_POST_TRIGGER, 0);
    pulses = trig_out_count;
    reg_write(REG_COMMAND, COMMAND_ARM | COMMAND_SOFTWARE);
    wait_cycles(20);
    if (trig_out_count == pulses) begin
      note("case 2a: the trigger is ignored");
      return;
    end
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 4, data);
    if (!data[STATUS_FROZEN]) begin
      reg_read(REG_IRQ_STATUS, trigger);
      fail($sformatf("case 2a: trig_out pulses, but STATUS reads 0x%08h and IRQ_STATUS 0x%02h four frames later, expected frozen",
                     data, trigger));
      return;
    end
    reg_read(REG_TRIGGER_FRAME, trigger);
    reg_read(REG_STOP_FRAME, stop);
    if (stop != trigger) begin
      fail($sformatf("case 2a: STOP_FRAME reads %0d with TRIGGER_FRAME %0d and P = 0", stop, trigger));
    end
  endtask

  // 2B
  // Antenna 4 applies the restart a frame after antenna 0, behind an early frame start. The
  // restart stays pending until antenna 4 has resumed writing.
  task automatic case_restart_after_cut();
    logic [31:0] data;
    int          pulses;

    case_begin("case 2b: restart behind an early frame start", 8'h11, 8'h11, 0);
    wait_frames(1);
    wait_phase(0, 20);
    command(COMMAND_RESTART);
    if (source_next + 8 > (restart_frame - 1) * 256 + 200) begin
      fail("bench: case 2b has no room for the early frame start");
    end
    drop_index[4] = (restart_frame - 1) * 256 + 200;
    drop_count[4] = 56;
    wait_frame(restart_frame);
    wait_cycles(60);
    reg_read(REG_STATUS, data);
    if (!data[STATUS_RESTARTING]) begin
      fail($sformatf("case 2b: STATUS reads 0x%08h in the restart frame, before antenna 4 applies the restart; expected restart pending",
                     data));
    end

    reg_write(REG_POST_TRIGGER, 0);
    pulses = trig_out_count;
    reg_write(REG_COMMAND, COMMAND_ARM | COMMAND_SOFTWARE);
    wait_cycles(20);
    if (trig_out_count == pulses) begin
      return;
    end
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 4, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 2b: trig_out pulses in the restart frame, but STATUS reads 0x%08h four frames later, expected frozen",
                     data));
    end
  endtask

  // 2C
  // Antenna 3 is enabled and idle during a restart. A trigger before it receives must be
  // ignored, or freeze after antenna 3's own stop frame.
  task automatic case_restart_without_samples();
    logic [31:0] data;
    logic [31:0] trigger;
    logic [31:0] stop;
    int          pulses;
    longint      frame;

    case_begin("case 2c: restart of a partition without samples", 8'h09, 8'h01, 0);
    wait_phase(165, 225);
    command(COMMAND_RESTART);
    wait_frame(restart_frame + 3);
    wait_phase(40, 120);
    reg_read(REG_STATUS, data);
    if (!data[STATUS_RESTARTING]) begin
      fail($sformatf("case 2c: STATUS reads 0x%08h three frames after the restart while antenna 3 has no samples, expected restart pending",
                     data));
    end

    reg_write(REG_POST_TRIGGER, 100);
    reg_write(REG_COMMAND, COMMAND_ARM);
    wait_phase(40, 120);
    pulses = trig_out_count;
    reg_write(REG_COMMAND, COMMAND_SOFTWARE);
    frame = latest_frame0 + 2;
    receive_from(3, frame);
    wait_cycles(20);
    if (trig_out_count != pulses) begin
      reg_read(REG_TRIGGER_FRAME, trigger);
      reg_read(REG_STOP_FRAME, stop);
      poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 45, data);
      if (!data[STATUS_FROZEN]) begin
        fail($sformatf("case 2c: trig_out pulses (TRIGGER_FRAME %0d, STOP_FRAME %0d), but STATUS reads 0x%08h 45 frames later, expected frozen",
                       trigger, stop, data));
      end else if (latest_frame0 < frame + longint'(stop)) begin
        fail($sformatf("case 2c: the capture freezes while antenna 3 is at its frame %0d, before stop frame %0d",
                       latest_frame0 - frame, stop));
      end
      return;
    end

    wait_frame(frame);
    poll_status(1 << STATUS_RESTARTING, 0, 3, data);
    if (data[STATUS_RESTARTING]) begin
      fail($sformatf("case 2c: STATUS.restart pending is still set three frames after antenna 3 starts (0x%08h)",
                     data));
    end
  endtask

  // 3
  // A restart right after a frame start whose number is a multiple of 4, and a trace readout
  // of antennas 0 to 6 about a frame later. Header and trailer give the frames as FRAME_COUNT
  // numbers them, so the frames before the restart are -1, -2 and so on, and each entry must
  // show its state after one of the frames from the header's frame minus 1 to the trailer's.

  // Trace packet of one antenna: 130 beats, the header and trailer frames sign-extended.
  task automatic take_trace_packet(input string name, input int a, output longint header,
                                   output longint trailer, output logic [63:0] words [128],
                                   output bit complete);
    beat_t beat;
    bit    missing;

    complete = 1'b1;
    for (int b = 0; b < 130; b++) begin
      next_beat(beat, missing);
      if (missing) begin
        fail($sformatf("%s: trace readout stops at antenna %0d beat %0d", name, a, b));
        complete = 1'b0;
        return;
      end
      if (b == 0) begin
        header = longint'($signed(beat.data[31:0]));
      end else if (b < 129) begin
        words[b - 1] = beat.data;
      end else begin
        trailer = longint'($signed(beat.data[31:0]));
      end
    end
  endtask

  // Entries of a trace packet that match the model's state after none of the frames from
  // header - 1 to trailer. The first is reported.
  function automatic int trace_misses(input string name, input int a, input longint header,
                                      input longint trailer, input logic [63:0] words [128]);
    logic [31:0] value;
    int          entry;
    bit          found;
    longint      older;
    int          misses;

    misses = 0;
    for (longint f = header - 1; f <= trailer; f++) begin
      if (trace_history_seq[a][history_entry(f)] != f) begin
        fail($sformatf("bench: %s has no model trace of antenna %0d after frame %0d", name, a, f));
        return 0;
      end
    end
    for (int j = 0; j < 128; j++) begin
      for (int half = 0; half < 2; half++) begin
        value = words[j][32 * half +: 32];
        found = 1'b0;
        for (longint f = header - 1; f <= trailer && !found; f++) begin
          entry = history_entry(f);
          found = trace_history[a][entry][j][32 * half +: 32] == value;
        end
        if (found) begin
          continue;
        end
        if (misses == 0) begin
          older = NO_FRAME;
          for (longint f = header - 4; f < header - 1; f++) begin
            entry = history_entry(f);
            if (trace_history_seq[a][entry] == f && trace_history[a][entry][j][32 * half +: 32] == value) begin
              older = f;
            end
          end
          fail($sformatf("%s: antenna %0d trace entry of slot %0d is 0x%08h%s, expected its state after one of frames %0d to %0d (header frame 0x%08h, trailer frame 0x%08h)",
                         name, a, j + 128 * half, value,
                         (older != NO_FRAME) ? $sformatf(", its state after frame %0d", older) : "",
                         header - 1, trailer, 32'(header), 32'(trailer)));
        end
        misses++;
      end
    end
    return misses;
  endfunction

  task automatic case_restart_frame_table();
    longint      frame;
    longint      previous;
    longint      written_cycle;
    longint      wait_until;
    longint      header;
    longint      trailer;
    logic [63:0] words [128];
    logic [31:0] data;
    bit          complete;
    int          misses;
    int          entry;

    note("case 3: restart after a frame numbered a multiple of 4");
    gap_mode = GAPS_RANDOM;
    gap_percent = 10;
    ready_mode = READY_ALWAYS;

    // numbers from 32 up keep the low bytes before the restart apart from those after it
    frame = latest_frame0 + 2;
    while ((seq_ring[latest_frame0 % 64] + frame - latest_frame0) % 4 != 0
           || (seq_ring[latest_frame0 % 64] + frame - latest_frame0) % 256 < 32) begin
      frame++;
    end
    wait_frame(frame);
    wait_cycles($urandom_range(30, 0));
    command(COMMAND_RESTART);
    written_cycle = cycle;
    previous = frame_seq32[0];
    if (restart_frame != frame + 1) begin
      fail($sformatf("bench: case 3 restart at source frame %0d, not %0d", restart_frame, frame + 1));
    end
    wait_frame(restart_frame);
    for (int a = 0; a < 7; a++) begin
      for (longint f = -3; f < 0; f++) begin
        entry = history_entry(f);
        if (trace_history_seq[a][entry] != f || !trace_history_loaded[a][entry]) begin
          fail($sformatf("bench: case 3 has no model trace of antenna %0d after frame %0d (%0d before the restart)",
                         a, f, previous + 1 + f));
        end
      end
    end
    wait_until = written_cycle + 300 + longint'($urandom_range(100, 0));
    if (cycle < wait_until) begin
      wait_cycles(wait_until - cycle);
    end

    beat_queue.delete();
    reg_write(REG_READOUT, 32'h0000_017F);
    for (int a = 0; a < 7; a++) begin
      take_trace_packet("case 3", a, header, trailer, words, complete);
      if (!complete) begin
        return;
      end
      if (header < -2 || trailer < header || trailer > frame_seq32[a]) begin
        fail($sformatf("case 3: antenna %0d trace header frame 0x%08h and trailer frame 0x%08h, expected frames from 0xFFFFFFFE (%0d, before the restart) to %0d in order",
                       a, 32'(header), 32'(trailer), previous - 1, frame_seq32[a]));
        continue;
      end
      misses = trace_misses("case 3", a, header, trailer, words);
      note($sformatf("case 3: antenna %0d read in frames %0d to %0d, %0d of 256 entries outside them", a,
                     header, trailer, misses));
    end
    poll_status(1 << STATUS_BUSY, 0, 4, data);
    clear_irq(1 << IRQ_DONE);
  endtask

  // 4A
  // Antenna 1 drops the stop frame and the frame after it. The slot of the frame after the
  // stop frame still holds the oldest frame of the capture, which must read as written.
  task automatic case_dropped_after_stop();
    logic [31:0] data;
    longint      trigger;
    bit          complete;
    int          misses;

    case_begin("case 4a: frames dropped after the stop frame", 8'h03, 8'h03, 0);
    restart_at(165, 225, 1'b0);
    wait_frame(restart_frame + 34);
    reg_write(REG_POST_TRIGGER, 10);
    reg_write(REG_COMMAND, COMMAND_ARM);
    wait_frame(restart_frame + 35);
    wait_phase(40, 120);
    trigger = frame_seq32[0];
    reg_write(REG_COMMAND, COMMAND_SOFTWARE);
    early_index[1] = (restart_frame + trigger + 2) * 256 + 150;
    reg_expect(REG_TRIGGER_FRAME, 32'(trigger), 32'hFFFFFFFF, "case 4a: TRIGGER_FRAME");
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 8, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 4a: the capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    take_spectrogram("case 4a", 8'h02, complete);
    if (!complete) begin
      return;
    end

    // packet 0 is frame trigger - 28, in the slot of the dropped frame trigger + 4
    misses = packet_misses(1, 0);
    if (!packet_header[1][0][40] || misses != 0) begin
      fail($sformatf("case 4a: antenna 1 frame %0d reads written %0d clean %0d (%0d slots differ from the model), expected written with its data; frame %0d was dropped after stop frame %0d",
                     header_seq(1, 0), packet_header[1][0][40], packet_header[1][0][41], misses,
                     trigger + 4, trigger + 3));
    end
    if (packet_header[1][31][40]) begin
      fail($sformatf("case 4a: antenna 1 stop frame %0d, dropped, reads written", header_seq(1, 31)));
    end
    if (!packet_header[1][30][40] || packet_header[1][30][41]) begin
      fail($sformatf("case 4a: antenna 1 cut frame %0d reads written %0d clean %0d, expected written and not clean",
                     header_seq(1, 30), packet_header[1][30][40], packet_header[1][30][41]));
    end
  endtask

  // Antenna 1 starts frames early at the given source frames, count 85, and the aligned frame
  // start cuts the dropped frame again, so it counts one frame further ahead each time.
  task automatic run_ahead(input longint first, input longint second);
    early_index[1] = first * 256 + 85;
    if (second >= 0) begin
      wait_frame(first + 1);
      early_index[1] = second * 256 + 85;
    end
  endtask

  // 4B
  // Antenna 1 counts one frame ahead. A hit on antenna 0 reaches its writer in the middle of
  // the frame after the stop frame, which it finishes. That slot must not read as written.
  task automatic case_written_after_stop();
    logic [31:0] data;
    logic [31:0] trigger;
    logic [31:0] stop;
    longint      event_source;
    bit          complete;
    int          misses;
    int          unwritten;

    case_begin("case 4b: frame written after the stop frame", 8'h03, 8'h03, 2);
    signals_centred();
    restart_at(165, 225, 1'b0);
    run_ahead(restart_frame + 6, -1);
    wait_frame(restart_frame + 44);
    if (antenna_model[0].last_log[128] > 50) begin
      fail($sformatf("bench: case 4b slot 128 of antenna 0 is at level %0d", antenna_model[0].last_log[128]));
    end
    reg_write(REG_MASK_DATA, 32'h3C00_FF00);
    reg_write(REG_MASK_WRITE, 32'h0000_0100);
    write_control(8'h03, 8'h01, 2);
    reg_write(REG_POST_TRIGGER, 0);
    reg_write(REG_COMMAND, COMMAND_ARM);
    event_source = latest_frame0 + 2;
    set_event(event_source, 128, 8'h01, 1800.0);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 6, data);
    set_event(-1, 128, 8'h01, 1800.0);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 4b: the capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    reg_read(REG_TRIGGER_FRAME, trigger);
    reg_read(REG_STOP_FRAME, stop);
    if (trigger != event_source - restart_frame || stop != trigger) begin
      fail($sformatf("bench: case 4b triggers in frame %0d with stop frame %0d, expected frame %0d",
                     trigger, stop, event_source - restart_frame));
    end
    take_spectrogram("case 4b", 8'h02, complete);
    if (!complete) begin
      return;
    end

    if (packet_header[1][0][40]) begin
      fail($sformatf("case 4b: antenna 1 frame %0d reads written %0d clean %0d, expected not written; its slot holds frame %0d, written after stop frame %0d (%0d slots differ from that frame)",
                     header_seq(1, 0), packet_header[1][0][40], packet_header[1][0][41], stop + 1,
                     stop, misses_against(1, 0, longint'(stop) + 1)));
    end
    unwritten = 0;
    for (int p = 1; p < 32; p++) begin
      misses = packet_misses(1, p);
      if (!packet_header[1][p][40]) begin
        unwritten++;
      end else if (misses > 0) begin
        fail($sformatf("case 4b: antenna 1 frame %0d reads written, but %0d of 256 slots are not that frame's, expected its own data",
                       header_seq(1, p), misses));
      end
    end
    if (unwritten > 0) begin
      fail($sformatf("case 4b: %0d of antenna 1's frames %0d to %0d read not written", unwritten,
                     stop - 30, stop));
    end
  endtask

  // 5
  // Antenna 1 counts two frames ahead and its hit triggers. The trigger frame and the packet
  // headers carry antenna 1's own numbers.
  task automatic case_frame_numbers_ahead();
    logic [31:0] data;
    logic [31:0] trigger;
    logic [31:0] stop;
    logic [31:0] count;
    longint      event_source;
    longint      own;
    longint      expected;
    bit          complete;

    case_begin("case 5: frame numbers of an antenna ahead", 8'h03, 8'h03, 2);
    signals_centred();
    restart_at(165, 225, 1'b0);
    run_ahead(restart_frame + 6, restart_frame + 9);
    wait_frame(restart_frame + 45);
    if (frame_seq32[1] != frame_seq32[0] + 2) begin
      fail($sformatf("bench: case 5 antenna 1 counts frame %0d with antenna 0 at %0d", frame_seq32[1],
                     frame_seq32[0]));
    end
    reg_write(REG_MASK_DATA, 32'hFF00_3C00);
    reg_write(REG_MASK_WRITE, 32'h0000_0200);
    write_control(8'h03, 8'h02, 2);
    reg_write(REG_POST_TRIGGER, 0);
    reg_write(REG_COMMAND, COMMAND_ARM);
    event_source = latest_frame0 + 2;
    own = event_source - restart_frame + 2;
    set_event(event_source, 0, 8'h02, 1800.0);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 10, data);
    set_event(-1, 0, 8'h02, 1800.0);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 5: the capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    reg_read(REG_TRIGGER_FRAME, trigger);
    reg_read(REG_STOP_FRAME, stop);
    reg_read(REG_FRAME_COUNT, count);
    expected = nearest_frame(longint'(count), trigger[7:0]);
    if (expected < own || expected > own + 3) begin
      fail($sformatf("bench: case 5 hit in antenna 1 frame %0d, the tone is in frames %0d to %0d",
                     expected, own, own + 3));
    end
    if (longint'(trigger) != expected || longint'(stop) != expected) begin
      fail($sformatf("case 5: TRIGGER_FRAME 0x%08h and STOP_FRAME 0x%08h with FRAME_COUNT %0d, expected antenna 1's frame %0d",
                     trigger, stop, count, expected));
    end
    take_spectrogram("case 5", 8'h02, complete);
    if (!complete) begin
      return;
    end
    for (int p = 0; p < 32; p++) begin
      if (header_seq(1, p) != expected - 31 + p) begin
        fail($sformatf("case 5: antenna 1 packet %0d has header frame 0x%08h, expected %0d (frames %0d to %0d)",
                       p, packet_header[1][p][31:0], expected - 31 + p, expected - 31, expected));
        break;
      end
    end
  endtask

  // Right after case 5, with valid gaps for the trace reads. The statistics unit of antenna 1
  // works on a frame one or two behind its input, so the header and trailer must lie there.
  task automatic case_trace_numbers_ahead();
    beat_t       beat;
    bit          missing;
    longint      first_frame;
    longint      last_frame;
    longint      header;
    longint      trailer;
    logic [31:0] data;

    gap_mode = GAPS_RANDOM;
    gap_percent = 10;
    wait_frames(1);
    first_frame = frame_seq32[1];
    beat_queue.delete();
    reg_write(REG_READOUT, 32'h0000_0102);
    for (int b = 0; b < 130; b++) begin
      next_beat(beat, missing);
      if (missing) begin
        fail($sformatf("case 5: trace readout of antenna 1 stops at beat %0d", b));
        return;
      end
      if (b == 0) begin
        header = longint'(beat.data[31:0]);
      end else if (b == 129) begin
        trailer = longint'(beat.data[31:0]);
      end
    end
    last_frame = frame_seq32[1];
    if (header < first_frame - 2 || header > last_frame || trailer < header || trailer > last_frame) begin
      fail($sformatf("case 5: antenna 1 trace header frame 0x%08h and trailer frame 0x%08h, expected antenna 1's frames from %0d to %0d in order",
                     header, trailer, first_frame - 2, last_frame));
    end
    poll_status(1 << STATUS_BUSY, 0, 4, data);
    clear_irq(1 << IRQ_DONE);
  endtask

  // CASES OF RELEASE 1.5

  // 6A
  // Antenna 1 is disabled ten frames after a release and takes no part in the next capture.
  // Each of its packets must carry the frame that its header names: written with its own data
  // from the release up to the disable, not written after it.
  task automatic case_readout_of_disabled_partition();
    logic [31:0] data;
    logic [31:0] stop;
    bit          complete;
    longint      released;
    longint      disabled;
    longint      seq;
    bit          written;
    bit          expected;
    int          misses;
    int          wrong_flags;
    int          wrong_data;
    longint      first_written;
    longint      last_written;

    case_begin("case 6a: readout of a partition disabled at the freeze", 8'h03, 8'h03, 2);
    gap_mode = GAPS_RANDOM;
    gap_percent = 2;
    restart_at(165, 225, 1'b0);
    wait_frame(restart_frame + 36);
    software_trigger(0);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 4, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 6a: the first capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    release_capture();
    released = seq_ring[release_frame % 64];

    wait_frames(10);
    write_control(8'h01, 8'h00, 2);
    disabled = frame_seq32[1];
    wait_frames(20);
    software_trigger(0);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 4, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 6a: the second capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    reg_read(REG_STOP_FRAME, stop);
    take_spectrogram("case 6a", 8'h03, complete);
    if (!complete) begin
      return;
    end

    // The writer runs about a frame behind the input, so the frame in which CONTROL was
    // written and the one before it may be written or not.
    for (int a = 0; a < 2; a++) begin
      wrong_flags = 0;
      wrong_data = 0;
      first_written = -1;
      last_written = -1;
      for (int p = 0; p < 32; p++) begin
        seq = longint'(stop) - 31 + p;
        if (header_seq(a, p) != seq) begin
          fail($sformatf("case 6a: antenna %0d packet %0d has header frame 0x%08h, expected %0d",
                         a, p, packet_header[a][p][31:0], seq));
          break;
        end
        written = packet_header[a][p][40];
        if (written) begin
          last_written = seq;
          if (first_written < 0) begin
            first_written = seq;
          end
        end
        expected = seq >= released && (a == 0 || seq < disabled);
        misses = packet_misses(a, p);
        if (written != expected && !(a == 1 && seq >= disabled - 1 && seq <= disabled)) begin
          if (wrong_flags == 0) begin
            fail($sformatf("case 6a: antenna %0d frame %0d reads written %0d (%0d slots differ from that frame), expected %0d; released in frame %0d, antenna 1 disabled in frame %0d, stop frame %0d",
                           a, seq, written, misses, expected, released, disabled, stop));
          end
          wrong_flags++;
        end else if (written && misses > 0) begin
          if (wrong_data == 0) begin
            fail($sformatf("case 6a: antenna %0d frame %0d reads written, but %0d of 256 slots are not that frame's, expected its own data",
                           a, seq, misses));
          end
          wrong_data++;
        end
      end
      note($sformatf("case 6a: antenna %0d reads written from frame %0d to %0d", a, first_written,
                     last_written));
      if (wrong_flags + wrong_data > 1) begin
        fail($sformatf("case 6a: antenna %0d has %0d frames with a wrong written flag and %0d written with other data",
                       a, wrong_flags, wrong_data));
      end
    end
  endtask

  // 6B
  // Antenna 3 has no samples and holds the restart that antennas 0 to 2 applied. Once it is
  // enabled, STATUS shows the restart pending and triggers are ignored until antenna 3 has
  // applied it, and after that an arm and a trigger act.
  task automatic case_enable_with_restart_held();
    logic [31:0] data;
    int          pulses;
    longint      frame;

    case_begin("case 6b: enable of a partition that holds a restart", 8'h07, 8'h07, 2);
    gap_mode = GAPS_RANDOM;
    gap_percent = 3;
    restart_at(165, 225, 1'b0);
    reg_read(REG_STATUS, data);
    if (data != 32'h0000F800) begin
      fail($sformatf("case 6b: STATUS reads 0x%08h once antennas 0 to 2 took the restart, expected 0x0000F800",
                     data));
    end

    wait_frame(restart_frame + 34);
    write_control(8'h0F, 8'h00, 2);
    reg_read(REG_STATUS, data);
    if (data[5:0] != 6'h10) begin
      fail($sformatf("case 6b: STATUS reads 0x%08h right after antenna 3 is enabled without samples, expected restart pending alone",
                     data));
    end
    wait_frames(2);
    reg_read(REG_STATUS, data);
    if (data[5:0] != 6'h10) begin
      fail($sformatf("case 6b: STATUS reads 0x%08h two frames after antenna 3 is enabled without samples, expected restart pending alone",
                     data));
    end

    reg_write(REG_POST_TRIGGER, 32'h36);
    reg_write(REG_COMMAND, COMMAND_ARM);
    wait_phase(40, 120);
    pulses = trig_out_count;
    reg_write(REG_COMMAND, COMMAND_SOFTWARE);
    wait_cycles(20);
    if (trig_out_count != pulses) begin
      fail("case 6b: trig_out pulses while antenna 3 holds the restart, expected the software trigger ignored");
    end
    wait_frames(3);
    reg_read(REG_STATUS, data);
    if (!data[STATUS_RESTARTING] || data[STATUS_STOPPING] || data[STATUS_FROZEN]) begin
      fail($sformatf("case 6b: STATUS reads 0x%08h three frames after the software trigger, expected restart pending and no stop",
                     data));
    end

    // antenna 3 receives and applies the restart
    frame = latest_frame0 + 2;
    receive_from(3, frame);
    wait_frame(frame);
    poll_status(1 << STATUS_RESTARTING, 0, 3, data);
    if (data[STATUS_RESTARTING]) begin
      fail($sformatf("case 6b: STATUS.restart pending is still set three frames after antenna 3 starts (0x%08h)",
                     data));
      return;
    end
    reg_write(REG_POST_TRIGGER, 0);
    reg_write(REG_COMMAND, COMMAND_ARM);
    wait_phase(40, 120);
    pulses = trig_out_count;
    reg_write(REG_COMMAND, COMMAND_SOFTWARE);
    wait_cycles(20);
    reg_read(REG_STATUS, data);
    if (trig_out_count != pulses + 1 || !(data[STATUS_STOPPING] || data[STATUS_FROZEN])) begin
      fail($sformatf("case 6b: a software trigger after antenna 3 applied the restart gives %0d trig_out pulses and STATUS 0x%08h, expected one pulse and a stop pending",
                     trig_out_count - pulses, data));
    end
  endtask

  // 6C
  // Antenna 1 counts two frames ahead. Its frame F is cut, so F + 1 and F + 2 are dropped, and
  // a hit on antenna 0 in frame F gives stop frame F once antenna 1's writer has skipped to
  // F + 3. The slots of F + 1 and F + 2 still hold F - 31 and F - 30, which must read written.
  task automatic case_stop_after_skip();
    logic [31:0] data;
    logic [31:0] trigger;
    logic [31:0] stop;
    longint      source;
    longint      frame;
    bit          complete;
    int          misses;
    int          unwritten;

    case_begin("case 6c: stop after the writer skipped dropped frames", 8'h03, 8'h03, 2);
    signals_centred();
    restart_at(165, 225, 1'b0);
    run_ahead(restart_frame + 4, restart_frame + 7);
    wait_frame(restart_frame + 44);
    if (frame_seq32[1] != frame_seq32[0] + 2 || antenna_model[0].last_log[128] > 50) begin
      fail($sformatf("bench: case 6c antenna 1 counts frame %0d with antenna 0 at %0d, slot 128 of antenna 0 at level %0d",
                     frame_seq32[1], frame_seq32[0], antenna_model[0].last_log[128]));
    end

    // a tone in bin 1 on rx0 hits slot 128 of antenna 0 in every frame
    reg_write(REG_MASK_DATA, 32'h3C00_FF00);
    reg_write(REG_MASK_WRITE, 32'h0000_0100);
    write_control(8'h03, 8'h01, 2);
    reg_write(REG_POST_TRIGGER, 0);
    tone_bin[0][2] = 1.0;
    tone_phase[0][2] = 0.0;
    tone_amplitude[0][2] = 1800.0;

    // antenna 1's frame F runs beside antenna 0's frame F - 2
    source = latest_frame0 + 2;
    frame = frame_seq32[0] + 4;
    early_index[1] = source * 256 + 150;
    wait_frame(source + 3);
    wait_phase(20, 40);
    reg_write(REG_COMMAND, COMMAND_ARM);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 6, data);
    tone_amplitude[0][2] = 0.0;
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 6c: the capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    reg_read(REG_TRIGGER_FRAME, trigger);
    reg_read(REG_STOP_FRAME, stop);
    if (longint'(trigger) != frame || longint'(stop) != frame) begin
      fail($sformatf("bench: case 6c triggers in frame %0d with stop frame %0d, expected frame %0d",
                     trigger, stop, frame));
    end
    take_spectrogram("case 6c", 8'h02, complete);
    if (!complete) begin
      return;
    end

    for (int p = 0; p < 2; p++) begin
      misses = packet_misses(1, p);
      if (!packet_header[1][p][40] || misses != 0) begin
        fail($sformatf("case 6c: antenna 1 frame %0d reads written %0d (%0d slots differ from the model), expected written with its data; its slot is that of frame %0d, dropped after stop frame %0d, which reached the writer after frame %0d",
                       header_seq(1, p), packet_header[1][p][40], misses, stop + 1 + p, stop,
                       stop + 3));
      end
    end
    if (packet_header[1][2][40]) begin
      fail($sformatf("case 6c: antenna 1 frame %0d reads written, expected not written; its slot holds frame %0d, written after stop frame %0d",
                     header_seq(1, 2), stop + 3, stop));
    end
    unwritten = 0;
    for (int p = 3; p < 32; p++) begin
      misses = packet_misses(1, p);
      if (!packet_header[1][p][40]) begin
        unwritten++;
      end else if (misses > 0) begin
        fail($sformatf("case 6c: antenna 1 frame %0d reads written, but %0d of 256 slots are not that frame's, expected its own data",
                       header_seq(1, p), misses));
      end
    end
    if (unwritten > 0) begin
      fail($sformatf("case 6c: %0d of antenna 1's frames %0d to %0d read not written", unwritten,
                     stop - 28, stop));
    end
  endtask

  // 6D
  // Antenna 3 is disabled for a moment in its frame X, and three early frame starts and the
  // aligned start after them drop X + 1 to X + 4. The enable reaches the writer with X + 5,
  // four frames ahead of its tag, and every frame from X + 5 on must read written.
  task automatic case_enable_behind_dropped_frames();
    logic [31:0] data;
    bit          complete;
    longint      cut;
    longint      seq;
    longint      first_unwritten;
    int          misses;
    int          compared;
    int          unwritten;

    case_begin("case 6d: enable ahead of four dropped frames", 8'h09, 8'h09, 2);
    restart_at(165, 225, 1'b0);
    wait_frame(restart_frame + 36);
    wait_phase(10, 40);
    cut = frame_seq32[3];
    reg_write(REG_CONTROL, 32'h0002_0001);
    reg_write(REG_CONTROL, 32'h0002_0009);
    early_index[3] = source_next + 20;
    early_spacing[3] = 10;
    early_repeats[3] = 2;
    if (early_index[3] / 256 != source_next / 256 || early_index[3] % 256 > 230) begin
      fail("bench: case 6d has no room for the early frame starts");
    end
    wait_frames(3);
    software_trigger(20);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 10, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 6d: the capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    take_spectrogram("case 6d", 8'h08, complete);
    if (!complete) begin
      return;
    end

    compared = 0;
    unwritten = 0;
    first_unwritten = -1;
    for (int p = 0; p < 32; p++) begin
      seq = header_seq(3, p);
      if (!packet_header[3][p][40]) begin
        if (seq > cut + 4) begin
          unwritten++;
          if (first_unwritten < 0) begin
            first_unwritten = seq;
          end
        end
        continue;
      end
      misses = packet_misses(3, p);
      if (misses > 0) begin
        fail($sformatf("case 6d: antenna 3 frame %0d reads written, but %0d of 256 slots are not that frame's, expected not written or its own data",
                       seq, misses));
      end else if (misses == 0) begin
        compared++;
      end
    end
    if (unwritten > 0) begin
      fail($sformatf("case 6d: %0d frames of antenna 3 from frame %0d on read not written, expected written after the enable in frame %0d and dropped frames %0d to %0d",
                     unwritten, first_unwritten, cut, cut + 1, cut + 4));
    end
    note($sformatf("case 6d: %0d frames compared with the model", compared));
  endtask

  // 6E
  // Early frame starts at count 2 of antenna 1's frames X, X + 1 and X + 2 send four frames
  // within six samples. Frame X - 1 was clean, so once the statistics unit has passed it,
  // no trace entry may still hold its state from before that frame.
  task automatic case_four_frames_in_six_samples();
    beat_t       beat;
    bit          missing;
    longint      source;
    longint      frame;
    longint      read_cycle;
    longint      header;
    longint      trailer;
    logic [63:0] words [128];
    logic [31:0] value;
    logic [31:0] data;
    int          entry;
    int          changed;
    int          misses;
    int          stale;
    bit          found;

    case_begin("case 6e: four frames sent within six samples", 8'h03, 8'h03, 3);
    gap_mode = GAPS_RANDOM;
    gap_percent = 10;
    restart_at(165, 225, 1'b0);
    source = restart_frame + 13;
    early_index[1] = source * 256 + 2;
    early_spacing[1] = 2;
    early_repeats[1] = 2;
    wait_frame(source);
    frame = seq_ring[source % 64];
    for (int back = 1; back <= 2; back++) begin
      entry = history_entry(frame - back);
      if (trace_history_seq[1][entry] != frame - back || !trace_history_loaded[1][entry]) begin
        fail($sformatf("bench: case 6e has no model trace of antenna 1 after frame %0d", frame - back));
        return;
      end
    end
    changed = 0;
    for (int j = 0; j < 128; j++) begin
      changed += (trace_history[1][history_entry(frame - 1)][j] != trace_history[1][history_entry(frame - 2)][j]);
    end
    if (changed == 0) begin
      fail($sformatf("bench: case 6e frame %0d changes no trace word", frame - 1));
    end

    // A packet whose header gives frame X - 1 may hold entries from before its update, as the
    // interface allows, so the traces are read again until the header is past it.
    read_cycle = start_ring[source % 64] + 350 + longint'($urandom_range(350, 0));
    if (cycle < read_cycle) begin
      wait_cycles(read_cycle - cycle);
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      beat_queue.delete();
      reg_write(REG_READOUT, 32'h0000_0102);
      for (int b = 0; b < 130; b++) begin
        next_beat(beat, missing);
        if (missing) begin
          fail($sformatf("case 6e: trace readout of antenna 1 stops at beat %0d", b));
          return;
        end
        if (b == 0) begin
          header = longint'(beat.data[31:0]);
        end else if (b < 129) begin
          words[b - 1] = beat.data;
        end
      end
      trailer = longint'(beat.data[31:0]);
      poll_status(1 << STATUS_BUSY, 0, 4, data);
      clear_irq(1 << IRQ_DONE);
      note($sformatf("case 6e: antenna 1 trace read in frames %0d to %0d", header, trailer));
      if (header >= frame) begin
        break;
      end
    end
    if (header < frame || header > frame + 7 || trailer < header || trailer > header + 20) begin
      fail($sformatf("bench: case 6e trace read in frames %0d to %0d, expected a header from %0d to %0d",
                     header, trailer, frame, frame + 7));
      return;
    end

    // each entry after one of the frames from the header's frame minus 1 to the trailer's
    misses = 0;
    stale = 0;
    for (int j = 0; j < 128; j++) begin
      for (int half = 0; half < 2; half++) begin
        value = words[j][32 * half +: 32];
        found = 1'b0;
        for (longint f = header - 1; f <= trailer && !found; f++) begin
          entry = history_entry(f);
          found = trace_history_seq[1][entry] == f && trace_history[1][entry][j][32 * half +: 32] == value;
        end
        if (found) begin
          continue;
        end
        entry = history_entry(frame - 2);
        if (trace_history[1][entry][j][32 * half +: 32] == value) begin
          stale++;
        end
        if (misses == 0) begin
          fail($sformatf("case 6e: antenna 1 trace entry of slot %0d is 0x%08h%s, expected its state after one of frames %0d to %0d, after clean frame %0d 0x%08h (frames %0d to %0d start within six samples)",
                         j + 128 * half, value,
                         (stale > 0) ? $sformatf(", its state after frame %0d", frame - 2) : "",
                         header - 1, trailer, frame - 1,
                         trace_history[1][history_entry(frame - 1)][j][32 * half +: 32], frame, frame + 3));
        end
        misses++;
      end
    end
    if (misses > 1) begin
      fail($sformatf("case 6e: %0d of 256 trace entries of antenna 1 are not their state after frames %0d to %0d, %0d of them the state after frame %0d",
                     misses, header - 1, trailer, stale, frame - 2));
    end
  endtask

  // 6F
  // Antenna 1 is disabled ten frames after a restart. About 140 frames later, with FRAME_COUNT
  // more than 128 frames past, its trace header and trailer must both give the last frame that
  // its statistics unit took, and the traces its state after that frame. Antenna 0's header
  // and trailer give the frames in which they were read.
  task automatic case_trace_numbers_of_idle_partition();
    beat_t       beat;
    bit          missing;
    longint      disabled;
    longint      taken;
    longint      first_frame;
    longint      last_frame;
    longint      header [2];
    longint      trailer [2];
    logic [63:0] kept [3][128];
    logic [31:0] value;
    int          found;
    logic [63:0] words [128];
    logic [31:0] data;
    int          entry;
    int          misses;

    case_begin("case 6f: trace frame numbers of an idle partition", 8'h03, 8'h03, 2);
    gap_mode = GAPS_RANDOM;
    gap_percent = 10;
    restart_at(165, 225, 1'b0);
    wait_frame(restart_frame + 10);
    write_control(8'h01, 8'h00, 2);
    disabled = frame_seq32[1];
    wait_frames(2);

    // The frame in which CONTROL was written may reach the statistics unit or not.
    for (int k = 0; k < 3; k++) begin
      entry = history_entry(disabled - 2 + k);
      if (trace_history_seq[1][entry] != disabled - 2 + k || !trace_history_loaded[1][entry]) begin
        fail($sformatf("bench: case 6f has no model trace of antenna 1 after frame %0d",
                       disabled - 2 + k));
        return;
      end
      for (int j = 0; j < 128; j++) begin
        kept[k][j] = trace_history[1][entry][j];
      end
    end

    wait_frames(135 + int'($urandom_range(10, 0)));
    first_frame = frame_seq32[0];
    beat_queue.delete();
    reg_write(REG_READOUT, 32'h0000_0103);
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 130; b++) begin
        next_beat(beat, missing);
        if (missing) begin
          fail($sformatf("case 6f: trace readout of antenna %0d stops at beat %0d", a, b));
          return;
        end
        if (b == 0) begin
          header[a] = longint'(beat.data[31:0]);
        end else if (b == 129) begin
          trailer[a] = longint'(beat.data[31:0]);
        end else if (a == 1) begin
          words[b - 1] = beat.data;
        end
      end
    end
    last_frame = frame_seq32[0];
    note($sformatf("case 6f: antenna 1 disabled in frame %0d, trace read in frames %0d to %0d",
                   disabled, header[1], trailer[1]));

    if (header[1] != trailer[1] || header[1] < disabled - 1 || header[1] > disabled) begin
      fail($sformatf("case 6f: antenna 1 trace header frame 0x%08h and trailer frame 0x%08h with FRAME_COUNT about %0d, expected both the last frame that its statistics unit took, %0d or %0d (disabled in frame %0d)",
                     header[1], trailer[1], last_frame, disabled - 1, disabled, disabled));
    end

    // Each entry holds its state after the header's frame or the frame before, taken by the
    // header's low byte.
    taken = -1;
    for (longint f = disabled - 1; f <= disabled; f++) begin
      if ((f & 255) == (header[1] & 255)) begin
        taken = f;
      end
    end
    if (taken >= 0) begin
      misses = 0;
      for (int j = 0; j < 128; j++) begin
        for (int half = 0; half < 2; half++) begin
          value = words[j][32 * half +: 32];
          found = -1;
          for (int k = 0; k < 3; k++) begin
            if (kept[k][j][32 * half +: 32] == value
                && (found < 0 || disabled - 2 + k >= taken - 1 && disabled - 2 + k <= taken)) begin
              found = k;
            end
          end
          if (found >= 0 && disabled - 2 + found >= taken - 1 && disabled - 2 + found <= taken) begin
            continue;
          end
          if (misses == 0) begin
            fail($sformatf("case 6f: antenna 1 trace entry of slot %0d is 0x%08h, %s, expected its state after frame %0d or %0d, which its header frame names",
                           j + 128 * half, value,
                           (found >= 0) ? $sformatf("its state after frame %0d", disabled - 2 + found)
                                        : "none of its states after the last three frames",
                           taken - 1, taken));
          end
          misses++;
        end
      end
      if (misses > 1) begin
        fail($sformatf("case 6f: %0d of 256 trace entries of antenna 1 are not their state after frame %0d or %0d",
                       misses, taken - 1, taken));
      end
    end
    if (header[0] < first_frame - 2 || header[0] > last_frame || trailer[0] < header[0]
        || trailer[0] > last_frame) begin
      fail($sformatf("case 6f: antenna 0 trace header frame 0x%08h and trailer frame 0x%08h, expected frames from %0d to %0d in order",
                     header[0], trailer[0], first_frame - 2, last_frame));
    end
    poll_status(1 << STATUS_BUSY, 0, 4, data);
    clear_irq(1 << IRQ_DONE);
  endtask

  // CASES OF RELEASE 1.7

  // 7A
  // Antenna 1 is disabled in frame 37 after a restart and has no samples from its second frame
  // start after that. Its slots still hold frames up to about 38, which come round in the 8-bit
  // numbers 256 frames later, so a capture 260 to 276 frames after the disable must read none
  // of its 32 frames as written.
  task automatic case_slots_without_samples();
    logic [31:0] data;
    logic [31:0] stop;
    longint      source;
    longint      disabled;
    longint      trigger;
    longint      seq;
    bit          complete;
    int          written;
    int          first;

    case_begin("case 7a: slots of an antenna without samples", 8'h03, 8'h03, 2);
    gap_mode = GAPS_RANDOM;
    gap_percent = 2;
    restart_at(165, 225, 1'b0);
    wait_frame(restart_frame + 37);
    wait_phase(40, 120);
    source = latest_frame0;
    disabled = frame_seq32[0];
    write_control(8'h01, 8'h00, 2);
    drop_index[1] = (source + 2) * 256;
    drop_count[1] = 32'h7FFF_FFFF;

    wait_frame(source + 260 + longint'($urandom_range(16, 0)));
    reg_write(REG_POST_TRIGGER, 0);
    reg_write(REG_COMMAND, COMMAND_ARM);
    wait_phase(40, 120);
    trigger = frame_seq32[0];
    reg_write(REG_COMMAND, COMMAND_SOFTWARE);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 4, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 7a: the capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    reg_read(REG_STOP_FRAME, stop);
    if (longint'(stop) != trigger) begin
      fail($sformatf("case 7a: STOP_FRAME reads %0d, expected %0d", stop, trigger));
    end
    take_spectrogram("case 7a", 8'h02, complete);
    if (!complete) begin
      return;
    end

    written = 0;
    first = -1;
    for (int p = 0; p < 32; p++) begin
      seq = longint'(stop) - 31 + p;
      if (header_seq(1, p) != seq) begin
        fail($sformatf("case 7a: antenna 1 packet %0d has header frame 0x%08h, expected %0d", p,
                       packet_header[1][p][31:0], seq));
        break;
      end
      if (packet_header[1][p][40]) begin
        written++;
        if (first < 0) begin
          first = p;
        end
      end
    end
    note($sformatf("case 7a: antenna 1 disabled in frame %0d, %0d of its frames %0d to %0d read written",
                   disabled, written, stop - 31, stop));
    if (written > 0) begin
      seq = longint'(stop) - 31 + first;
      fail($sformatf("case 7a: %0d of antenna 1's frames %0d to %0d read written, the first frame %0d (%0d of 256 slots differ from its frame %0d), expected none written; disabled in frame %0d, no samples from frame %0d",
                     written, stop - 31, stop, seq, misses_against(1, first, seq - 256), seq - 256,
                     disabled, disabled + 2));
    end
  endtask

  // 7B
  // An early frame start at count 100 of antenna 1's frames x, x + 32, ..., x + 224 cuts each
  // of them, and the aligned frame start cuts the frame that it began, so x + 1 and x + 2 are
  // dropped in each of eight laps and their slots keep frames x - 31 and x - 30. Antenna 1
  // counts one more frame ahead of antenna 0 at every lap and has a frame start in every sync
  // period, so the rules number and drop the same frames as before, and its lap starts lie 31
  // source frames apart. The packets of x + 225 and x + 226 must read not written, and the
  // frames after them up to the stop frame, which antenna 1 wrote ahead of antenna 0, written.
  task automatic case_slot_dropped_in_eight_laps();
    logic [31:0] data;
    logic [31:0] stop;
    longint      first;
    longint      trigger;
    longint      seq;
    bit          complete;
    int          misses;
    int          unwritten;

    case_begin("case 7b: a slot dropped in eight laps", 8'h03, 8'h03, 2);
    restart_at(165, 225, 1'b0);
    first = 43;
    early_index[1] = (restart_frame + first) * 256 + 100;
    early_spacing[1] = 31 * 256;
    early_repeats[1] = 7;

    wait_frame(restart_frame + first + 229 + longint'($urandom_range(16, 0)));
    if (frame_seq32[1] != frame_seq32[0] + 8) begin
      fail($sformatf("bench: case 7b antenna 1 counts frame %0d with antenna 0 at %0d, expected eight ahead",
                     frame_seq32[1], frame_seq32[0]));
    end
    reg_write(REG_POST_TRIGGER, 0);
    reg_write(REG_COMMAND, COMMAND_ARM);
    wait_phase(40, 120);
    trigger = frame_seq32[0];
    reg_write(REG_COMMAND, COMMAND_SOFTWARE);
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 4, data);
    if (!data[STATUS_FROZEN]) begin
      fail($sformatf("case 7b: the capture never freezes (STATUS 0x%08h)", data));
      return;
    end
    reg_read(REG_STOP_FRAME, stop);
    if (longint'(stop) != trigger) begin
      fail($sformatf("case 7b: STOP_FRAME reads %0d, expected %0d", stop, trigger));
    end
    take_spectrogram("case 7b", 8'h02, complete);
    if (!complete) begin
      return;
    end

    for (int p = 0; p < 32; p++) begin
      if (header_seq(1, p) != longint'(stop) - 31 + p) begin
        fail($sformatf("case 7b: antenna 1 packet %0d has header frame 0x%08h, expected %0d", p,
                       packet_header[1][p][31:0], longint'(stop) - 31 + p));
        return;
      end
    end
    for (longint k = 225; k <= 226; k++) begin
      seq = first + k;
      if (packet_header[1][int'(seq - stop + 31)][40]) begin
        fail($sformatf("case 7b: antenna 1 frame %0d reads written (%0d of 256 slots differ from its frame %0d), expected not written; frames %0d and %0d of every lap from %0d on were dropped",
                       seq, misses_against(1, int'(seq - stop + 31), seq - 256), seq - 256,
                       first + 1, first + 2, first));
      end
    end
    note($sformatf("case 7b: stop frame %0d, antenna 1 frames %0d and %0d read written %0d and %0d", stop,
                   first + 225, first + 226, packet_header[1][int'(first + 225 - stop + 31)][40],
                   packet_header[1][int'(first + 226 - stop + 31)][40]));
    unwritten = 0;
    for (longint f = first + 227; f <= longint'(stop); f++) begin
      misses = packet_misses(1, int'(f - stop + 31));
      if (!packet_header[1][int'(f - stop + 31)][40]) begin
        unwritten++;
      end else if (misses > 0) begin
        fail($sformatf("case 7b: antenna 1 frame %0d reads written, but %0d of 256 slots are not that frame's, expected its own data",
                       f, misses));
      end
    end
    if (unwritten > 0) begin
      fail($sformatf("case 7b: %0d of antenna 1's frames %0d to %0d read not written", unwritten,
                     first + 227, stop));
    end
  endtask

  // 7C
  // Antenna 1 is disabled ten frames after a restart and enabled again 132 to 140 frames later.
  // A trace readout placed just before its second frame start after the enable, while its
  // statistics unit still works on the frames held from before the disable, must give the
  // last frame that unit took as its header frame, not a frame 256 later.
  task automatic case_trace_after_enable();
    apb_result_t result;
    logic [63:0] words [128];
    logic [63:0] kept [3][128];
    logic [31:0] value;
    logic [31:0] data;
    longint      disabled;
    longint      enabled;
    longint      source;
    longint      header;
    longint      trailer;
    longint      frame_cycle;
    longint      lead;
    real         duration;
    bit          complete;
    bit          found;
    int          entry;
    int          misses;

    case_begin("case 7c: trace frame numbers after an enable", 8'h03, 8'h03, 2);
    gap_mode = GAPS_RANDOM;
    gap_percent = 10;
    restart_at(165, 225, 1'b0);
    wait_frame(restart_frame + 10);
    write_control(8'h01, 8'h00, 2);
    disabled = frame_seq32[1];
    wait_frames(2);
    for (int k = 0; k < 3; k++) begin
      entry = history_entry(disabled - 2 + k);
      if (trace_history_seq[1][entry] != disabled - 2 + k || !trace_history_loaded[1][entry]) begin
        fail($sformatf("bench: case 7c has no model trace of antenna 1 after frame %0d",
                       disabled - 2 + k));
        return;
      end
      kept[k] = trace_history[1][entry];
    end

    wait_frame(restart_frame + disabled + 132 + longint'($urandom_range(8, 0)));
    wait_phase(40, 100);
    source = latest_frame0;
    enabled = frame_seq32[0];
    write_control(8'h03, 8'h00, 2);

    // Valid stays high for the last samples before the second frame start, so that the write
    // can be placed on its cycle. An APB write started half a pclk period after an edge ends
    // a fixed number of pclk periods later, which the first write measures.
    wait_frame(source + 1);
    while (source_next < (source + 2) * 256 - 240) begin
      @(posedge clk);
    end
    gap_mode = GAPS_NONE;
    @(posedge pclk);
    #0.5;
    reg_write_timed(REG_IRQ_ENABLE, 32'h0, result);
    duration = result.done_ns - result.start_ns;
    forever begin
      @(posedge pclk);
      #0.5;
      frame_cycle = cycle + gap_left + ((source + 2) * 256 - source_next) + 2;
      lead = frame_cycle - cycle - longint'((duration + pclk_period_ns - 0.5) / period_ns);
      if (lead <= 11) begin
        break;
      end
    end
    beat_queue.delete();
    reg_write_timed(REG_READOUT, 32'h0000_0102, result);
    wait_frame(source + 2);
    gap_mode = GAPS_RANDOM;
    lead = start_ring[(source + 2) % 64] - result.done_cycle;
    note($sformatf("case 7c: READOUT written %0d cycles before antenna 1's frame %0d starts", lead,
                   enabled + 2));
    if (lead < 4 || lead > 14) begin
      fail($sformatf("bench: case 7c READOUT written %0d cycles before the frame start, not 4 to 14",
                     lead));
    end

    take_trace_packet("case 7c", 1, header, trailer, words, complete);
    if (!complete) begin
      return;
    end
    poll_status(1 << STATUS_BUSY, 0, 4, data);
    clear_irq(1 << IRQ_DONE);
    note($sformatf("case 7c: antenna 1 disabled in frame %0d, enabled in frame %0d, trace read in frames %0d to %0d",
                   disabled, enabled, header, trailer));
    if (header < disabled - 1 || header > disabled || trailer <= enabled || trailer > frame_seq32[1]) begin
      fail($sformatf("case 7c: antenna 1 trace header frame 0x%08h and trailer frame 0x%08h, expected header %0d or %0d, the last frame that its statistics unit took before the disable in frame %0d, and trailer from %0d to %0d",
                     32'(header), 32'(trailer), disabled - 1, disabled, disabled, enabled + 1,
                     frame_seq32[1]));
      return;
    end

    // each entry after the header's frame or the one before, or after a frame since the enable
    misses = 0;
    for (int j = 0; j < 128; j++) begin
      for (int half = 0; half < 2; half++) begin
        value = words[j][32 * half +: 32];
        found = 1'b0;
        for (longint f = header - 1; f <= header && !found; f++) begin
          found = kept[f - disabled + 2][j][32 * half +: 32] == value;
        end
        for (longint f = enabled + 1; f <= trailer && !found; f++) begin
          entry = history_entry(f);
          found = trace_history_seq[1][entry] == f && trace_history[1][entry][j][32 * half +: 32] == value;
        end
        if (!found && misses == 0) begin
          fail($sformatf("case 7c: antenna 1 trace entry of slot %0d is 0x%08h, expected its state after frame %0d or %0d, or after one of frames %0d to %0d",
                         j + 128 * half, value, header - 1, header, enabled + 1, trailer));
        end
        misses += found ? 0 : 1;
      end
    end
    if (misses > 1) begin
      fail($sformatf("case 7c: %0d of 256 trace entries of antenna 1 match none of those frames", misses));
    end
  endtask

  // 7D
  // A trace readout just after a restart. The frames from before the restart's frame 0 are
  // numbered down from 0xFFFFFFFF, so antenna 0's header, read as frame 0 starts, gives one of
  // them. The report's run read 0xFFFFFFFF there, but with other valid gaps the statistics
  // unit is still on the frame before, 0xFFFFFFFE, and the trace entries tell the two apart
  // no better, so both are taken. Then the same with all eight antennas receiving and
  // antennas 0 to 6 read.
  function automatic bit trace_frames_wrong(input int a, input longint header, input longint trailer);
    return (a == 0 && header >= 0) || header < -2 || trailer < header || trailer > frame_seq32[a];
  endfunction

  function automatic string expected_header(input int a, input longint previous);
    return (a == 0) ? $sformatf("0xFFFFFFFE or 0xFFFFFFFF (frame %0d or %0d before the restart)",
                                previous - 1, previous)
                    : $sformatf("from 0xFFFFFFFE (frame %0d before the restart)", previous - 1);
  endfunction

  task automatic case_trace_after_restart();
    longint      header;
    longint      trailer;
    longint      previous;
    longint      written_cycle;
    logic [63:0] words [128];
    logic [31:0] data;
    bit          complete;
    int          misses;

    case_begin("case 7d: trace frame numbers just after a restart", 8'h03, 8'h03, 2);
    gap_mode = GAPS_RANDOM;
    gap_percent = 10;
    restart_at(165, 225, 1'b0);
    wait_frame(restart_frame + 50 + longint'($urandom_range(20, 0)));
    wait_phase(10, 30);
    command(COMMAND_RESTART);
    previous = frame_seq32[0];
    wait_frame(restart_frame);
    beat_queue.delete();
    reg_write(REG_READOUT, 32'h0000_0103);
    for (int a = 0; a < 2; a++) begin
      take_trace_packet("case 7d", a, header, trailer, words, complete);
      if (!complete) begin
        return;
      end
      if (trace_frames_wrong(a, header, trailer)) begin
        fail($sformatf("case 7d: antenna %0d trace header frame 0x%08h and trailer frame 0x%08h, expected header %s and frames in order up to %0d",
                       a, 32'(header), 32'(trailer), expected_header(a, previous), frame_seq32[a]));
        continue;
      end
      misses = trace_misses("case 7d", a, header, trailer, words);
      note($sformatf("case 7d: antenna %0d read in frames %0d to %0d, %0d of 256 entries outside them",
                     a, header, trailer, misses));
    end
    poll_status(1 << STATUS_BUSY, 0, 4, data);
    clear_irq(1 << IRQ_DONE);

    // all eight antennas, short gaps
    case_begin("case 7d: trace frame numbers after a restart, eight antennas", 8'hFF, 8'hFF, 3);
    gap_mode = GAPS_SHORT;
    gap_percent = 5;
    wait_frames(8);
    wait_phase(0, 40);
    command(COMMAND_RESTART);
    written_cycle = cycle;
    previous = frame_seq32[0];
    wait_cycles(300 + $urandom_range(100, 0));
    beat_queue.delete();
    reg_write(REG_READOUT, 32'h0000_017F);
    for (int a = 0; a < 7; a++) begin
      take_trace_packet("case 7d", a, header, trailer, words, complete);
      if (!complete) begin
        return;
      end
      if (trace_frames_wrong(a, header, trailer)) begin
        fail($sformatf("case 7d: antenna %0d trace header frame 0x%08h and trailer frame 0x%08h with eight antennas, expected header %s and frames in order up to %0d",
                       a, 32'(header), 32'(trailer), expected_header(a, previous), frame_seq32[a]));
        continue;
      end
      misses = trace_misses("case 7d", a, header, trailer, words);
      note($sformatf("case 7d: antenna %0d read in frames %0d to %0d, %0d of 256 entries outside them",
                     a, header, trailer, misses));
    end
    poll_status(1 << STATUS_BUSY, 0, 4, data);
    clear_irq(1 << IRQ_DONE);
  endtask

  // 7E
  // Antenna 3 is enabled without samples, with its mask, and holds a restart that antennas 0
  // to 2 applied. It starts receiving the given number of frames later and applies the restart
  // in step with antenna 0. A hit on its slot 128 40 frames after that must trigger in the
  // frame that FRAME_COUNT gives it and freeze antenna 0 on the 16 frames either side.
  task automatic case_late_restart(input int late);
    string       name;
    logic [31:0] data;
    logic [31:0] trigger;
    logic [31:0] stop;
    logic [31:0] source_bits;
    longint      event_source;
    longint      event_frame;
    longint      hit;
    longint      limit;
    bit          complete;
    int          misses;
    int          unwritten;

    name = $sformatf("case 7e (%0d frames)", late);
    case_begin($sformatf("%s: trigger from an antenna that applied a restart late", name), 8'h0F,
               8'h07, 2);
    signals_centred();
    gap_mode = GAPS_RANDOM;
    gap_percent = 2;
    write_control(8'h0F, 8'h08, 2);
    wait_phase(165, 225);
    command(COMMAND_RESTART);
    wait_frame(restart_frame + 2);
    reg_read(REG_STATUS, data);
    if (!data[STATUS_RESTARTING]) begin
      fail($sformatf("%s: STATUS reads 0x%08h two frames after the restart while antenna 3 has no samples, expected restart pending",
                     name, data));
    end

    receive_from(3, restart_frame + late);
    wait_frame(restart_frame + late);
    poll_status(1 << STATUS_RESTARTING, 0, 3, data);
    if (data[STATUS_RESTARTING]) begin
      fail($sformatf("%s: STATUS.restart pending is still set three frames after antenna 3 starts (0x%08h)",
                     name, data));
      return;
    end
    if (frame_seq32[3] != frame_seq32[0] || antenna_model[3].last_log[128] > 50) begin
      fail($sformatf("bench: %s antenna 3 counts frame %0d with antenna 0 at %0d, slot 128 of antenna 3 at level %0d",
                     name, frame_seq32[3], frame_seq32[0], antenna_model[3].last_log[128]));
    end

    wait_frame(restart_frame + late + 40);
    write_mask_word(0, 32'h3C00_FF00, 8'h08);
    reg_write(REG_POST_TRIGGER, 50);
    reg_write(REG_COMMAND, COMMAND_ARM);
    check_frame_count();

    // a tone in bin 1 on rx3 for one frame
    event_source = latest_frame0 + 2;
    event_frame = event_source - restart_frame;
    set_event(event_source, 128, 8'h08, 1800.0);
    hit = last_hit_seq[3];
    limit = cycle + 8 * 400;
    while (last_hit_seq[3] == hit && cycle < limit) begin
      @(posedge clk);
    end
    hit = last_hit_seq[3];
    if (hit < event_frame || hit > event_frame + 3) begin
      fail($sformatf("bench: %s model hit in frame %0d, the tone is in frame %0d", name, hit,
                     event_frame));
      return;
    end
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, 24, data);
    set_event(-1, 128, 8'h08, 1800.0);
    reg_read(REG_TRIGGER_SOURCE, source_bits);
    reg_read(REG_TRIGGER_FRAME, trigger);
    reg_read(REG_STOP_FRAME, stop);
    note($sformatf("%s: TRIGGER_SOURCE 0x%03h, TRIGGER_FRAME %0d, STOP_FRAME %0d, model hit in frame %0d",
                   name, source_bits, trigger, stop, hit));
    if (!data[STATUS_FROZEN] || source_bits != 32'h008 || longint'(trigger) != hit
        || longint'(stop) != hit + 16) begin
      fail($sformatf("%s: TRIGGER_SOURCE 0x%03h, TRIGGER_FRAME %0d, STOP_FRAME %0d, STATUS 0x%08h, expected antenna 3's hit in frame %0d, stop frame %0d and frozen (rx3 from frame %0d)",
                     name, source_bits, trigger, stop, data, hit, hit + 16, late));
      if (!data[STATUS_FROZEN]) begin
        return;
      end
    end
    take_spectrogram(name, 8'h01, complete);
    if (!complete) begin
      return;
    end

    // antenna 0 holds the 16 frames up to the trigger frame and the 16 after it
    unwritten = 0;
    for (int p = 0; p < 32; p++) begin
      if (header_seq(0, p) != hit - 15 + p) begin
        fail($sformatf("%s: antenna 0 packet %0d has header frame 0x%08h, expected %0d", name, p,
                       packet_header[0][p][31:0], hit - 15 + p));
        return;
      end
      if (!packet_header[0][p][40]) begin
        unwritten++;
        continue;
      end
      misses = packet_misses(0, p);
      if (misses > 0) begin
        fail($sformatf("%s: antenna 0 frame %0d reads written, but %0d of 256 slots are not that frame's, expected its own data",
                       name, hit - 15 + p, misses));
      end
      if (packet_header[0][p][43] != (p == 15) || packet_header[0][p][42] != (p > 15)) begin
        fail($sformatf("%s: antenna 0 frame %0d has trigger flags %0d%0d, trigger frame %0d", name,
                       hit - 15 + p, packet_header[0][p][43], packet_header[0][p][42], hit));
      end
    end
    if (unwritten > 0) begin
      fail($sformatf("%s: %0d of antenna 0's 32 frames %0d to %0d read not written, expected all written",
                     name, unwritten, hit - 15, hit + 16));
    end
  endtask

  // 7F
  // Antenna 0 hits slot 128 in frame F while the capture is not armed, then not again before
  // frame F + 256, which has the same 8-bit number. Armed, that hit must trigger in frame
  // F + 256, though the partition last raised its trigger in a frame of that number. The
  // window carries a one-frame tone into later frames, so the armed tone is placed that many
  // frames further on, to make F + 256 its first hit.
  task automatic case_hit_a_lap_later();
    logic [31:0] data;
    logic [31:0] trigger;
    longint      offset;
    longint      source;
    longint      first;
    longint      last;
    longint      limit;
    int          pulses;

    case_begin("case 7f: a mask hit 256 frames after the last one", 8'h01, 8'h01, 2);
    signals_centred();
    expected_trig_out = trig_out_count;
    last_hit_seq[0] = -1;
    write_mask_open();
    write_mask_word(0, 32'h3C00_FF00, 8'h01);
    write_control(8'h01, 8'h01, 2);
    restart_at(165, 225, 1'b1);
    if (antenna_model[0].last_log[128] > 50 || last_hit_seq[0] >= 0) begin
      fail($sformatf("bench: case 7f slot 128 of antenna 0 at level %0d, last hit in frame %0d",
                     antenna_model[0].last_log[128], last_hit_seq[0]));
    end

    // a tone in bin 1 for one frame, not armed
    offset = frame_seq32[0] - latest_frame0;
    source = latest_frame0 + 2;
    pulses = trig_out_count;
    set_event(source, 128, 8'h01, 1800.0);
    limit = cycle + 8 * 400;
    while (last_hit_seq[0] < 0 && cycle < limit) begin
      @(posedge clk);
    end
    first = last_hit_seq[0];
    wait_frame(source + 6);
    set_event(-1, 128, 8'h01, 1800.0);
    last = last_hit_seq[0];
    if (first < source + offset || last > source + offset + 3) begin
      fail($sformatf("bench: case 7f model hits in frames %0d to %0d, the tone is in frame %0d",
                     first, last, source + offset));
      return;
    end
    if (trig_out_count != pulses) begin
      fail($sformatf("case 7f: a mask hit in frame %0d while not armed gives a trig_out pulse", first));
      return;
    end

    // the same tone a lap later, armed
    source += 256 + (last - first);
    wait_frame(source - 3);
    set_post_trigger(25);
    wait_phase(20, 200);
    command(COMMAND_ARM);
    if (last_hit_seq[0] != last || trig_out_count != pulses) begin
      fail($sformatf("bench: case 7f antenna 0 hits in frame %0d before the arm, last expected %0d",
                     last_hit_seq[0], last));
      return;
    end
    set_event(source, 128, 8'h01, 1800.0);
    wait_frame(source + 1);
    wait_cycles(300);
    set_event(-1, 128, 8'h01, 1800.0);
    if (!capture_stopping || trigger_seq32 != last + 256) begin
      fail($sformatf("bench: case 7f model triggers %0d in frame %0d, expected frame %0d",
                     capture_stopping, trigger_seq32, last + 256));
      return;
    end
    poll_status(1 << STATUS_FROZEN, 1 << STATUS_FROZEN, post_trigger_frames(25) + 4, data);
    reg_read(REG_TRIGGER_FRAME, trigger);
    note($sformatf("case 7f: hits in frames %0d to %0d not armed, TRIGGER_FRAME %0d, STATUS 0x%08h",
                   first, last, trigger, data));
    if (!data[STATUS_FROZEN] || longint'(trigger) != last + 256) begin
      fail($sformatf("case 7f: STATUS 0x%08h, TRIGGER_FRAME %0d after a hit in frame %0d, expected frozen and trigger frame %0d; antenna 0 last hit in frame %0d, while not armed, and in no frame since",
                     data, trigger, last + 256, last + 256, last));
      if (!data[STATUS_FROZEN]) begin
        return;
      end
    end
    wait_frozen();
    readout_spectrogram(8'h01);
  endtask
