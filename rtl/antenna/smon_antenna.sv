// Antenna partition: one antenna stream from samples to spectrogram, traces and readout.
module smon_antenna (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,
  input  logic        rx_sof,
  input  logic        cfg_valid,
  input  logic        cfg_select,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        cfg_done,
  input  logic        cmd_restart,
  input  logic        cmd_release,
  input  logic        stop_valid,
  input  logic [7:0]  stop_seq,
  output logic        frame_start,
  output logic [7:0]  frame_seq,
  output logic        frame_error,
  output logic        trig,
  output logic [7:0]  trig_seq,
  output logic        stop_armed,
  output logic        stopped,
  output logic        cmd_pending,
  input  logic        rd_start,
  input  logic        rd_kind,
  input  logic        rd_credit,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_header,
  output logic        rd_last
);

  // Scan chains are stitched after placement.
  assign scan_out = 2'b00;

  // BOUNDARY REGISTERS
  // The sample, command and stop ports are registered inside the input stage
  // and the spectrogram writer.
  logic        reset_n;
  logic        cfg_valid_q;
  logic        cfg_select_q;
  logic [2:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        rd_start_q;
  logic        rd_kind_q;
  logic        rd_credit_q;

  always_ff @(posedge clk) begin
    reset_n      <= rst_n;
    cfg_valid_q  <= cfg_valid;
    cfg_select_q <= cfg_select;
    cfg_addr_q   <= cfg_addr;
    cfg_data_q   <= cfg_data;
    rd_start_q   <= rd_start;
    rd_kind_q    <= rd_kind;
    rd_credit_q  <= rd_credit;
  end

  // STREAMS
  logic        in_valid;
  logic [7:0]  in_slot;
  logic [7:0]  in_seq;
  logic [2:0]  in_tag;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [3:0]  frame_clean;
  logic [3:0][23:0] frame_upper;
  logic        group_start;
  logic [2:0]  group_number;
  logic        frame_event;
  logic        event_command;
  logic [2:0]  event_tag;
  logic        command_waiting;

  logic        win_valid;
  logic [7:0]  win_slot;
  logic [7:0]  win_seq;
  logic [2:0]  win_tag;
  logic [19:0] win_i;
  logic [19:0] win_q;

  logic        fft_valid;
  logic [7:0]  fft_slot;
  logic [7:0]  fft_seq;
  logic [2:0]  fft_tag;
  logic [17:0] fft_i;
  logic [17:0] fft_q;

  logic        log_valid;
  logic        log_valid_next;
  logic [7:0]  log_slot;
  logic [7:0]  log_seq;
  logic [2:0]  log_tag;
  logic [7:0]  log_power;

  // CONFIGURATION
  logic        enable;
  logic        mask_enable;
  logic [2:0]  average_shift;
  logic        coef_write_req;
  logic [7:0]  coef_write_addr;
  logic [63:0] coef_write_data;
  logic        coef_write_done;
  logic        mask_write_req;
  logic [6:0]  mask_write_addr;
  logic [31:0] mask_write_data;
  logic        mask_write_done;

  logic        sync_valid;
  logic [31:0] sync_number;

  smon_control u_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_valid       (cfg_valid_q),
    .cfg_select      (cfg_select_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_data        (cfg_data_q),
    .cfg_done        (cfg_done),
    .enable          (enable),
    .mask_enable     (mask_enable),
    .average_shift   (average_shift),
    .coef_write_req  (coef_write_req),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .coef_write_done (coef_write_done),
    .mask_write_req  (mask_write_req),
    .mask_write_addr (mask_write_addr),
    .mask_write_data (mask_write_data),
    .mask_write_done (mask_write_done),
    .sync_valid      (sync_valid),
    .sync_number     (sync_number)
  );

  // INPUT STAGE
  smon_input_stage u_input_stage (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .rx_i            (rx_i),
    .rx_q            (rx_q),
    .rx_valid        (rx_valid),
    .rx_sof          (rx_sof),
    .enable          (enable),
    .cmd_restart     (cmd_restart),
    .cmd_release     (cmd_release),
    .sync_valid      (sync_valid),
    .sync_number     (sync_number),
    .in_valid        (in_valid),
    .in_slot         (in_slot),
    .in_seq          (in_seq),
    .in_tag          (in_tag),
    .in_i            (in_i),
    .in_q            (in_q),
    .frame_start     (frame_start),
    .frame_seq       (frame_seq),
    .frame_error     (frame_error),
    .frame_clean     (frame_clean),
    .frame_upper     (frame_upper),
    .frame_event     (frame_event),
    .event_command   (event_command),
    .event_tag       (event_tag),
    .command_waiting (command_waiting),
    .group_start     (group_start),
    .group_number    (group_number)
  );

  // WINDOW AND FFT
  smon_window u_window (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_slot         (in_slot),
    .in_seq          (in_seq),
    .in_tag          (in_tag),
    .in_i            (in_i),
    .in_q            (in_q),
    .coef_write_req  (coef_write_req),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .coef_write_done (coef_write_done),
    .win_valid       (win_valid),
    .win_slot        (win_slot),
    .win_seq         (win_seq),
    .win_tag         (win_tag),
    .win_i           (win_i),
    .win_q           (win_q)
  );

  smon_fft u_fft (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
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

  // POWER AND LOG
  // An FFT output leaves two cycles after the window sample that moved it,
  // so the window's valid one cycle late opens the gate in time.
  logic power_wake;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      power_wake <= 1'b0;
    end else begin
      power_wake <= win_valid;
    end
  end

  smon_power_log u_power_log (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .wake           (power_wake),
    .fft_valid      (fft_valid),
    .fft_slot       (fft_slot),
    .fft_seq        (fft_seq),
    .fft_tag        (fft_tag),
    .fft_i          (fft_i),
    .fft_q          (fft_q),
    .log_valid      (log_valid),
    .log_valid_next (log_valid_next),
    .log_slot       (log_slot),
    .log_seq        (log_seq),
    .log_tag        (log_tag),
    .log_power      (log_power)
  );

  // STATISTICS
  logic        trace_read_req;
  logic [6:0]  trace_read_addr;
  logic        trace_read_grant;
  logic [31:0] trace_read_seq;
  logic [63:0] trace_word;

  smon_statistics u_statistics (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .log_valid        (log_valid),
    .log_valid_next   (log_valid_next),
    .log_slot         (log_slot),
    .log_seq          (log_seq),
    .log_tag          (log_tag[1:0]),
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

  // SPECTROGRAM
  logic [7:0]   stop_frame;
  logic [31:0]  slot_written;
  logic [31:0]  slot_clean;
  logic [31:0][2:0] slot_lap;
  logic         spectrogram_active;
  logic         spectrogram_ready;
  logic         spectrogram_read_en;
  logic [4:0]   spectrogram_read_slot;
  logic [3:0]   spectrogram_read_word;
  logic [127:0] spectrogram_data_low;
  logic [127:0] spectrogram_data_high;

  smon_spectrogram u_spectrogram (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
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
    .read_active       (spectrogram_active),
    .read_ready        (spectrogram_ready),
    .read_en           (spectrogram_read_en),
    .read_slot         (spectrogram_read_slot),
    .read_word         (spectrogram_read_word),
    .read_data_low     (spectrogram_data_low),
    .read_data_high    (spectrogram_data_high)
  );

  // READOUT
  smon_readout u_readout (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .wake                  (rd_start | rd_credit),
    .rd_start              (rd_start_q),
    .rd_kind               (rd_kind_q),
    .rd_credit             (rd_credit_q),
    .rd_valid              (rd_valid),
    .rd_data               (rd_data),
    .rd_header             (rd_header),
    .rd_last               (rd_last),
    .stop_frame            (stop_frame),
    .slot_written          (slot_written),
    .slot_clean            (slot_clean),
    .slot_lap              (slot_lap),
    .spectrogram_active    (spectrogram_active),
    .spectrogram_ready     (spectrogram_ready),
    .spectrogram_read_en   (spectrogram_read_en),
    .spectrogram_read_slot (spectrogram_read_slot),
    .spectrogram_read_word (spectrogram_read_word),
    .spectrogram_data_low  (spectrogram_data_low),
    .spectrogram_data_high (spectrogram_data_high),
    .trace_read_req        (trace_read_req),
    .trace_read_addr       (trace_read_addr),
    .trace_read_grant      (trace_read_grant),
    .trace_read_seq        (trace_read_seq),
    .trace_word            (trace_word)
  );

endmodule
