// Partition testbench of capture, restart, release and enable around the spectrogram writer.
module tb_antenna_capture;
  import smon_model_pkg::default_coefficient_word;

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
  logic        cmd_pending;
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
    .cmd_pending (cmd_pending),
    .rd_start    (rd_start),
    .rd_kind     (rd_kind),
    .rd_credit   (rd_credit),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_header   (rd_header),
    .rd_last     (rd_last)
  );

  int errors = 0;
  int case_errors = 0;
  string case_name = "";

  task automatic fail(input string message);
    errors++;
    case_errors++;
    $display("ERROR %0t %s: %s", $time, case_name, message);
  endtask

  task automatic begin_case(input string name);
    case_name   = name;
    case_errors = 0;
    $display("%0t case %s", $time, name);
  endtask

  task automatic end_case();
    $display("%0t case %s: %s", $time, case_name, case_errors == 0 ? "pass" : "FAIL");
  endtask

  // COMMAND TAKE
  // A writer that takes a restart or release clears stopped and cmd_pending
  // on one edge, so stopped never falls a cycle before cmd_pending.
  logic stopped_seen = 1'b1;
  logic stopped_fell = 1'b0;
  logic cmd_pending_seen = 1'b0;
  int   takes_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (stopped_fell && cmd_pending_seen && !cmd_pending) begin
        fail("stopped cleared a cycle before cmd_pending");
      end
      if (stopped_seen && !stopped && cmd_pending_seen && !cmd_pending) begin
        takes_seen++;
      end
    end
    stopped_fell     = stopped_seen & ~stopped;
    stopped_seen     = stopped;
    cmd_pending_seen = cmd_pending;
  end

  // SOURCE
  // Frame starts every 256 valid samples, and extra early frame starts at
  // given counts of given source frames. Aligned starts go on regardless.
  bit source_on = 1'b0;
  int source_count = 0;
  int source_frame = 0;
  int early_frame = -1;
  int early_count = 0;
  bit early_starts[int];    // source frame x 256 + count

  task automatic add_early(input int frame, input int count);
    early_starts[256 * frame + count] = 1'b1;
  endtask

  always @(negedge clk) begin
    rx_valid = 1'b0;
    rx_sof   = 1'b0;
    if (source_on) begin
      rx_valid = 1'b1;
      rx_sof   = (source_count == 0) || (source_frame == early_frame && source_count == early_count)
                 || early_starts.exists(256 * source_frame + source_count);
      rx_i     = 12'($urandom);
      rx_q     = 12'($urandom);
      source_count++;
      if (source_count == 256) begin
        source_count = 0;
        source_frame++;
      end
    end
  end

  // Waits until the partition reports the start of frame seq.
  task automatic wait_start(input int seq);
    do begin
      @(posedge clk);
    end while (!(frame_start && frame_seq == 8'(seq)));
    @(negedge clk);
  endtask

  task automatic wait_frames(input int frames);
    repeat (frames) begin
      do begin
        @(posedge clk);
      end while (!frame_start);
    end
    @(negedge clk);
  endtask

  // CONFIGURATION AND COMMANDS
  task automatic cfg_write(input int address, input logic [31:0] data);
    @(negedge clk);
    cfg_valid  = 1'b1;
    cfg_select = 1'b1;
    cfg_addr   = 3'(address);
    cfg_data   = data;
    @(negedge clk);
    cfg_valid  = 1'b0;
    cfg_select = 1'b0;
    for (int cycle = 0; cycle < 100 && !cfg_done; cycle++) begin
      @(negedge clk);
    end
    if (!cfg_done) begin
      fail($sformatf("no cfg_done for address %0d", address));
    end
  endtask

  task automatic pulse_restart();
    @(negedge clk);
    cmd_restart = 1'b1;
    @(negedge clk);
    cmd_restart = 1'b0;
  endtask

  // FRAME_SYNC, as the top writes it with antenna 0's next frame number. It
  // gets no cfg_done.
  task automatic send_sync(input logic [31:0] number);
    @(negedge clk);
    cfg_valid  = 1'b1;
    cfg_select = 1'b1;
    cfg_addr   = 3'd6;
    cfg_data   = number;
    @(negedge clk);
    cfg_valid  = 1'b0;
    cfg_select = 1'b0;
    repeat (20) begin
      if (cfg_done) begin
        fail("cfg_done after FRAME_SYNC");
      end
      @(negedge clk);
    end
  endtask

  // A restart in the middle of a frame, after the sync that gives antenna
  // 0's number for the frame that applies it
  task automatic synced_restart(input logic [31:0] number);
    send_sync(number);
    pulse_restart();
  endtask

  task automatic pulse_release();
    @(negedge clk);
    cmd_release = 1'b1;
    @(negedge clk);
    cmd_release = 1'b0;
  endtask

  task automatic deliver_stop(input int seq);
    @(negedge clk);
    stop_valid = 1'b1;
    stop_seq   = 8'(seq);
    @(negedge clk);
    stop_valid = 1'b0;
  endtask

  // The command pending flag rises two edges after the pulse at the port.
  task automatic pulse_release_checked();
    @(negedge clk);
    cmd_release = 1'b1;
    @(posedge clk);
    @(negedge clk);
    cmd_release = 1'b0;
    if (cmd_pending) begin
      fail("cmd_pending one edge after the release");
    end
    @(posedge clk);
    #1;
    if (!cmd_pending) begin
      fail("cmd_pending low two edges after the release");
    end
  endtask

  task automatic reset_partition();
    source_on   = 1'b0;
    early_frame = -1;
    early_starts.delete();
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    source_count = 0;
    source_frame = 0;
  endtask

  // READOUT
  logic [63:0] beat_data[$];
  bit          beat_header[$];

  always @(posedge clk) begin
    if (rd_valid) begin
      beat_data.push_back(rd_data);
      beat_header.push_back(rd_header);
    end
  end

  // Headers of a spectrogram readout, oldest frame first.
  task automatic read_headers(output logic [63:0] headers[32]);
    int granted;

    beat_data.delete();
    beat_header.delete();
    @(negedge clk);
    rd_start = 1'b1;
    rd_kind  = 1'b0;
    @(negedge clk);
    rd_start = 1'b0;
    granted  = 0;
    for (int cycle = 0; cycle < 20000 && beat_data.size() < 32 * 33; cycle++) begin
      rd_credit = granted < 32 * 33;
      granted += int'(rd_credit);
      @(negedge clk);
    end
    rd_credit = 1'b0;
    repeat (10) @(negedge clk);
    if (beat_data.size() != 32 * 33) begin
      fail($sformatf("readout: %0d beats", beat_data.size()));
    end
    for (int k = 0; k < 32; k++) begin
      headers[k] = beat_header[33 * k] ? beat_data[33 * k] : 64'hx;
    end
  endtask

  function automatic bit header_written(input logic [63:0] header);
    return header[40];
  endfunction

  // Frame number and written flag of the packet that carries frame seq.
  task automatic expect_written(input logic [63:0] headers[32], input int stop, input int seq, input bit written);
    int index;

    index = (seq - stop + 31) & 255;
    if (index > 31) begin
      fail($sformatf("frame %0d is not in the buffer of stop frame %0d", seq, stop));
    end else if (headers[index][7:0] != 8'(seq) || header_written(headers[index]) != written) begin
      fail($sformatf("packet of frame %0d: header %h, expected written %0d", seq, headers[index], written));
    end
  endtask

  // SETUP
  task automatic load_coefficients();
    logic [63:0] word;

    for (int n = 0; n < 256; n++) begin
      word = default_coefficient_word(n);
      cfg_write(1, word[31:0]);
      cfg_write(2, word[63:32]);
      cfg_write(3, n);
    end
  endtask

  // Slots 0 and 128 hit at every log power above 0, every other slot never.
  task automatic load_masks();
    for (int j = 0; j < 128; j++) begin
      cfg_write(4, j == 0 ? 32'h0000_0000 : 32'hFF00_FF00);
      cfg_write(5, j);
    end
  endtask

  // Starts the source on a restart, so that frame 0 is the first frame after
  // it. Antenna 0 is at a multiple of 256 there.
  task automatic start_numbered(input logic [31:0] control);
    cfg_write(0, control);
    synced_restart(32'h0003_0000);
    source_on = 1'b1;
    wait_start(0);
  endtask

  // CASES

  // A disabled partition takes a stop, and a release applied at a frame
  // start cancels it although no frame reaches the writer.
  task automatic case_release_disabled();
    begin_case("release in a disabled partition");
    reset_partition();
    start_numbered(32'h0000_0000);
    wait_start(3);
    deliver_stop(5);
    repeat (5) @(negedge clk);
    if (!stop_armed) begin
      fail("the stop is not held");
    end
    wait_start(7);
    repeat (128) @(negedge clk);
    pulse_release_checked();
    wait_start(8);
    repeat (20) @(negedge clk);
    if (stop_armed || cmd_pending) begin
      fail($sformatf("after the release: stop_armed %0d cmd_pending %0d", stop_armed, cmd_pending));
    end

    // enabled three frames later, the writer must run past the old stop frame
    wait_start(11);
    cfg_write(0, 32'h0000_0001);
    wait_start(16);
    if (stopped || stop_armed) begin
      fail($sformatf("after the enable: stopped %0d stop_armed %0d", stopped, stop_armed));
    end
    end_case();
  endtask

  // A restart while disabled clears the written flags of every slot.
  task automatic case_restart_disabled();
    logic [63:0] headers[32];

    begin_case("restart in a disabled partition");
    reset_partition();
    start_numbered(32'h0000_0001);
    wait_start(34);
    cfg_write(0, 32'h0000_0000);
    wait_start(35);
    repeat (128) @(negedge clk);
    synced_restart(32'h0003_0100);
    wait_start(2);
    deliver_stop(1);
    repeat (20) @(negedge clk);
    if (!stopped || cmd_pending) begin
      fail($sformatf("stopped %0d cmd_pending %0d", stopped, cmd_pending));
    end
    read_headers(headers);
    for (int k = 0; k < 32; k++) begin
      if (header_written(headers[k])) begin
        fail($sformatf("packet %0d written after the restart: %h", k, headers[k]));
      end
    end
    end_case();
  endtask

  // An enabled partition without samples keeps a release pending, and applies
  // it at its first frame start while disabled.
  task automatic case_release_idle();
    begin_case("release in an idle partition");
    reset_partition();
    cfg_write(0, 32'h0000_0001);
    deliver_stop(30);
    repeat (5) @(negedge clk);
    cfg_write(0, 32'h0000_0000);
    pulse_release_checked();
    repeat (2000) @(negedge clk);
    if (!cmd_pending) begin
      fail("cmd_pending low without a frame start");
    end
    source_on = 1'b1;
    wait_frames(1);
    repeat (20) @(negedge clk);
    if (stop_armed || cmd_pending) begin
      fail($sformatf("after the first frame start: stop_armed %0d cmd_pending %0d", stop_armed, cmd_pending));
    end
    wait_frames(2);
    cfg_write(0, 32'h0000_0001);
    wait_frames(3);
    if (stopped || stop_armed) begin
      fail($sformatf("after the enable: stopped %0d stop_armed %0d", stopped, stop_armed));
    end
    end_case();
  endtask

  // Enable drops for a few cycles, then an early frame start drops the next
  // frame. The frames written around the short disable must not count.
  task automatic case_enable_dropped();
    logic [63:0] headers[32];
    int          dip_frame;

    begin_case("enable dip before a dropped frame");
    reset_partition();
    start_numbered(32'h0000_0001);
    wait_start(36);
    dip_frame = 36;
    repeat (60) @(negedge clk);
    cfg_write(0, 32'h0000_0000);
    cfg_write(0, 32'h0000_0001);
    early_frame = source_frame;
    early_count = source_count + 20;
    wait_start(41);
    deliver_stop(41);
    wait_start(43);
    repeat (60) @(negedge clk);
    if (!stopped) begin
      fail("not stopped on frame 41");
    end
    read_headers(headers);
    expect_written(headers, 41, dip_frame - 1, 1'b0);
    expect_written(headers, 41, dip_frame, 1'b0);
    expect_written(headers, 41, dip_frame + 1, 1'b0);
    expect_written(headers, 41, dip_frame + 2, 1'b0);
    for (int seq = dip_frame + 3; seq <= 41; seq++) begin
      expect_written(headers, 41, seq, 1'b1);
    end
    end_case();
  endtask

  // STATISTICS UPDATES
  // Clean slot updates and triggers of one frame while counted_seq is set.
  int counted_seq = -1;
  int updates_counted = 0;
  int triggers_counted = 0;

  always @(posedge clk) begin
    if (counted_seq >= 0 && dut.u_statistics.read3_valid && dut.u_statistics.read3_clean
        && dut.u_statistics.read3_seq == 8'(counted_seq)) begin
      updates_counted++;
    end
    if (counted_seq >= 0 && trig && trig_seq == 8'(counted_seq)) begin
      triggers_counted++;
    end
  end

  task automatic count_updates(input int seq);
    counted_seq      = seq;
    updates_counted  = 0;
    triggers_counted = 0;
  endtask

  // Frame 24 is followed by a restart's frame 0. Its statistics update and
  // mask check must happen. Its last slot reaches the statistics unit in the
  // restart's frame 1. The restart stays pending until frame 0 reaches the
  // writer, after the frame start of frame 1.
  task automatic case_restart_after_24();
    begin_case("restart after frame 24");
    reset_partition();
    start_numbered(32'h0000_0003);
    wait_start(24);
    count_updates(24);
    repeat (128) @(negedge clk);
    synced_restart(32'h0003_0100);
    wait_start(0);
    repeat (5) @(negedge clk);
    if (!cmd_pending) begin
      fail("cmd_pending low before frame 0 reaches the writer");
    end
    wait_start(1);
    repeat (60) @(negedge clk);
    if (cmd_pending) begin
      fail("cmd_pending high after frame 0 reached the writer");
    end
    wait_start(2);
    counted_seq = -1;
    if (updates_counted != 256 || triggers_counted != 1) begin
      fail($sformatf("frame 24: %0d slots updated, %0d triggers", updates_counted, triggers_counted));
    end
    end_case();
  endtask

  // Early frame starts at counts 2, 4 and 6 of the source frame that carries
  // frame 13 start 14, 15 and 16 within six samples of 13, and drop 14 to
  // 17. Frame 12 was clean and must still update the traces, because its
  // slot 0 reaches the statistics unit after these frame starts. Its last
  // slots wait in the FFT until frame 18 moves it on.
  task automatic case_four_quick_starts();
    begin_case("four frame starts within six samples");
    reset_partition();
    start_numbered(32'h0000_0001);
    wait_start(12);
    for (int count = 2; count <= 6; count += 2) begin
      add_early(source_frame + 1, count);
    end
    count_updates(12);
    wait_start(20);
    counted_seq = -1;
    if (updates_counted != 256) begin
      fail($sformatf("frame 12: %0d slots updated", updates_counted));
    end
    end_case();
  endtask

  // Enable drops for a few cycles inside frame 38, and early frame starts cut
  // 38 to 41 while the aligned start cuts 41, so 39 to 42 are dropped. The
  // first frame written after the enable is 43, and the frames from 43 to
  // the stop frame read as written.
  task automatic case_enable_four_dropped();
    logic [63:0] headers[32];

    begin_case("enable dip before four dropped frames");
    reset_partition();
    start_numbered(32'h0000_0001);
    wait_start(38);
    repeat (60) @(negedge clk);
    cfg_write(0, 32'h0000_0000);
    cfg_write(0, 32'h0000_0001);
    for (int count = 20; count <= 40; count += 10) begin
      add_early(source_frame, source_count + count);
    end
    wait_start(46);
    deliver_stop(46);
    wait_start(48);
    repeat (60) @(negedge clk);
    if (!stopped) begin
      fail("not stopped on frame 46");
    end
    read_headers(headers);
    for (int seq = 38; seq <= 42; seq++) begin
      expect_written(headers, 46, seq, 1'b0);
    end
    for (int seq = 43; seq <= 46; seq++) begin
      expect_written(headers, 46, seq, 1'b1);
    end
    end_case();
  endtask

  // Frame 40 is cut at count 150, and the aligned start cuts 41, so 41 and
  // 42 are dropped. The stop on frame 40 reaches the writer in frame 43,
  // after the first word. Slots 9 and 10 still hold frames 9 and 10 of the
  // capture, and slot 11 holds frame 43.
  task automatic case_stop_after_skip();
    logic [63:0] headers[32];

    begin_case("stop that arrives after dropped frames were passed over");
    reset_partition();
    start_numbered(32'h0000_0001);
    wait_start(40);
    add_early(source_frame, 150);
    wait (dut.log_valid && dut.log_seq == 8'd43 && dut.log_slot == 8'd100);
    deliver_stop(40);
    wait_start(45);
    repeat (60) @(negedge clk);
    if (!stopped) begin
      fail("not stopped");
    end
    read_headers(headers);
    expect_written(headers, 40, 9, 1'b1);
    expect_written(headers, 40, 10, 1'b1);
    expect_written(headers, 40, 11, 1'b0);
    expect_written(headers, 40, 40, 1'b1);
    end_case();
  endtask

  // After a capture on frame 37 and a release, the partition writes from
  // frame 40 and is disabled in frame 50. The next stop, on frame 71,
  // finds it disabled, and its readout is numbered from that stop: frames
  // 40 to 47 read as written and frames from 52 on as not written.
  task automatic case_disabled_at_freeze();
    logic [63:0] headers[32];

    begin_case("partition disabled at the freeze");
    reset_partition();
    start_numbered(32'h0000_0001);
    wait_start(36);
    deliver_stop(37);
    wait_start(39);
    repeat (128) @(negedge clk);
    pulse_release();
    wait_start(50);
    repeat (60) @(negedge clk);
    cfg_write(0, 32'h0000_0000);
    wait_start(71);
    deliver_stop(71);
    repeat (60) @(negedge clk);
    read_headers(headers);
    for (int k = 0; k < 32; k++) begin
      if (headers[k][7:0] != 8'(40 + k)) begin
        fail($sformatf("packet %0d: header %h, expected frame %0d", k, headers[k], 40 + k));
      end
    end
    for (int seq = 40; seq <= 47; seq++) begin
      expect_written(headers, 71, seq, 1'b1);
    end
    for (int seq = 52; seq <= 71; seq++) begin
      expect_written(headers, 71, seq, 1'b0);
    end
    end_case();
  endtask

  // The stop frame 0x26 and the frame after it are dropped. The slot of 0x27
  // holds frame 7, which belongs to the capture.
  task automatic case_dropped_after_stop();
    logic [63:0] headers[32];

    begin_case("dropped frames after the stop frame");
    reset_partition();
    start_numbered(32'h0000_0001);
    wait_start(8'h23);
    deliver_stop(8'h26);
    wait_start(8'h25);
    early_frame = source_frame;
    early_count = 150;
    wait_start(8'h29);
    repeat (60) @(negedge clk);
    if (!stopped) begin
      fail("not stopped");
    end
    read_headers(headers);
    expect_written(headers, 8'h26, 7, 1'b1);
    expect_written(headers, 8'h26, 8'h25, 1'b1);
    expect_written(headers, 8'h26, 8'h26, 1'b0);
    end_case();
  endtask

  // The stop for frame 45 reaches the writer in the middle of frame 46, which
  // is written whole. Its slot then holds no frame of the capture.
  task automatic case_late_stop();
    logic [63:0] headers[32];

    begin_case("stop that arrives after the stop frame");
    reset_partition();
    start_numbered(32'h0000_0001);
    wait_start(47);
    repeat (150) @(negedge clk);
    deliver_stop(45);
    wait_start(48);
    repeat (80) @(negedge clk);
    if (!stopped) begin
      fail("not stopped");
    end
    read_headers(headers);
    expect_written(headers, 45, 14, 1'b0);
    expect_written(headers, 45, 15, 1'b1);
    expect_written(headers, 45, 45, 1'b1);

    // a release unfreezes the writer on the edge that takes it
    wait_start(50);
    repeat (128) @(negedge clk);
    pulse_release_checked();
    wait_start(53);
    if (stopped || cmd_pending) begin
      fail($sformatf("after the release: stopped %0d cmd_pending %0d", stopped, cmd_pending));
    end
    end_case();
  endtask

  // An idle partition numbers from the syncs. After frame 40 its samples stop
  // for more than a lap while antenna 0 goes on, and its slots age by the
  // groups of the synced numbers. Disabled and stopped a lap on, it
  // holds none of the old frames as written, and its first frame after the
  // idle time takes antenna 0's number.
  task automatic case_idle_ageing();
    logic [63:0] headers[32];
    logic [31:0] number;

    begin_case("slots of an idle partition age by the syncs");
    reset_partition();
    start_numbered(32'h0000_0001);
    wait_start(40);
    wait_start(41);
    source_on = 1'b0;
    number = 32'h0003_0000 + 32'd42;
    repeat (260) begin
      repeat (254) @(negedge clk);
      send_sync(number);
      number++;
    end
    cfg_write(0, 32'h0000_0000);
    deliver_stop(8'd40);
    repeat (20) @(negedge clk);
    read_headers(headers);
    for (int seq = 9; seq <= 40; seq++) begin
      expect_written(headers, 40, seq, 1'b0);
    end
    cfg_write(0, 32'h0000_0001);
    repeat (100) @(negedge clk);
    send_sync(number);
    source_count = 0;
    source_on = 1'b1;
    do begin
      @(posedge clk);
    end while (!frame_start);
    if (frame_seq != number[7:0]) begin
      fail($sformatf("first frame after the idle time numbered %0d, antenna 0 at %0d", frame_seq, number[7:0]));
    end
    end_case();
  endtask

  // SEQUENCE
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    load_coefficients();
    load_masks();

    case_release_disabled();
    case_restart_disabled();
    case_release_idle();
    case_enable_dropped();
    case_restart_after_24();
    case_dropped_after_stop();
    case_late_stop();
    case_four_quick_starts();
    case_enable_four_dropped();
    case_stop_after_skip();
    case_disabled_at_freeze();
    case_idle_ageing();

    if (takes_seen == 0) begin
      fail("no command was taken by a stopped writer, so the take check saw nothing");
    end

    if (errors == 0) begin
      $display("PASS tb_antenna_capture");
    end else begin
      $display("FAIL tb_antenna_capture: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40000000;
    $display("FAIL tb_antenna_capture: timeout");
    $finish;
  end

endmodule
