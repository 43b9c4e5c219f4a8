// Unit testbench of the FFT against the bit-exact reference model.
module tb_fft;

  import smon_model_pkg::*;

  typedef longint frame_t [256];

  logic clk;
  logic rst_n;
  logic win_valid;
  logic [7:0] win_slot;
  logic [7:0] win_seq;
  logic [2:0] win_tag;
  logic [19:0] win_i;
  logic [19:0] win_q;
  logic fft_valid;
  logic [7:0] fft_slot;
  logic [7:0] fft_seq;
  logic [2:0] fft_tag;
  logic [17:0] fft_i;
  logic [17:0] fft_q;

  frame_t expected_re [$];
  frame_t expected_im [$];
  int expected_seq [$];
  bit expected_check [$];

  int out_slot;
  int frames_checked;
  int frames_unchecked;
  int errors;
  int seq_counter;
  int valid_mode;

  smon_fft dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .win_valid (win_valid),
    .win_slot  (win_slot),
    .win_seq   (win_seq),
    .win_tag   (win_tag),
    .win_i     (win_i),
    .win_q     (win_q),
    .fft_valid (fft_valid),
    .fft_slot  (fft_slot),
    .fft_seq   (fft_seq),
    .fft_tag   (fft_tag),
    .fft_i     (fft_i),
    .fft_q     (fft_q)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // STIMULUS
  function automatic longint full_scale();
    return longint'($signed(20'($urandom())));
  endfunction

  function automatic void make_frame(int kind, output frame_t re, output frame_t im);
    int bin;
    int amplitude;
    bin = $urandom_range(0, 255);
    amplitude = $urandom_range(1, (1 << $urandom_range(1, 19)) - 1);
    for (int n = 0; n < 256; n++) begin
      case (kind)
        0: begin  // random, full scale
          re[n] = full_scale();
          im[n] = full_scale();
        end
        1: begin  // random signs at the limits
          re[n] = ($urandom_range(0, 1) != 0) ? 524287 : -524288;
          im[n] = ($urandom_range(0, 1) != 0) ? 524287 : -524288;
        end
        2: begin  // limits on the signs of a tone, the largest bin
          re[n] = ($cos(2.0 * PI * bin * n / 256) >= 0.0) ? 524287 : -524288;
          im[n] = ($sin(2.0 * PI * bin * n / 256) >= 0.0) ? 524287 : -524288;
        end
        3: begin  // negative limit
          re[n] = -524288;
          im[n] = -524288;
        end
        4: begin  // full-scale tone
          re[n] = longint'($rtoi(524287.0 * $cos(2.0 * PI * bin * n / 256)));
          im[n] = longint'($rtoi(524287.0 * $sin(2.0 * PI * bin * n / 256)));
        end
        default: begin  // random at a random amplitude
          re[n] = longint'($urandom_range(0, 2 * amplitude)) - longint'(amplitude);
          im[n] = longint'($urandom_range(0, 2 * amplitude)) - longint'(amplitude);
        end
      endcase
    end
  endfunction

  function automatic int gap_length();
    case (valid_mode)
      0: return 0;                                  // valid every cycle
      1: return $urandom_range(0, 1);
      2: return ($urandom_range(0, 15) == 0) ? int'($urandom_range(1, 40)) : 0;
      default: return ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0;
    endcase
  endfunction

  // Inputs change on the falling edge, away from the edge that samples them.
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      win_valid = 1'b0;
      win_slot = 8'($urandom());
      win_seq = 8'($urandom());
      win_tag = 3'($urandom());
      win_i = 20'($urandom());
      win_q = 20'($urandom());
    end
  endtask

  task automatic send(int slot, int seq, longint re, longint im);
    idle(gap_length());
    @(negedge clk);
    win_valid = 1'b1;
    win_slot = 8'(slot);
    win_seq = 8'(seq);
    win_tag = 3'(seq + 5);
    win_i = 20'(re);
    win_q = 20'(im);
  endtask

  // Sends slots 0 to length-1 of a frame. A whole frame is queued for checking.
  task automatic send_frame(int kind, int length);
    frame_t re;
    frame_t im;
    frame_t ref_re;
    frame_t ref_im;
    make_frame(kind, re, im);
    for (int n = 0; n < length; n++) begin
      send(n, seq_counter, re[n], im[n]);
    end
    if (length == 256) begin
      fft256(re, im, ref_re, ref_im);
      expected_re.push_back(ref_re);
      expected_im.push_back(ref_im);
      expected_seq.push_back(seq_counter);
      expected_check.push_back(1'b1);
    end else begin
      // Frames whose output has not ended are in flight: tags only.
      for (int index = 0; index < expected_check.size(); index++) begin
        expected_check[index] = 1'b0;
      end
    end
    seq_counter = (seq_counter + 1) % 256;
  endtask

  // OUTPUT CHECK
  always @(posedge clk) begin
    if (rst_n && $isunknown({fft_valid, fft_slot, fft_seq, fft_tag})) begin
      $display("ERROR: unknown output control");
      errors++;
    end
    if (fft_valid && $isunknown({fft_i, fft_q})) begin
      $display("ERROR: unknown output data at slot %0d", fft_slot);
      errors++;
    end
    if (fft_valid) begin
      if (expected_seq.size() == 0) begin
        $display("ERROR: output slot %0d seq %0d with no frame expected", fft_slot, fft_seq);
        errors++;
      end else begin
        if (fft_slot != 8'(out_slot) || fft_seq != 8'(expected_seq[0]) || fft_tag != 3'(expected_seq[0] + 5)) begin
          $display("ERROR: output slot %0d seq %0d tag %0d, expected slot %0d seq %0d", fft_slot, fft_seq, fft_tag,
                   out_slot, expected_seq[0]);
          errors++;
        end
        if (expected_check[0] && (longint'($signed(fft_i)) != expected_re[0][out_slot] || longint'($signed(fft_q)) != expected_im[0][out_slot])) begin
          if (errors < 20) begin
            $display("ERROR: seq %0d slot %0d: got %0d %0d, expected %0d %0d", fft_seq, out_slot, $signed(fft_i), $signed(fft_q),
                   expected_re[0][out_slot], expected_im[0][out_slot]);
          end
          errors++;
        end
        if (out_slot == 255) begin
          if (expected_check[0]) begin
            frames_checked++;
          end else begin
            frames_unchecked++;
          end
          void'(expected_re.pop_front());
          void'(expected_im.pop_front());
          void'(expected_seq.pop_front());
          void'(expected_check.pop_front());
          out_slot = 0;
        end else begin
          out_slot++;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int seed;
    int cut_frames;
    int cut_lengths [12];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cut_lengths = '{1, 2, 13, 14, 15, 16, 128, 254, 255, 0, 0, 0};
    for (int index = 9; index < 12; index++) begin
      cut_lengths[index] = $urandom_range(1, 255);
    end
    errors = 0;
    out_slot = 0;
    frames_checked = 0;
    frames_unchecked = 0;
    seq_counter = 0;
    cut_frames = 0;
    valid_mode = 0;
    rst_n = 1'b0;
    win_valid = 1'b0;
    win_slot = '0;
    win_seq = '0;
    win_tag = '0;
    win_i = '0;
    win_q = '0;
    idle(5);
    rst_n = 1'b1;
    idle(3);

    // Back-to-back and gapped frames of every kind
    for (int frame = 0; frame < 24; frame++) begin
      valid_mode = frame % 4;
      send_frame(frame % 6, 256);
    end
    for (int frame = 0; frame < 100; frame++) begin
      valid_mode = $urandom_range(0, 3);
      send_frame(($urandom_range(0, 1) != 0) ? 0 : 5, 256);
    end

    // Misplaced frame starts at several phases, once twice in a row
    foreach (cut_lengths[trial]) begin
      valid_mode = trial % 4;
      send_frame(0, cut_lengths[trial]);
      cut_frames++;
      if (trial == 3) begin
        send_frame(5, $urandom_range(1, 255));
        cut_frames++;
      end
      send_frame(0, 256);
      send_frame(5, 256);
    end

    // Reset in mid-frame
    send_frame(0, 256);
    send_frame(0, 100);
    idle(1);
    rst_n = 1'b0;
    idle(3);
    if (fft_valid) begin
      $display("ERROR: fft_valid high in reset");
      errors++;
    end
    expected_re.delete();
    expected_im.delete();
    expected_seq.delete();
    expected_check.delete();
    out_slot = 0;
    rst_n = 1'b1;
    idle(1);
    for (int frame = 0; frame < 4; frame++) begin
      valid_mode = frame % 4;
      send_frame(frame % 6, 256);
    end

    // Two more frames push the last checked frame out
    valid_mode = 0;
    send_frame(0, 256);
    send_frame(0, 256);
    idle(50);

    if (expected_seq.size() != 2) begin
      $display("ERROR: %0d frames still expected at the end", expected_seq.size());
      errors++;
    end
    if (range_errors != 0) begin
      $display("ERROR: the model reports %0d range errors", range_errors);
      errors++;
    end
    if (frames_checked < 130) begin
      $display("ERROR: only %0d frames checked", frames_checked);
      errors++;
    end
    $display("seed %0d: %0d frames checked, %0d frames with tags only, %0d cut frames, %0d errors",
             seed, frames_checked, frames_unchecked, cut_frames, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
