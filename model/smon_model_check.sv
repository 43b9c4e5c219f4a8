module smon_model_check;

  import smon_model_pkg::*;

  localparam int DFT_TOLERANCE = 1;     // output LSBs per component

  int passed = 0;
  int failed = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  real dft_cos[256];
  real dft_sin[256];
  logic [63:0] default_window[256];

  // REPORTING

  function automatic void report(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("CHECK PASS %s (%s)", name, detail);
    end else begin
      failed++;
      $display("CHECK FAIL %s (%s)", name, detail);
    end
  endfunction

  // RANDOM NUMBERS
  // A local xorshift generator gives the same sequence in every simulator.

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic longint random_signed(int bits);
    longint unsigned value;

    value = next_random() >> (64 - bits);
    return longint'(value) - (longint'(1) <<< (bits - 1));
  endfunction

  // FLOATING-POINT REFERENCES

  function automatic void fill_dft_table();
    real angle;

    for (int m = 0; m < 256; m++) begin
      angle = 2.0 * PI * real'(m) / 256.0;
      dft_cos[m] = $cos(angle);
      dft_sin[m] = $sin(angle);
    end
  endfunction

  // Slot p gets bin bitrev8(p), scaled by 1/8 for the rotations and 1/1024 for the last rounding.
  function automatic void reference_dft(input longint re_in[256], input longint im_in[256],
                                        output real re_out[256], output real im_out[256]);
    int bin;
    int phase;
    real sum_re;
    real sum_im;

    for (int p = 0; p < 256; p++) begin
      bin = bitrev8(p);
      sum_re = 0.0;
      sum_im = 0.0;
      for (int n = 0; n < 256; n++) begin
        phase = (bin * n) % 256;
        sum_re = sum_re + real'(re_in[n]) * dft_cos[phase] + real'(im_in[n]) * dft_sin[phase];
        sum_im = sum_im + real'(im_in[n]) * dft_cos[phase] - real'(re_in[n]) * dft_sin[phase];
      end
      re_out[p] = sum_re / 8192.0;
      im_out[p] = sum_im / 8192.0;
    end
  endfunction

  function automatic real fft_error(input longint re_in[256], input longint im_in[256]);
    longint re_out[256];
    longint im_out[256];
    real re_ref[256];
    real im_ref[256];
    real worst;
    real error_re;
    real error_im;

    fft256(re_in, im_in, re_out, im_out);
    reference_dft(re_in, im_in, re_ref, im_ref);
    worst = 0.0;
    for (int p = 0; p < 256; p++) begin
      error_re = real'(re_out[p]) - re_ref[p];
      error_im = real'(im_out[p]) - im_ref[p];
      if (error_re < 0.0) begin
        error_re = -error_re;
      end
      if (error_im < 0.0) begin
        error_im = -error_im;
      end
      if (error_re > worst) begin
        worst = error_re;
      end
      if (error_im > worst) begin
        worst = error_im;
      end
    end
    return worst;
  endfunction

  function automatic longint rne_reference(longint v, int s);
    real scaled;
    real floor_value;
    longint result;

    scaled = real'(v) / real'(longint'(1) <<< s);
    floor_value = $floor(scaled);
    result = longint'(floor_value);
    if (scaled - floor_value > 0.5) begin
      result++;
    end
    if (scaled - floor_value == 0.5 && result[0]) begin
      result++;
    end
    return result;
  endfunction

  // TONES

  function automatic void make_tone(input int bin, input real amplitude, input bit complex_tone,
                                    output longint re[256], output longint im[256]);
    int phase;

    for (int n = 0; n < 256; n++) begin
      phase = (bin * n) % 256;
      re[n] = round_away(amplitude * dft_cos[phase]);
      im[n] = complex_tone ? round_away(amplitude * dft_sin[phase]) : 0;
    end
  endfunction

  function automatic int loudest_slot(input longint re[256], input longint im[256]);
    int best;
    longint best_power;
    longint power;

    best = 0;
    best_power = -1;
    for (int p = 0; p < 256; p++) begin
      power = re[p] * re[p] + im[p] * im[p];
      if (power > best_power) begin
        best = p;
        best_power = power;
      end
    end
    return best;
  endfunction

  // CHECKS

  task automatic check_rne();
    longint cases[14][3] = '{
      '{1, 1, 0}, '{3, 1, 2}, '{5, 1, 2}, '{7, 1, 4},
      '{-1, 1, 0}, '{-3, 1, -2}, '{-5, 1, -2}, '{-7, 1, -4},
      '{1536, 10, 2}, '{2560, 10, 2}, '{-1536, 10, -2}, '{-2560, 10, -2},
      '{16384, 15, 0}, '{49152, 15, 2}
    };
    bit ok;
    longint value;
    int shift;

    ok = 1'b1;
    for (int i = 0; i < 14; i++) begin
      if (rne(cases[i][0], int'(cases[i][1])) != cases[i][2]) begin
        ok = 1'b0;
        $display("  rne(%0d, %0d) = %0d, expected %0d", cases[i][0], cases[i][1],
                 rne(cases[i][0], int'(cases[i][1])), cases[i][2]);
      end
    end
    report("rne_ties", ok, "ties to even, positive and negative, odd and even quotients");

    ok = rne(-12345, 0) == -12345 && rne(7, 2) == 2 && rne(-7, 2) == -2 && rne(9, 2) == 2 && rne(-9, 2) == -2;
    report("rne_plain", ok, "shift 0 and values off the tie");

    ok = 1'b1;
    for (int i = 0; i < 20000; i++) begin
      value = random_signed(40);
      shift = int'(next_random() % 16);
      if (rne(value, shift) != rne_reference(value, shift)) begin
        ok = 1'b0;
      end
    end
    report("rne_random", ok, "20000 random values against a floating-point rounding");

    ok = sat(131072, 18) == 131071 && sat(-131073, 18) == -131072 && sat(-131072, 18) == -131072
      && sat(1234, 18) == 1234;
    report("sat", ok, "18-bit limits");
  endtask

  task automatic check_small_functions();
    bit ok;

    ok = bitrev8(0) == 0 && bitrev8(1) == 128 && bitrev8(2) == 64 && bitrev8(128) == 1
      && bitrev8(255) == 255 && bitrev8(6) == 96;
    for (int p = 0; p < 256; p++) begin
      if (bitrev8(bitrev8(p)) != p) begin
        ok = 1'b0;
      end
    end
    report("bitrev8", ok, "examples of the bin order and involution");

    ok = post_trigger_frames(0) == 0 && post_trigger_frames(3) == 0 && post_trigger_frames(4) == 1
      && post_trigger_frames(50) == 16 && post_trigger_frames(96) == 30 && post_trigger_frames(97) == 31
      && post_trigger_frames(100) == 31 && post_trigger_frames(127) == 31;
    report("post_trigger_frames", ok, "0, 3, 4, 50, 96, 97, 100 and 127 percent");
  endtask

  task automatic check_twiddles();
    longint c;
    longint s;
    bit ok;
    int used16[7] = '{0, 1, 2, 3, 4, 6, 9};
    int errors_before;

    errors_before = range_errors;
    ok = 1'b1;
    twiddle(16, 0, c, s);
    ok = ok && c == 16384 && s == 0;
    twiddle(16, 4, c, s);
    ok = ok && c == 0 && s == -16384;
    twiddle(16, 2, c, s);
    ok = ok && c == 11585 && s == -11585;
    twiddle(16, 6, c, s);
    ok = ok && c == -11585 && s == -11585;
    twiddle(16, 1, c, s);
    ok = ok && c == 15137 && s == -6270;
    twiddle(16, 9, c, s);
    ok = ok && c == -15137 && s == 6270;
    twiddle(256, 1, c, s);
    ok = ok && c == 16379 && s == -402;
    for (int i = 0; i < 7; i++) begin
      twiddle(16, used16[i], c, s);
    end
    for (int e = 0; e <= 225; e++) begin
      twiddle(256, e, c, s);
    end
    ok = ok && range_errors == errors_before;
    report("twiddles", ok, "values at 0, 22.5, 45, 90, 135, 202.5 degrees and no rounding tie");
  endtask

  task automatic check_window();
    longint x[4][256];
    longint y[256];
    logic [63:0] coef[256];
    real sum;
    longint expected;
    bit ok;
    int mismatches;

    mismatches = 0;
    for (int trial = 0; trial < 20; trial++) begin
      for (int n = 0; n < 256; n++) begin
        for (int lane = 0; lane < 4; lane++) begin
          x[lane][n] = random_signed(12);
          coef[n][16 * lane +: 16] = 16'(random_signed(16));
        end
      end

      // extremes in the first slots
      if (trial == 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          x[lane][0] = -2048;
          coef[0][16 * lane +: 16] = 16'h8000;
          x[lane][1] = 2047;
          coef[1][16 * lane +: 16] = 16'h8000;
          x[lane][2] = -2048;
          coef[2][16 * lane +: 16] = 16'h7FFF;
        end
        x[0][3] = 1;
        coef[3] = 64'h0000_0000_0000_0200;
        x[0][4] = 3;
        coef[4] = 64'h0000_0000_0000_0200;
        x[0][5] = -1;
        coef[5] = 64'h0000_0000_0000_0200;
      end

      window_fold(x[0], x[1], x[2], x[3], coef, y);

      for (int n = 0; n < 256; n++) begin
        sum = 0.0;
        for (int lane = 0; lane < 4; lane++) begin
          sum = sum + real'($signed(coef[n][16 * lane +: 16])) * real'(x[lane][n]);
        end
        expected = rne_reference(longint'(sum), 10);
        if (y[n] != expected) begin
          mismatches++;
          if (mismatches <= 4) begin
            $display("  window slot %0d: %0d, expected %0d", n, y[n], expected);
          end
        end
      end
    end
    ok = mismatches == 0;
    report("window_fold", ok, $sformatf("20 frames against a double sum, %0d mismatches", mismatches));
  endtask

  task automatic check_default_window();
    logic [63:0] word;
    longint taps[1024];
    longint peak;
    bit ok;

    for (int n = 0; n < 256; n++) begin
      word = default_coefficient_word(n);
      for (int lane = 0; lane < 4; lane++) begin
        taps[n + 256 * lane] = longint'($signed(word[16 * lane +: 16]));
      end
    end
    peak = 0;
    ok = 1'b1;
    for (int m = 0; m < 1024; m++) begin
      if (taps[m] > peak) begin
        peak = taps[m];
      end
      if (taps[m] != taps[1023 - m]) begin
        ok = 1'b0;
      end
    end
    ok = ok && peak >= 32700 && taps[511] == peak && taps[0] == 0;
    report("default_window", ok, $sformatf("symmetric, peak %0d at taps 511 and 512", peak));
  endtask

  task automatic check_fft_accuracy();
    longint re[256];
    longint im[256];
    real worst;
    real error;
    int tone_bins[8] = '{0, 1, 7, 64, 100, 128, 200, 255};

    // random frames
    worst = 0.0;
    for (int trial = 0; trial < 24; trial++) begin
      for (int n = 0; n < 256; n++) begin
        re[n] = random_signed(trial < 12 ? 20 : 17);
        im[n] = random_signed(trial < 12 ? 20 : 17);
      end
      error = fft_error(re, im);
      if (error > worst) begin
        worst = error;
      end
    end
    report("fft_random", worst <= DFT_TOLERANCE,
           $sformatf("24 random frames against a DFT, worst error %0.3f LSB", worst));

    // tones
    worst = 0.0;
    for (int i = 0; i < 8; i++) begin
      make_tone(tone_bins[i], 524287.0, 1'b1, re, im);
      error = fft_error(re, im);
      if (error > worst) begin
        worst = error;
      end
      make_tone(tone_bins[i], 300000.0, 1'b0, re, im);
      error = fft_error(re, im);
      if (error > worst) begin
        worst = error;
      end
    end
    report("fft_tones", worst <= DFT_TOLERANCE,
           $sformatf("complex and real tones in 8 bins, worst error %0.3f LSB", worst));

    // impulse
    for (int n = 0; n < 256; n++) begin
      re[n] = 0;
      im[n] = 0;
    end
    re[0] = 524287;
    im[0] = -524288;
    error = fft_error(re, im);
    report("fft_impulse", error <= DFT_TOLERANCE, $sformatf("full-scale impulse, error %0.3f LSB", error));
  endtask

  task automatic check_bin_order();
    longint re[256];
    longint im[256];
    longint re_out[256];
    longint im_out[256];
    int slot;
    bit ok;
    int real_slot;
    int image_slot;

    ok = 1'b1;
    for (int bin = 0; bin < 256; bin++) begin
      make_tone(bin, 200000.0, 1'b1, re, im);
      fft256(re, im, re_out, im_out);
      slot = loudest_slot(re_out, im_out);
      if (slot != bitrev8(bin)) begin
        ok = 1'b0;
        $display("  tone in bin %0d peaks in slot %0d", bin, slot);
      end
    end
    report("bin_order_complex", ok, "a complex tone in each bin k peaks in slot bitrev8(k)");

    // a real tone in bin 1 shows in slots 128 (bin 1) and 255 (bin 255)
    make_tone(1, 200000.0, 1'b0, re, im);
    fft256(re, im, re_out, im_out);
    real_slot = loudest_slot(re_out, im_out);
    re_out[real_slot] = 0;
    im_out[real_slot] = 0;
    image_slot = loudest_slot(re_out, im_out);
    ok = (real_slot == 128 && image_slot == 255) || (real_slot == 255 && image_slot == 128);
    report("bin_order_real", ok,
           $sformatf("real tone in bin 1 peaks in slots %0d and %0d", real_slot, image_slot));
  endtask

  task automatic check_full_scale();
    longint re[256];
    longint im[256];
    longint re_out[256];
    longint im_out[256];
    int errors_before;
    int phase;
    int patterns;
    longint biggest;
    longint magnitude;

    errors_before = range_errors;
    patterns = 0;
    biggest = 0;

    // constant extremes
    for (int level = 0; level < 4; level++) begin
      for (int n = 0; n < 256; n++) begin
        re[n] = level[0] ? 524287 : -524288;
        im[n] = level[1] ? 524287 : -524288;
      end
      fft256(re, im, re_out, im_out);
      patterns++;
    end

    // sign patterns matched to every bin, so each bin sees its largest value
    for (int bin = 0; bin < 256; bin++) begin
      for (int n = 0; n < 256; n++) begin
        phase = (bin * n) % 256;
        re[n] = dft_cos[phase] >= 0.0 ? 524287 : -524288;
        im[n] = dft_sin[phase] >= 0.0 ? 524287 : -524288;
      end
      fft256(re, im, re_out, im_out);
      patterns++;
      for (int p = 0; p < 256; p++) begin
        magnitude = re_out[p] < 0 ? -re_out[p] : re_out[p];
        if (magnitude > biggest) begin
          biggest = magnitude;
        end
        magnitude = im_out[p] < 0 ? -im_out[p] : im_out[p];
        if (magnitude > biggest) begin
          biggest = magnitude;
        end
      end
    end

    // random full-scale signs
    for (int trial = 0; trial < 64; trial++) begin
      for (int n = 0; n < 256; n++) begin
        re[n] = next_random() % 2 == 0 ? 524287 : -524288;
        im[n] = next_random() % 2 == 0 ? 524287 : -524288;
      end
      fft256(re, im, re_out, im_out);
      patterns++;
    end

    report("fft_full_scale", range_errors == errors_before,
           $sformatf("%0d full-scale sign patterns, no width error, largest output %0d", patterns, biggest));
  endtask

  task automatic check_log_power();
    int table_step[16] = '{0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 8};
    bit ok;
    longint i;
    longint q;
    longint power;
    real exact;
    real difference;
    int level;
    int expected;
    real worst;

    // table values
    ok = log_power(0, 0) == 0 && log_power(1, 0) == 0 && log_power(3, 2) == 0
      && log_power(-131072, -131072) == 248;
    ok = ok && log_power(4, 0) == 0 && log_power(4, 1) == 1 && log_power(3, -3) == 1 && log_power(-4, 2) == 3
      && log_power(0, 5) == 5 && log_power(5, 1) == 6 && log_power(5, 2) == 7;
    for (int f = 0; f < 16; f++) begin
      if (table_step[f] != int'(round_away(8.0 * $ln(1.0 + real'(f) / 16.0) / $ln(2.0)))) begin
        ok = 1'b0;
        $display("  step %0d is %0d, the logarithm gives another", f, table_step[f]);
      end

      // smallest square at or above (16 + f) 2^(e - 4), still inside step f
      for (int e = 12; e <= 34; e++) begin
        power = longint'(16) + longint'(f);
        power = power <<< (e - 4);
        i = longint'($sqrt(real'(power)));
        while (i * i < power) begin
          i++;
        end
        while ((i - 1) * (i - 1) >= power) begin
          i--;
        end
        expected = 8 * e + table_step[f] - 32;
        if (log_power(i, 0) != expected || log_power(0, -i) != expected) begin
          ok = 1'b0;
          $display("  log_power(%0d, 0) = %0d, expected %0d", i, log_power(i, 0), expected);
        end
      end
    end
    report("log_table", ok, "zero, clamping, the step table and exact powers");

    // against the logarithm
    worst = 0.0;
    ok = 1'b1;
    for (int trial = 0; trial < 20000; trial++) begin
      i = random_signed(1 + int'(next_random() % 18));
      q = random_signed(1 + int'(next_random() % 18));
      power = i * i + q * q;
      level = log_power(i, q);
      if (power == 0) begin
        if (level != 0) begin
          ok = 1'b0;
        end
        continue;
      end
      exact = 8.0 * $ln(real'(power)) / $ln(2.0) - 32.0;
      if (exact < 0.0) begin
        exact = 0.0;
      end
      difference = real'(level) - exact;
      if (difference < 0.0) begin
        difference = -difference;
      end
      if (difference > worst) begin
        worst = difference;
      end
    end
    ok = ok && worst <= 1.0;
    report("log_curve", ok,
           $sformatf("20000 random bins within one step of 8 log2(P) - 32, worst %0.3f", worst));
  endtask

  // PARTITION MODEL

  task automatic tone_frame(input int bin, input int amplitude, output int i_s[256], output int q_s[256]);
    int phase;

    for (int n = 0; n < 256; n++) begin
      phase = (bin * n) % 256;
      i_s[n] = int'(round_away(real'(amplitude) * dft_cos[phase]));
      q_s[n] = int'(round_away(real'(amplitude) * dft_sin[phase]));
    end
  endtask

  task automatic check_partition();
    smon_antenna_model model;
    int i_s[256];
    int q_s[256];
    int hit_slot;
    int frame_seq;
    bit frame_clean;
    bit ok;
    int tone_slot;
    int level;
    int first_clean;
    longint step;

    model = new();
    model.enable = 1'b1;
    model.mask_enable = 1'b1;
    model.avg_shift = 2;
    for (int n = 0; n < 256; n++) begin
      model.coef[n] = default_coefficient_word(n);
    end
    for (int j = 0; j < 128; j++) begin
      model.mask[j] = 32'hFF00_FF00;
    end
    tone_frame(5, 1500, i_s, q_s);
    tone_slot = bitrev8(5);

    // warm-up and numbering from a restart
    ok = 1'b1;
    first_clean = -1;
    for (int frame = 0; frame < 6; frame++) begin
      model.push_frame(i_s, q_s, frame == 0, 1'b0, hit_slot, frame_seq, frame_clean);
      ok = ok && frame_seq == frame && frame_clean == (frame >= 3) && hit_slot == -1;
      if (frame_clean && first_clean < 0) begin
        first_clean = frame;
      end
    end
    level = int'(model.last_log[tone_slot]);
    ok = ok && first_clean == 3 && level > 100;
    ok = ok && model.trace[tone_slot % 128][47:32] == 16'(256 * level);
    ok = ok && model.trace[tone_slot % 128][55:48] == 8'(level);
    ok = ok && model.trace[tone_slot % 128][63:56] == 8'(level);
    report("partition_warm_up", ok,
           $sformatf("frames 0 to 2 not clean, traces loaded, tone level %0d in slot %0d", level, tone_slot));

    // mask hit on the tone slot
    model.mask[tone_slot % 128][31:16] = {8'(level - 1), 8'd0};
    model.push_frame(i_s, q_s, 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
    report("partition_mask_hit", hit_slot == tone_slot && frame_seq == 6,
           $sformatf("first hit in slot %0d of frame %0d", hit_slot, frame_seq));

    // stop two frames later
    model.set_stop(8);
    for (int frame = 7; frame < 11; frame++) begin
      model.push_frame(i_s, q_s, 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
    end
    ok = model.stopped && !model.stop_pending && model.written[8] && !model.written[9] && !model.written[10]
      && model.written[7] && model.clean_flag[8];
    report("partition_stop", ok, "frames up to the stop frame 8 written, none after");

    // release, then a stop on the frame just finished
    model.push_frame(i_s, q_s, 1'b0, 1'b1, hit_slot, frame_seq, frame_clean);
    ok = !model.stopped && model.written[11] && !model.written[8] && frame_seq == 11;
    model.set_stop(11);
    model.push_frame(i_s, q_s, 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
    ok = ok && model.stopped && !model.written[12];
    report("partition_release", ok, "release clears the flags, a stop on the last frame acts at once");

    // running average towards a new level
    model.push_frame(i_s, q_s, 1'b0, 1'b1, hit_slot, frame_seq, frame_clean);
    model.avg_shift = 1;
    tone_frame(5, 750, i_s, q_s);
    model.push_frame(i_s, q_s, 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
    step = 256 * int'(model.last_log[tone_slot]) - 256 * level;
    ok = model.trace[tone_slot % 128][47:32] == 16'(256 * level + rne(step, 1))
      && model.trace[tone_slot % 128][63:56] == model.last_log[tone_slot]
      && model.trace[tone_slot % 128][55:48] == 8'(level);
    report("partition_average", ok, "average, max-hold and min-hold after a step");
  endtask

  // MISPLACED FRAME STARTS
  // Every case starts from a partition warmed up on one tone for frames 0 to 39, so every
  // slot is written and clean, and a hit is set on the tone slot.

  function automatic smon_antenna_model warm_model(input int i_s[256], input int q_s[256]);
    smon_antenna_model model;
    int hit_slot;
    int frame_seq;
    bit frame_clean;

    model = new();
    model.enable = 1'b1;
    model.mask_enable = 1'b1;
    model.avg_shift = 2;
    for (int n = 0; n < 256; n++) begin
      model.coef[n] = default_coefficient_word(n);
    end
    for (int j = 0; j < 128; j++) begin
      model.mask[j] = 32'hFF00_FF00;
    end
    for (int frame = 0; frame < 40; frame++) begin
      model.push_frame(i_s, q_s, frame == 0, 1'b0, hit_slot, frame_seq, frame_clean);
    end
    return model;
  endfunction

  function automatic void set_upper_limit(smon_antenna_model model, int slot, int limit);
    model.mask[slot % 128][16 * (slot / 128) + 8 +: 8] = 8'(limit);
  endfunction

  function automatic int written_count(smon_antenna_model model);
    int count;

    count = 0;
    for (int slot = 0; slot < 32; slot++) begin
      count += int'(model.written[slot]);
    end
    return count;
  endfunction

  // Log power of a frame cut after n samples with the same tone in the three frames before.
  function automatic void cut_reference(input int i_s[256], input int q_s[256], input int n_samples,
                                        output byte unsigned levels[256]);
    longint x_i[256];
    longint x_q[256];
    longint y_i[256];
    longint y_q[256];
    longint bin_i[256];
    longint bin_q[256];

    for (int n = 0; n < 256; n++) begin
      x_i[n] = longint'(i_s[n]);
      x_q[n] = longint'(q_s[n]);
    end
    window_fold(x_i, x_i, x_i, x_i, default_window, y_i);
    window_fold(x_q, x_q, x_q, x_q, default_window, y_q);
    for (int n = n_samples; n < 256; n++) begin
      y_i[n] = 0;
      y_q[n] = 0;
    end
    fft256(y_i, y_q, bin_i, bin_q);
    for (int p = 0; p < 256; p++) begin
      levels[p] = byte'(log_power(bin_i[p], bin_q[p]));
    end
  endfunction

  task automatic check_misplaced();
    smon_antenna_model model;
    smon_antenna_model probe;
    int loud_i[256];
    int loud_q[256];
    int quiet_i[256];
    int quiet_q[256];
    int hit_slot;
    int frame_seq;
    bit frame_clean;
    bit ok;
    int tone_slot;
    int loud_level;
    int quiet_level;
    logic [63:0] trace_before[128];
    byte unsigned expected[256];
    logic [31:0] entry;

    tone_frame(5, 1500, loud_i, loud_q);
    tone_frame(5, 750, quiet_i, quiet_q);
    tone_slot = bitrev8(5);
    for (int n = 0; n < 256; n++) begin
      default_window[n] = default_coefficient_word(n);
    end

    // levels of both tones in a clean frame
    probe = warm_model(quiet_i, quiet_q);
    quiet_level = int'(probe.last_log[tone_slot]);
    probe = warm_model(loud_i, loud_q);
    loud_level = int'(probe.last_log[tone_slot]);

    // cut frame 40 and dropped frame 41
    model = warm_model(loud_i, loud_q);
    set_upper_limit(model, tone_slot, quiet_level - 1);
    trace_before = model.trace;
    cut_reference(loud_i, loud_q, 100, expected);
    model.misplaced_frame(loud_i, loud_q, 100);
    ok = model.seq == 41 && model.last_exact && model.last_log == expected && model.trace == trace_before;
    ok = ok && model.written[8] && !model.clean_flag[8] && model.spec_data[8] == expected;
    ok = ok && !model.written[9] && model.written[7] && model.clean_flag[7] && model.written[10];
    ok = ok && int'(expected[tone_slot]) < loud_level;
    report("misplaced_cut", ok,
           $sformatf("frame 40 cut after 100 samples, tone level %0d instead of %0d, written not clean, frame 41 dropped",
                     expected[tone_slot], loud_level));

    // warm-up from frame 42 on a quieter tone
    ok = 1'b1;
    for (int frame = 42; frame < 48; frame++) begin
      model.push_frame(quiet_i, quiet_q, 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
      ok = ok && frame_seq == frame && frame_clean == (frame >= 45) && model.last_exact == (frame >= 45);
      ok = ok && hit_slot == ((frame >= 45) ? tone_slot : -1);
      if (frame == 45) begin
        entry = model.trace[tone_slot % 128][32 * (tone_slot / 128) +: 32];
        ok = ok && entry == {8'(quiet_level), 8'(quiet_level), 16'(256 * quiet_level)};
      end
    end
    ok = ok && written_count(model) == 31 && !model.written[9];
    report("misplaced_warm_up", ok,
           "frames 42 to 44 neither clean, exact nor triggering, 45 clean, loads the traces and hits");

    // restart and release pending at the dropped frame
    model = warm_model(loud_i, loud_q);
    model.set_stop(50);
    model.misplaced_frame(loud_i, loud_q, 17);
    model.push_frame(loud_i, loud_q, 1'b1, 1'b0, hit_slot, frame_seq, frame_clean);
    ok = frame_seq == 0 && !frame_clean && !model.stop_pending && written_count(model) == 1 && model.written[0];
    for (int frame = 1; frame < 4; frame++) begin
      model.push_frame(loud_i, loud_q, 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
      ok = ok && frame_seq == frame && frame_clean == (frame == 3);
    end
    model = warm_model(loud_i, loud_q);
    model.misplaced_frame(loud_i, loud_q, 255);
    model.push_frame(loud_i, loud_q, 1'b0, 1'b1, hit_slot, frame_seq, frame_clean);
    ok = ok && frame_seq == 42 && written_count(model) == 1 && model.written[10];
    report("misplaced_commands", ok,
           "a restart passed to the frame after the dropped one numbers it 0, a release clears the flags there");

    // stop frames around the cut
    model = warm_model(loud_i, loud_q);
    model.set_stop(41);
    model.misplaced_frame(loud_i, loud_q, 100);
    ok = !model.stopped && model.stop_pending && model.written[8] && !model.written[9];
    model.push_frame(loud_i, loud_q, 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
    ok = ok && model.stopped && !model.stop_pending && model.finished_seq == 40 && frame_seq == 42;
    model = warm_model(loud_i, loud_q);
    model.misplaced_frame(loud_i, loud_q, 100);
    model.set_stop(41);
    ok = ok && model.stopped && !model.stop_pending;
    model = warm_model(loud_i, loud_q);
    model.set_stop(40);
    model.misplaced_frame(loud_i, loud_q, 100);
    ok = ok && model.stopped && model.finished_seq == 40 && model.written[9] && written_count(model) == 32;
    report("misplaced_stop", ok,
           "a dropped stop frame stops the writer before the next frame, a stopped writer keeps the dropped slot's flag");

    // sample at count 0 without a frame start
    model = warm_model(loud_i, loud_q);
    set_upper_limit(model, tone_slot, quiet_level - 1);
    model.missing_sof();
    ok = 1'b1;
    for (int frame = 40; frame < 45; frame++) begin
      model.push_frame(quiet_i, quiet_q, 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
      ok = ok && frame_seq == frame && frame_clean == (frame >= 43) && model.last_exact;
      ok = ok && hit_slot == ((frame >= 43) ? tone_slot : -1);
      if (frame == 43) begin
        entry = model.trace[tone_slot % 128][32 * (tone_slot / 128) +: 32];
        ok = ok && entry == {8'(quiet_level), 8'(quiet_level), 16'(256 * quiet_level)};
      end
    end
    ok = ok && written_count(model) == 32;
    report("missing_sof", ok, "frames 40 to 42 not clean, 43 clean and loads the traces, nothing dropped");

    // disabled partition
    model = warm_model(loud_i, loud_q);
    model.enable = 1'b0;
    model.misplaced_frame(loud_i, loud_q, 100);
    ok = model.seq == 41 && written_count(model) == 32 && model.clean_flag[8];
    report("misplaced_disabled", ok, "a disabled partition only counts the cut and the dropped frame");
  endtask

  // HISTORY AFTER A CUT
  // Every frame has its own random samples, so that a word from the wrong frame, lane or slot
  // changes the log power. A frame cut after n samples leaves its whole pairs in its lane and
  // the frame that the lane held before in the words past them.

  function automatic void random_frame(output int i_s[256], output int q_s[256]);
    for (int n = 0; n < 256; n++) begin
      i_s[n] = int'(random_signed(12));
      q_s[n] = int'(random_signed(12));
    end
  endfunction

  function automatic void spliced_lane(input int cut[256], input int held[256], input int n_samples,
                                       output int lane[256]);
    for (int n = 0; n < 256; n++) begin
      lane[n] = (n < 2 * (n_samples / 2)) ? cut[n] : held[n];
    end
  endfunction

  // Log power of a frame of n_samples samples folded with the lanes x0 to x2, oldest first.
  function automatic void folded_levels(input int x0[2][256], input int x1[2][256], input int x2[2][256],
                                        input int x3[2][256], input int n_samples,
                                        output byte unsigned levels[256]);
    longint x[4][256];
    longint y[2][256];
    longint bin_i[256];
    longint bin_q[256];

    for (int part = 0; part < 2; part++) begin
      for (int n = 0; n < 256; n++) begin
        x[0][n] = longint'(x0[part][n]);
        x[1][n] = longint'(x1[part][n]);
        x[2][n] = longint'(x2[part][n]);
        x[3][n] = n < n_samples ? longint'(x3[part][n]) : 0;
      end
      window_fold(x[0], x[1], x[2], x[3], default_window, y[part]);
      for (int n = n_samples; n < 256; n++) begin
        y[part][n] = 0;
      end
    end
    fft256(y[0], y[1], bin_i, bin_q);
    for (int p = 0; p < 256; p++) begin
      levels[p] = byte'(log_power(bin_i[p], bin_q[p]));
    end
  endfunction

  function automatic smon_antenna_model history_model(input int frames[12][2][256], input int count);
    smon_antenna_model model;
    int hit_slot;
    int frame_seq;
    bit frame_clean;

    model = new();
    model.enable = 1'b1;
    model.coef = default_window;
    for (int f = 0; f < count; f++) begin
      model.push_frame(frames[f][0], frames[f][1], f == 0, 1'b0, hit_slot, frame_seq, frame_clean);
    end
    return model;
  endfunction

  task automatic check_cut_history();
    localparam int CUT = 4;             // frames 0 to 3 before it
    localparam int DROPPED = 5;
    localparam int NEXT = 6;            // 6 to 9 after the dropped frame
    localparam int SECOND = 10;         // begun inside the dropped frame
    localparam int AFTER_SECOND = 11;
    smon_antenna_model model;
    int frames[12][2][256];
    int cut_lane[2][256];
    int dropped_lane[2][256];
    byte unsigned expected[256];
    int hit_slot;
    int frame_seq;
    bit frame_clean;
    bit ok;
    int first_wrong;

    for (int f = 0; f < 12; f++) begin
      random_frame(frames[f][0], frames[f][1]);
    end

    // cut after 101 samples, dropped frame whole, then the warm-up
    model = history_model(frames, CUT);
    folded_levels(frames[1], frames[2], frames[3], frames[CUT], 101, expected);
    model.misplaced_frame(frames[CUT][0], frames[CUT][1], 101);
    ok = model.last_exact && model.last_log == expected;
    model.dropped_frame(frames[DROPPED][0], frames[DROPPED][1], 256);
    for (int part = 0; part < 2; part++) begin
      spliced_lane(frames[CUT][part], frames[1][part], 101, cut_lane[part]);
    end
    first_wrong = -1;
    for (int k = 0; k < 4; k++) begin
      case (k)
        0:       folded_levels(frames[3], cut_lane, frames[DROPPED], frames[NEXT], 256, expected);
        1:       folded_levels(cut_lane, frames[DROPPED], frames[NEXT], frames[NEXT + 1], 256, expected);
        default: folded_levels(frames[DROPPED + k - 2], frames[DROPPED + k - 1], frames[DROPPED + k], frames[NEXT + k], 256, expected);
      endcase
      model.push_frame(frames[NEXT + k][0], frames[NEXT + k][1], 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
      if (first_wrong < 0 && !(model.last_exact && model.last_log == expected && frame_seq == NEXT + k
                                && frame_clean == (k == 3))) begin
        first_wrong = NEXT + k;
      end
    end
    ok = ok && first_wrong < 0;
    report("cut_history", ok,
           first_wrong < 0 ? "frames 6 to 9 after a cut after 101 samples and a dropped frame, 9 clean"
                           : $sformatf("frame %0d after a cut after 101 samples and a dropped frame differs", first_wrong));

    // cut after 38 samples, the dropped frame cut after 201, and a second dropped frame
    model = history_model(frames, CUT);
    model.misplaced_frame(frames[CUT][0], frames[CUT][1], 38);
    model.dropped_frame(frames[DROPPED][0], frames[DROPPED][1], 201);
    ok = model.seq == 6 && !model.written[5] && !model.written[6];
    model.dropped_frame(frames[SECOND][0], frames[SECOND][1], 256);
    for (int part = 0; part < 2; part++) begin
      spliced_lane(frames[CUT][part], frames[1][part], 38, cut_lane[part]);
      spliced_lane(frames[DROPPED][part], frames[2][part], 201, dropped_lane[part]);
    end
    folded_levels(cut_lane, dropped_lane, frames[SECOND], frames[AFTER_SECOND], 256, expected);
    model.push_frame(frames[AFTER_SECOND][0], frames[AFTER_SECOND][1], 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
    ok = ok && frame_seq == 7 && model.last_exact && model.last_log == expected && !frame_clean;
    report("cut_history_twice", ok, "frame 7 after a cut after 38 samples, a dropped frame cut after 201 and a second dropped frame");

    // a cut before the history is known, and a dropped frame whose samples are not given
    model = history_model(frames, 2);
    model.misplaced_frame(frames[CUT][0], frames[CUT][1], 101);
    model.dropped_frame(frames[DROPPED][0], frames[DROPPED][1], 256);
    ok = !model.last_exact;
    for (int k = 0; k < 3; k++) begin
      model.push_frame(frames[NEXT + k][0], frames[NEXT + k][1], 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
      ok = ok && model.last_exact == (k == 2);
    end
    model = history_model(frames, CUT);
    model.misplaced_frame(frames[CUT][0], frames[CUT][1], 101);
    for (int k = 0; k < 4; k++) begin
      model.push_frame(frames[NEXT + k][0], frames[NEXT + k][1], 1'b0, 1'b0, hit_slot, frame_seq, frame_clean);
      ok = ok && model.last_exact == (k == 3);
    end
    report("cut_history_unknown", ok,
           "a cut of a partly known history, or a dropped frame without its samples, leaves the next frames inexact");
  endtask

  // FAULTS
  // A run with +inject=twiddle conjugates W256^7, so the DFT checks must fail. A run with
  // +inject=width drives a 21-bit input into the FFT, so its width check must stop the run.

  initial begin
    string inject;
    longint re[256];
    longint im[256];
    longint re_out[256];
    longint im_out[256];

    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "none";
    end
    fill_dft_table();

    if (inject == "twiddle") begin
      inject_twiddle_fault = 1'b1;
    end
    if (inject == "width") begin
      for (int n = 0; n < 256; n++) begin
        re[n] = 524288;
        im[n] = 0;
      end
      fft256(re, im, re_out, im_out);
    end

    check_rne();
    check_small_functions();
    check_twiddles();
    check_window();
    check_default_window();
    check_fft_accuracy();
    check_bin_order();
    check_full_scale();
    check_log_power();
    check_partition();
    check_misplaced();
    check_cut_history();

    $display("CHECK DONE %0d passed, %0d failed, %0d range errors", passed, failed, range_errors);
    if (failed > 0 || range_errors > 0) begin
      $fatal(1, "model check failed");
    end
    $finish;
  end

endmodule
