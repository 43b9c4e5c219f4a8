// 256-point radix-2^4 SDF FFT of the window stream, output in bit-reversed bin order.
module smon_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        win_valid,
  input  logic [7:0]  win_slot,
  input  logic [7:0]  win_seq,
  input  logic [2:0]  win_tag,
  input  logic [19:0] win_i,
  input  logic [19:0] win_q,
  output logic        fft_valid,
  output logic [7:0]  fft_slot,
  output logic [7:0]  fft_seq,
  output logic [2:0]  fft_tag,
  output logic [17:0] fft_i,
  output logic [17:0] fft_q
);

  logic next_advance;
  logic advance;             // the pipeline takes the input register in this cycle
  logic pipe_reset;
  logic pipe_enable;
  logic buffer_enable;
  logic memory_enable;
  logic input_clk;
  logic pipe_clk;
  logic buffer_clk;
  logic memory_clk;

  logic read_sent;
  logic buffer_push;
  logic buffer_push_second;
  logic buffer_pop;
  logic buffer_use_tail;

  logic signed [19:0] in_re;
  logic signed [19:0] in_im;
  logic [7:0] in_tag;
  logic [7:0] frame_seq;     // sequence number of the last frame whose slot 255 came in
  logic [2:0] frame_tag;     // and its frame tag

  logic signed [20:0] stage1_re;
  logic signed [20:0] stage1_im;
  logic [7:0] stage1_tag;
  logic signed [21:0] stage2_re;
  logic signed [21:0] stage2_im;
  logic [7:0] stage2_tag;
  logic signed [21:0] rotate2_re;
  logic signed [21:0] rotate2_im;
  logic [7:0] rotate2_tag;
  logic signed [22:0] stage3_re;
  logic signed [22:0] stage3_im;
  logic [7:0] stage3_tag;
  logic signed [23:0] stage4_re;
  logic signed [23:0] stage4_im;
  logic [7:0] stage4_tag;
  logic signed [23:0] rotate4_re;
  logic signed [23:0] rotate4_im;
  logic [7:0] rotate4_tag;
  logic signed [24:0] stage5_re;
  logic signed [24:0] stage5_im;
  logic [7:0] stage5_tag;
  logic signed [25:0] stage6_re;
  logic signed [25:0] stage6_im;
  logic [7:0] stage6_tag;
  logic signed [25:0] rotate6_re;
  logic signed [25:0] rotate6_im;
  logic [7:0] rotate6_tag;
  logic signed [26:0] stage7_re;
  logic signed [26:0] stage7_im;
  logic [7:0] stage7_tag;
  logic signed [27:0] stage8_re;
  logic signed [27:0] stage8_im;

  logic [14:1] last_slot;    // element at each pipeline level is slot 255
  logic frame_start;
  logic emit;

  // GATE ENABLES
  // Registers on pipe_clk see pipe_reset one cycle after rst_n, the same
  // cycle in which pipe_enable opens their gate for it. The macro wrappers
  // run for the three cycles of each read, the read buffers on an advance
  // and when a read word lands.
  assign next_advance = win_valid && rst_n;

  always_ff @(posedge clk) begin
    pipe_reset <= !rst_n;
    advance <= next_advance;
    pipe_enable <= win_valid || !rst_n;
    buffer_enable <= next_advance || read_sent;
    memory_enable <= next_advance || advance || read_sent || !rst_n;
  end

  // CLOCK GATES
  smon_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  smon_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  smon_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  smon_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // INPUT REGISTER
  always_ff @(posedge input_clk) begin
    in_re <= win_i;
    in_im <= win_q;
    in_tag <= win_slot;
    if (win_slot == 8'd255) begin
      frame_seq <= win_seq;
      frame_tag <= win_tag;
    end
  end

  // DELAY LINE READS
  smon_fft_read_control u_read_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .read_sent    (read_sent),
    .push         (buffer_push),
    .push_second  (buffer_push_second),
    .pop          (buffer_pop),
    .use_tail     (buffer_use_tail)
  );

  // STAGES 1 TO 4
  smon_fft_memory_stage #(
    .SPAN     (128),
    .IN_WIDTH (20),
    .ROTATE   (1'b1)
  ) u_stage1 (
    .memory_clk         (memory_clk),
    .pipe_clk           (pipe_clk),
    .buffer_clk         (buffer_clk),
    .pipe_reset         (pipe_reset),
    .advance            (advance),
    .buffer_push        (buffer_push),
    .buffer_push_second (buffer_push_second),
    .buffer_pop         (buffer_pop),
    .buffer_use_tail    (buffer_use_tail),
    .x_re               (in_re),
    .x_im               (in_im),
    .x_tag              (in_tag),
    .y_re               (stage1_re),
    .y_im               (stage1_im),
    .y_tag              (stage1_tag)
  );

  smon_fft_memory_stage #(
    .SPAN     (64),
    .IN_WIDTH (21),
    .ROTATE   (1'b0)
  ) u_stage2 (
    .memory_clk         (memory_clk),
    .pipe_clk           (pipe_clk),
    .buffer_clk         (buffer_clk),
    .pipe_reset         (pipe_reset),
    .advance            (advance),
    .buffer_push        (buffer_push),
    .buffer_push_second (buffer_push_second),
    .buffer_pop         (buffer_pop),
    .buffer_use_tail    (buffer_use_tail),
    .x_re               (stage1_re),
    .x_im               (stage1_im),
    .x_tag              (stage1_tag),
    .y_re               (stage2_re),
    .y_im               (stage2_im),
    .y_tag              (stage2_tag)
  );

  smon_fft_constant_rotator #(
    .STAGE (2),
    .WIDTH (22)
  ) u_rotate2 (
    .clk      (pipe_clk),
    .next_tag (stage1_tag),
    .x_re     (stage2_re),
    .x_im     (stage2_im),
    .x_tag    (stage2_tag),
    .y_re     (rotate2_re),
    .y_im     (rotate2_im),
    .y_tag    (rotate2_tag)
  );

  smon_fft_memory_stage #(
    .SPAN     (32),
    .IN_WIDTH (22),
    .ROTATE   (1'b1)
  ) u_stage3 (
    .memory_clk         (memory_clk),
    .pipe_clk           (pipe_clk),
    .buffer_clk         (buffer_clk),
    .pipe_reset         (pipe_reset),
    .advance            (advance),
    .buffer_push        (buffer_push),
    .buffer_push_second (buffer_push_second),
    .buffer_pop         (buffer_pop),
    .buffer_use_tail    (buffer_use_tail),
    .x_re               (rotate2_re),
    .x_im               (rotate2_im),
    .x_tag              (rotate2_tag),
    .y_re               (stage3_re),
    .y_im               (stage3_im),
    .y_tag              (stage3_tag)
  );

  smon_fft_register_stage #(
    .SPAN     (16),
    .IN_WIDTH (23),
    .ROTATE   (1'b0)
  ) u_stage4 (
    .clk   (pipe_clk),
    .x_re  (stage3_re),
    .x_im  (stage3_im),
    .x_tag (stage3_tag),
    .y_re  (stage4_re),
    .y_im  (stage4_im),
    .y_tag (stage4_tag)
  );

  // TWIDDLE MULTIPLIER
  smon_fft_twiddle_rotator #(
    .WIDTH (24)
  ) u_rotate4 (
    .clk      (pipe_clk),
    .lead_tag (rotate2_tag),
    .x_re     (stage4_re),
    .x_im     (stage4_im),
    .x_tag    (stage4_tag),
    .y_re     (rotate4_re),
    .y_im     (rotate4_im),
    .y_tag    (rotate4_tag)
  );

  // STAGES 5 TO 8
  smon_fft_register_stage #(
    .SPAN     (8),
    .IN_WIDTH (24),
    .ROTATE   (1'b1)
  ) u_stage5 (
    .clk   (pipe_clk),
    .x_re  (rotate4_re),
    .x_im  (rotate4_im),
    .x_tag (rotate4_tag),
    .y_re  (stage5_re),
    .y_im  (stage5_im),
    .y_tag (stage5_tag)
  );

  smon_fft_register_stage #(
    .SPAN     (4),
    .IN_WIDTH (25),
    .ROTATE   (1'b0)
  ) u_stage6 (
    .clk   (pipe_clk),
    .x_re  (stage5_re),
    .x_im  (stage5_im),
    .x_tag (stage5_tag),
    .y_re  (stage6_re),
    .y_im  (stage6_im),
    .y_tag (stage6_tag)
  );

  smon_fft_constant_rotator #(
    .STAGE (6),
    .WIDTH (26)
  ) u_rotate6 (
    .clk      (pipe_clk),
    .next_tag (stage5_tag),
    .x_re     (stage6_re),
    .x_im     (stage6_im),
    .x_tag    (stage6_tag),
    .y_re     (rotate6_re),
    .y_im     (rotate6_im),
    .y_tag    (rotate6_tag)
  );

  smon_fft_register_stage #(
    .SPAN     (2),
    .IN_WIDTH (26),
    .ROTATE   (1'b1)
  ) u_stage7 (
    .clk   (pipe_clk),
    .x_re  (rotate6_re),
    .x_im  (rotate6_im),
    .x_tag (rotate6_tag),
    .y_re  (stage7_re),
    .y_im  (stage7_im),
    .y_tag (stage7_tag)
  );

  smon_fft_register_stage #(
    .SPAN     (1),
    .IN_WIDTH (27),
    .ROTATE   (1'b0)
  ) u_stage8 (
    .clk   (pipe_clk),
    .x_re  (stage7_re),
    .x_im  (stage7_im),
    .x_tag (stage7_tag),
    .y_re  (stage8_re),
    .y_im  (stage8_im),
    .y_tag ()
  );

  // OUTPUT ROUNDING
  smon_fft_requantize u_requantize (
    .clk  (pipe_clk),
    .x_re (stage8_re),
    .x_im (stage8_im),
    .y_re (fft_i),
    .y_im (fft_q)
  );

  // OUTPUT FRAMING
  // An element's position is its tag minus the spans it has passed, so the
  // element tagged 255 leaves stage 8 as output slot 0. A frame is sent whole
  // once started, whatever a misplaced frame start did to its data, and the
  // spare elements up to the next start are dropped.
  always_ff @(posedge pipe_clk) begin
    if (pipe_reset) begin
      last_slot <= '0;
    end else begin
      last_slot <= {last_slot[13:1], in_tag == 8'd255};
    end
  end

  assign frame_start = last_slot[14] && fft_slot == 8'd255;
  assign emit = frame_start || fft_slot != 8'd255;

  always_ff @(posedge pipe_clk) begin
    if (pipe_reset) begin
      fft_slot <= 8'd255;
      fft_seq <= 8'd0;
      fft_tag <= 3'd0;
    end else if (frame_start) begin
      fft_slot <= 8'd0;
      fft_seq <= frame_seq;
      fft_tag <= frame_tag;
    end else if (fft_slot != 8'd255) begin
      fft_slot <= fft_slot + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
    end else begin
      fft_valid <= advance && emit;
    end
  end

endmodule
