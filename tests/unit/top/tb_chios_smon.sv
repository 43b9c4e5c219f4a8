// Unit bench of the top logic with behavioural partition stand-ins.
`timescale 1ps / 1ps

module tb;

  import standin_pkg::*;

  localparam int CLK_HALF = 444;
  localparam int PCLK_HALF = 2500;
  localparam int FRAME_VALID = 256;
  localparam int FRAME_IDLE = 4;

  // REGISTER ADDRESSES
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] POST_TRIGGER = 12'h008;
  localparam logic [11:0] COMMAND = 12'h00C;
  localparam logic [11:0] READOUT = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] IRQ_STATUS = 12'h018;
  localparam logic [11:0] IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] FRAME_COUNT = 12'h020;
  localparam logic [11:0] TRIGGER_FRAME = 12'h024;
  localparam logic [11:0] STOP_FRAME = 12'h028;
  localparam logic [11:0] TRIGGER_SOURCE = 12'h02C;
  localparam logic [11:0] ERROR_DETAIL = 12'h030;
  localparam logic [11:0] FREEZE_LATENCY = 12'h034;
  localparam logic [11:0] COEF_LO = 12'h040;
  localparam logic [11:0] COEF_HI = 12'h044;
  localparam logic [11:0] COEF_WRITE = 12'h048;
  localparam logic [11:0] MASK_DATA = 12'h050;
  localparam logic [11:0] MASK_WRITE = 12'h054;

  // DUT
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [7:0]  rx_valid = 8'd0;
  logic [7:0]  rx_sof = 8'd0;
  logic [63:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tready = 1'b1;
  logic        axis_tlast;
  logic        axis_tuser;
  logic        trig_in = 1'b0;
  logic        trig_out;
  logic [11:0] apb_paddr = 12'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [3:0]  apb_pstrb = 4'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [17:0] scan_out;

  chios_smon dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .rx0_i (12'd0), .rx0_q (12'd0), .rx0_valid (rx_valid[0]), .rx0_sof (rx_sof[0]),
    .rx1_i (12'd0), .rx1_q (12'd0), .rx1_valid (rx_valid[1]), .rx1_sof (rx_sof[1]),
    .rx2_i (12'd0), .rx2_q (12'd0), .rx2_valid (rx_valid[2]), .rx2_sof (rx_sof[2]),
    .rx3_i (12'd0), .rx3_q (12'd0), .rx3_valid (rx_valid[3]), .rx3_sof (rx_sof[3]),
    .rx4_i (12'd0), .rx4_q (12'd0), .rx4_valid (rx_valid[4]), .rx4_sof (rx_sof[4]),
    .rx5_i (12'd0), .rx5_q (12'd0), .rx5_valid (rx_valid[5]), .rx5_sof (rx_sof[5]),
    .rx6_i (12'd0), .rx6_q (12'd0), .rx6_valid (rx_valid[6]), .rx6_sof (rx_sof[6]),
    .rx7_i (12'd0), .rx7_q (12'd0), .rx7_valid (rx_valid[7]), .rx7_sof (rx_sof[7]),
    .axis_tdata (axis_tdata), .axis_tvalid (axis_tvalid), .axis_tready (axis_tready),
    .axis_tlast (axis_tlast), .axis_tuser (axis_tuser),
    .trig_in (trig_in), .trig_out (trig_out),
    .apb_paddr (apb_paddr), .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata), .apb_pstrb (apb_pstrb), .apb_prdata (apb_prdata), .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr), .irq (irq),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (18'd0), .scan_out (scan_out)
  );

  // CLOCKS
  always #(CLK_HALF) clk = !clk;
  always #(PCLK_HALF) pclk = !pclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CHECKS
  int passes;
  int failures;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // SAMPLE STREAMS
  // Each antenna sends frames of 256 valid samples and a short gap. A start delay sets the
  // skew, and extra idle cycles once move an antenna later without a misplaced frame start.
  // An extra start adds one misplaced frame start and keeps the stream in step, so the
  // antenna counts one frame ahead. A silent antenna sends nothing from its next frame on.
  bit stream_on;
  int position [8];
  int start_delay [8] = '{0, 1, 2, 3, 4, 2, 1, 0};
  int extra_idle [8];
  bit misplace [8];
  bit extra_start [8];
  bit silent [8];
  bit quiet [8];
  int misplace_at = 100;

  always @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      rx_valid[n] <= 1'b0;
      rx_sof[n] <= 1'b0;
      if (position[n] == 0) begin
        quiet[n] = silent[n];
      end
      if (!stream_on) begin
        position[n] = -start_delay[n];
      end else begin
        if (position[n] >= 0 && position[n] < FRAME_VALID && !quiet[n]) begin
          rx_valid[n] <= 1'b1;
          rx_sof[n] <= (position[n] == 0) || ((misplace[n] || extra_start[n]) && position[n] == misplace_at);
          if (extra_start[n] && position[n] == misplace_at) begin
            extra_start[n] = 1'b0;
          end
          if (misplace[n] && position[n] == misplace_at) begin
            misplace[n] = 1'b0;
            position[n] = 0;
          end
        end
        position[n]++;
        if (position[n] >= FRAME_VALID + FRAME_IDLE + extra_idle[n]) begin
          position[n] = 0;
          extra_idle[n] = 0;
        end
      end
    end
  end

  // TOP-LEVEL OBSERVATION
  longint reference_start_cycle;
  longint restart_issue_cycle;
  longint release_issue_cycle;
  longint restart_issue_gap;
  longint release_issue_gap;
  int     trig_out_pulses;
  longint trig_out_cycle;

  always @(posedge clk) begin
    if (dut.centre_frame_start[0]) begin
      reference_start_cycle <= cycle;
    end
    if (dut.cmd_restart) begin
      restart_issue_cycle <= cycle;
      restart_issue_gap <= cycle - reference_start_cycle;
    end
    if (dut.cmd_release) begin
      release_issue_cycle <= cycle;
      release_issue_gap <= cycle - reference_start_cycle;
    end
    if (trig_out) begin
      trig_out_pulses <= trig_out_pulses + 1;
      trig_out_cycle <= cycle;
    end
  end

  // COMMANDS IN THE STAND-INS
  // Counts cycles in which the top shows no restart or release pending while an enabled
  // stand-in has not yet taken a command.
  logic [7:0] standin_pending;
  bit         watch_pending;
  int         pending_overlap;

  assign standin_pending = {dut.u_ant7.cmd_pending, dut.u_ant6.cmd_pending, dut.u_ant5.cmd_pending,
                            dut.u_ant4.cmd_pending, dut.u_ant3.cmd_pending, dut.u_ant2.cmd_pending,
                            dut.u_ant1.cmd_pending, dut.u_ant0.cmd_pending};

  always @(posedge clk) begin
    if (watch_pending && !dut.restart_pending && !dut.release_pending
        && (standin_pending & dut.control[7:0]) != 8'd0) begin
      pending_overlap <= pending_overlap + 1;
    end
  end

  // FRAME NUMBERING
  // FRAME_COUNT and every frame number the top shows count from antenna 0's own count at
  // the frame that applied the last restart.
  function automatic logic [31:0] expected_base();
    return (restarts_applied[0] > 0) ? applied_restart_count[0] : 32'd0;
  endfunction

  // Cycles in which FRAME_SYNC meets a configuration write due on the bus
  int sync_collisions;

  always @(posedge clk) begin
    if (dut.u_config.state == 2'd1 && dut.u_config.sync_request) begin
      sync_collisions <= sync_collisions + 1;
    end
  end

  // STREAM SINK
  typedef struct packed {
    logic        user;
    logic        last;
    logic [63:0] data;
  } beat_t;

  beat_t beats [$];
  int    ready_percent = 100;
  int    ready_hold;

  always @(posedge clk) begin
    if (axis_tvalid && axis_tready) begin
      beats.push_back('{user: axis_tuser, last: axis_tlast, data: axis_tdata});
    end
    if (ready_hold > 0) begin
      ready_hold <= ready_hold - 1;
      axis_tready <= 1'b0;
    end else begin
      axis_tready <= ($urandom_range(99) < ready_percent);
    end
  end

  // APB MASTER
  // The master drives and samples at falling edges only, so nothing races the
  // registers that change at rising edges. Each access ends with an idle cycle.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                            output int waits);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = write ? strobe : 4'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready && waits < 20000) begin
      @(negedge pclk);
      waits++;
    end
    if (waits >= 20000) begin
      $error("APB access to %h hung", address);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe = 4'hF,
                           input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_access(1'b1, address, wdata, strobe, unused, error, waits);
    check(error == expect_error, $sformatf("write %h: PSLVERR %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    int waits;
    apb_access(1'b0, address, 32'd0, 4'd0, rdata, error, waits);
    check(error == expect_error, $sformatf("read %h: PSLVERR %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    apb_read(address, value);
    check((value & mask) == (expected & mask), $sformatf("read %h = %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int limit_us, input string what);
    logic [31:0] value;
    longint start;
    start = cycle;
    do begin
      apb_read(STATUS, value);
    end while (value[bit_index] != level && (cycle - start) < longint'(limit_us) * 1125);
    check(value[bit_index] == level, $sformatf("%s: STATUS[%0d] stayed %0d", what, bit_index, !level));
  endtask

  // Waits for a cycle well inside antenna 0's frame, away from frame starts.
  task automatic wait_mid_frame();
    do @(posedge clk); while (position[0] != 60);
  endtask

  // Waits for a cycle well inside the frame that FRAME_COUNT numbers as count.
  task automatic wait_frame_count(input logic [31:0] count);
    do @(posedge clk); while (dut.frame_count < count || position[0] != 60);
    check(dut.frame_count == count, $sformatf("FRAME_COUNT %0d, waited for %0d", dut.frame_count, count));
  endtask

  // An armed capture triggered by a stand-in hit, with the frame number in FRAME_COUNT's
  // numbering. The stand-in reports it in its own.
  task automatic hit_capture(input int antenna, input logic [31:0] count, input logic [7:0] seq,
                             input logic [31:0] expected, input int post);
    apb_write(COMMAND, 32'h2);
    wait_frame_count(count);
    trig_request_seq[antenna] = seq + 8'(expected_base());
    trig_request[antenna] = 1'b1;
    wait_clk(12);
    expect_read(TRIGGER_FRAME, expected);
    expect_read(STOP_FRAME, expected + 32'(post));
    apb_write(COMMAND, 32'h4);
    wait_status(5, 1'b0, 10, "release after the hit");
  endtask

  // READOUT CHECKS
  task automatic collect(input int count, input int limit_cycles);
    longint start;
    start = cycle;
    while (beats.size() < count && (cycle - start) < limit_cycles) begin
      @(posedge clk);
    end
    check(beats.size() == count, $sformatf("collected %0d beats, expected %0d", beats.size(), count));
  endtask

  task automatic check_spectrogram(input logic [7:0] mask, input logic [31:0] stop_frame, input int post);
    beat_t beat;
    int errors;
    errors = 0;
    for (int antenna = 0; antenna < 8; antenna++) begin
      if (mask[antenna]) begin
        for (int frame = 0; frame < 32; frame++) begin
          logic [63:0] header;
          header = 64'd0;
          header[31:0] = stop_frame - 32'd31 + 32'(frame);
          header[34:32] = 3'(antenna);
          header[40] = (frame >= 2);
          header[41] = frame[0];
          header[42] = (frame > 31 - post);
          header[43] = (frame == 31 - post);
          beat = beats.pop_front();
          if (!(beat.user && !beat.last && beat.data == header)) begin
            errors++;
            if (errors < 5) begin
              $display("  header antenna %0d frame %0d: user %0d last %0d data %h, expected %h",
                       antenna, frame, beat.user, beat.last, beat.data, header);
            end
          end
          for (int word = 1; word <= 32; word++) begin
            logic [63:0] expected;
            expected = {8'(antenna), 8'(frame), 8'(word), 8'hA5, 32'(frame * 33 + word)};
            beat = beats.pop_front();
            if (!(!beat.user && beat.last == (word == 32) && beat.data == expected)) begin
              errors++;
              if (errors < 5) begin
                $display("  data antenna %0d frame %0d word %0d: user %0d last %0d data %h, expected %h",
                         antenna, frame, word, beat.user, beat.last, beat.data, expected);
              end
            end
          end
        end
      end
    end
    check(errors == 0, $sformatf("spectrogram framing: %0d bad beats", errors));
    check(beats.size() == 0, "no beats beyond the spectrogram packets");
  endtask

  task automatic check_trace(input int antenna, input logic [31:0] count_after);
    beat_t beat;
    int errors;
    errors = 0;
    beat = beats.pop_front();
    if (!(beat.user && !beat.last && beat.data[39:36] == 4'd1 && beat.data[34:32] == 3'(antenna)
          && beat.data[31:0] == trace_first_seq[antenna] - expected_base() && beat.data[31:0] <= count_after
          && count_after - beat.data[31:0] < 32'd256 && beat.data[63:40] == 24'd0)) begin
      errors++;
      $display("  trace header: user %0d last %0d data %h (count %0d)", beat.user, beat.last, beat.data, count_after);
    end
    for (int word = 0; word < 128; word++) begin
      beat = beats.pop_front();
      if (!(!beat.user && !beat.last && beat.data == {16'(antenna), 16'(word), 32'hC0DE_0000 | 32'(word)})) begin
        errors++;
      end
    end
    beat = beats.pop_front();
    if (!(beat.user && beat.last && beat.data[39:36] == 4'd2 && beat.data[34:32] == 3'(antenna)
          && beat.data[31:0] == trace_last_seq[antenna] - expected_base()
          && count_after - beat.data[31:0] < 32'd256)) begin
      errors++;
      $display("  trace trailer: user %0d last %0d data %h", beat.user, beat.last, beat.data);
    end
    check(errors == 0, $sformatf("trace framing of antenna %0d: %0d bad beats", antenna, errors));
  endtask

  // WATCHDOG
  initial begin
    #(200_000_000);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // TEST SEQUENCE
  logic [31:0] value;
  logic [31:0] saved;
  bit          error;
  int          waits;
  longint      started;
  int          control_writes;
  logic [11:0] unmapped [6] = '{12'h038, 12'h03C, 12'h04C, 12'h058, 12'h100, 12'hFFC};

  initial begin
    for (int n = 0; n < 8; n++) begin
      cfg_delay[n] = 2;
      writer_delay[n] = 200;
    end

    // RESET
    $display("%0t ns  reset", $time / 1000);
    #(20_000);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // REGISTER MAP
    $display("%0t ns  register map", $time / 1000);
    expect_read(ID, 32'h534D_4F4E);
    expect_read(CONTROL, 32'd0);
    expect_read(STATUS, 32'h0000_FF00);
    apb_write(POST_TRIGGER, 32'hFFFF_FF32);
    expect_read(POST_TRIGGER, 32'h32);
    apb_write(POST_TRIGGER, 32'h0000_0011, 4'b0000);
    expect_read(POST_TRIGGER, 32'h32);
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'h1F);
    apb_write(COEF_LO, 32'h1111_2222);
    apb_write(COEF_LO, 32'hAABB_CCDD, 4'b1010);
    expect_read(COEF_LO, 32'hAA11_CC22);
    apb_write(COEF_HI, 32'h3333_4444);
    expect_read(COEF_HI, 32'h3333_4444);
    apb_write(MASK_DATA, 32'h8040_C020);
    expect_read(MASK_DATA, 32'h8040_C020);
    apb_write(FRAME_COUNT, 32'h1234_5678);
    expect_read(FRAME_COUNT, 32'd0);
    expect_read(COMMAND, 32'd0);
    expect_read(READOUT, 32'd0);
    expect_read(COEF_WRITE, 32'd0);
    expect_read(MASK_WRITE, 32'd0);
    expect_read(FREEZE_LATENCY, 32'd0);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      check(value == 32'd0, $sformatf("unmapped read %h returns %h", unmapped[i], value));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    check(cfg_writes[0] == 0, "no partition write before CONTROL");

    // POST-TRIGGER SHARE
    $display("%0t ns  post-trigger share", $time / 1000);
    begin
      int bad;
      bad = 0;
      for (int percent = 0; percent < 128; percent++) begin
        int frames;
        frames = (32 * ((percent > 100) ? 100 : percent)) / 100;
        if (frames > 31) begin
          frames = 31;
        end
        apb_write(POST_TRIGGER, 32'(percent));
        if (dut.post_count != 5'(frames)) begin
          bad++;
          $display("  POST_TRIGGER %0d gives %0d frames, expected %0d", percent, dut.post_count, frames);
        end
      end
      check(bad == 0, "post-trigger frames for 0 to 127 percent");
    end

    // CONTROL TO THE PARTITIONS
    $display("%0t ns  control to the partitions", $time / 1000);
    cfg_delay[6] = 60;
    started = cycle;
    apb_write(CONTROL, 32'h0003_A5FF);
    check(cycle - started > 60, $sformatf("CONTROL write waited for the slow partition (%0d cycles)", cycle - started));
    cfg_delay[6] = 2;
    expect_read(CONTROL, 32'h0003_A5FF);
    for (int n = 0; n < 8; n++) begin
      logic [31:0] expected;
      expected = {25'd0, 3'd3, 2'b00, 1'(8'hA5 >> n), 1'b1};
      check(cfg_register[n][0] == expected && cfg_count_by_addr[n][0] == 1,
            $sformatf("partition %0d CONTROL %h, expected %h", n, cfg_register[n][0], expected));
    end

    // COEFFICIENT AND MASK WRITES
    $display("%0t ns  coefficient and mask writes", $time / 1000);
    apb_write(COEF_WRITE, 32'hFFFF_FF5A);
    for (int n = 0; n < 8; n++) begin
      check(cfg_register[n][1] == 32'hAA11_CC22 && cfg_register[n][2] == 32'h3333_4444
            && cfg_register[n][3] == 32'h5A && cfg_count_by_addr[n][3] == 1,
            $sformatf("partition %0d coefficient write", n));
    end
    apb_write(MASK_WRITE, 32'h0000_8133);
    for (int n = 0; n < 8; n++) begin
      bit selected;
      selected = (n == 0) || (n == 7);
      check(cfg_count_by_addr[n][5] == (selected ? 1 : 0)
            && (!selected || (cfg_register[n][4] == 32'h8040_C020 && cfg_register[n][5] == 32'h33)),
            $sformatf("partition %0d mask write", n));
    end
    apb_write(MASK_WRITE, 32'h0000_0012);
    check(cfg_count_by_addr[1][5] == 0 && cfg_count_by_addr[0][5] == 1, "mask write with no antenna sends nothing");
    apb_write(CONTROL, 32'h0003_FFFF);

    // FRAMES
    $display("%0t ns  frames", $time / 1000);
    stream_on = 1'b1;
    wait_clk(8 * 260);
    wait_mid_frame();
    apb_read(FRAME_COUNT, value);
    check(value == current_count[0] && value >= 7, $sformatf("FRAME_COUNT %0d follows antenna 0 (%0d)", value, current_count[0]));
    expect_read(ERROR_DETAIL, 32'd0);
    expect_read(IRQ_STATUS, 32'd0);

    // CONFIGURATION WRITES AROUND FRAME_SYNC
    // Coefficient writes start at every point of antenna 0's frame, so some meet the sync.
    // Each partition must see every write once, in order, and a sync once a frame.
    $display("%0t ns  configuration writes around FRAME_SYNC", $time / 1000);
    begin
      logic [34:0] expected [$];
      int first [8];
      int syncs;
      int bad;
      for (int n = 0; n < 8; n++) begin
        first[n] = cfg_log[n].size();
      end
      syncs = syncs_seen[0];
      started = cycle;
      for (int k = 0; k < 64; k++) begin
        apb_write(COEF_LO, 32'hC0E0_0000 + 32'(k));
        apb_write(COEF_HI, 32'hC0E1_0000 + 32'(k));
        do @(posedge clk); while (position[0] != 96 + 2 * (k % 32));
        apb_write(COEF_WRITE, 32'(k));
        expected.push_back({3'd1, 32'hC0E0_0000 + 32'(k)});
        expected.push_back({3'd2, 32'hC0E1_0000 + 32'(k)});
        expected.push_back({3'd3, 32'(k)});
      end
      bad = 0;
      for (int n = 0; n < 8; n++) begin
        if (cfg_log[n].size() != first[n] + expected.size()) begin
          bad++;
        end else begin
          for (int i = 0; i < expected.size(); i++) begin
            bad += int'(cfg_log[n][first[n] + i] != expected[i]);
          end
        end
      end
      check(bad == 0, $sformatf("coefficient writes around FRAME_SYNC: %0d wrong", bad));
      check(sync_collisions > 0, $sformatf("FRAME_SYNC met a write due on the bus %0d times", sync_collisions));
      check(syncs_seen[0] - syncs >= int'((cycle - started) / 260) - 1,
            $sformatf("%0d syncs in %0d cycles", syncs_seen[0] - syncs, cycle - started));
      $display("  %0d syncs met a write due on the bus", sync_collisions);
    end
    apb_write(COEF_LO, 32'hAA11_CC22);
    apb_write(COEF_HI, 32'h3333_4444);

    // RESTART
    $display("%0t ns  restart", $time / 1000);
    apb_write(COMMAND, 32'h1);
    expect_read(STATUS, 32'h10, 32'h30);
    wait_status(4, 1'b0, 5, "restart");
    check(restart_issue_gap == 128, $sformatf("restart issued %0d cycles after the frame start", restart_issue_gap));
    begin
      bit same;
      same = 1'b1;
      for (int n = 1; n < 8; n++) begin
        same &= (restart_seen[n] == restart_seen[0]) && (restarts_applied[n] == 1)
                && (applied_restart_count[n] == applied_restart_count[0]);
      end
      check(same && restarts_applied[0] == 1, "restart reached every partition in the same cycle and was applied once");
    end
    wait_clk(3 * 260);
    wait_mid_frame();
    apb_read(FRAME_COUNT, value);
    begin
      bit same;
      same = 1'b1;
      for (int n = 1; n < 8; n++) begin
        same &= (current_count[n] == current_count[0]);
      end
      check(same && value == current_count[0] - applied_restart_count[0] && value >= 2 && value <= 4,
            $sformatf("FRAME_COUNT %0d restarted with the partitions (count %0d, restart at %0d)", value,
                      current_count[0], applied_restart_count[0]));
      check(applied_restart_count[0][7:0] != 8'd0, "antenna 0's count at the restart has a low byte to convert");
    end

    // TRIGGER AND FREEZE
    $display("%0t ns  trigger and freeze", $time / 1000);
    apb_write(POST_TRIGGER, 32'd50);
    apb_write(COMMAND, 32'h2);
    expect_read(STATUS, 32'h1, 32'h7);
    wait_mid_frame();
    begin
      logic [7:0]  seq;
      logic [31:0] count;
      logic [31:0] expected_trigger;
      seq = current_seq[5] - 8'd1;
      count = dut.frame_count;
      expected_trigger = count - 32'((count[7:0] - (seq - 8'(expected_base()))) & 8'hFF);
      trig_request_seq[5] = seq;
      trig_request[5] = 1'b1;
      wait_clk(12);
      for (int n = 0; n < 8; n++) begin
        check(stop_taken[n] - trig_raised[5] == 4,
              $sformatf("freeze register of partition %0d at %0d cycles", n, stop_taken[n] - trig_raised[5]));
      end
      check(trig_out_pulses == 1, "trig_out pulsed once");
      for (int n = 0; n < 8; n++) begin
        check(stop_seq_seen[n] == 8'(expected_trigger + 32'd16 + expected_base()),
              $sformatf("stop frame %h broadcast to partition %0d in its own numbering", stop_seq_seen[n], n));
      end
      expect_read(FREEZE_LATENCY, 32'd4);
      expect_read(TRIGGER_SOURCE, 32'h20);
      expect_read(TRIGGER_FRAME, expected_trigger);
      expect_read(STOP_FRAME, expected_trigger + 32'd16);
      expect_read(STATUS, 32'h2, 32'h7);
      saved = expected_trigger + 32'd16;
    end
    apb_write(COMMAND, 32'h2);
    expect_read(STATUS, 32'h2, 32'h7);
    wait_status(2, 1'b1, 30, "freeze");
    expect_read(STATUS, 32'h0000_FF04, 32'h0000_FF07);
    expect_read(IRQ_STATUS, 32'h1);
    wait_clk(20);
    check(irq == 1'b1, "irq follows the frozen status");
    apb_write(IRQ_STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h0);
    wait_clk(20);
    check(irq == 1'b0, "irq falls after the clear");

    // SPECTROGRAM READOUT
    $display("%0t ns  spectrogram readout", $time / 1000);
    ready_percent = 60;
    readout_latency = 6;
    apb_write(READOUT, 32'h0000_00A5);
    ready_hold = 300;
    expect_read(STATUS, 32'h8, 32'h8);
    apb_write(READOUT, 32'h0000_0001);
    expect_read(IRQ_STATUS, 32'h10, 32'h10);
    collect(4 * 1056, 40000);
    wait_status(3, 1'b0, 5, "readout end");
    expect_read(IRQ_STATUS, 32'h12);
    check_spectrogram(8'hA5, saved, 16);
    check(readout_errors == 0, "no stand-in readout errors");
    apb_write(IRQ_STATUS, 32'h1F);

    // FULL-RATE READOUT
    $display("%0t ns  full-rate readout", $time / 1000);
    ready_percent = 100;
    readout_latency = 4;
    started = cycle;
    apb_write(READOUT, 32'h0000_0080);
    collect(1056, 5000);
    check(cycle - started < 1056 + 80, $sformatf("one spectrogram in %0d cycles", cycle - started));
    $display("  one spectrogram of 1056 beats in %0d cycles from the READOUT write", cycle - started);
    check_spectrogram(8'h80, saved, 16);
    wait_status(3, 1'b0, 5, "readout end");

    // RELEASE
    $display("%0t ns  release", $time / 1000);
    apb_write(COMMAND, 32'h4);
    expect_read(STATUS, 32'h20, 32'h20);
    wait_status(5, 1'b0, 10, "release");
    check(release_issue_gap == 128, $sformatf("release issued %0d cycles after the frame start", release_issue_gap));
    expect_read(STATUS, 32'h0, 32'h0000_FF3F);
    apb_write(IRQ_STATUS, 32'h1F);
    apb_write(READOUT, 32'h0000_0001);
    expect_read(IRQ_STATUS, 32'h10);
    apb_write(IRQ_STATUS, 32'h1F);

    // TRACE READOUT
    $display("%0t ns  trace readout", $time / 1000);
    apb_write(READOUT, 32'h0000_0102);
    collect(130, 4000);
    wait_status(3, 1'b0, 5, "trace end");
    apb_read(FRAME_COUNT, value);
    check_trace(1, value);
    expect_read(IRQ_STATUS, 32'h2);
    apb_write(IRQ_STATUS, 32'h1F);

    // EXTERNAL TRIGGER
    $display("%0t ns  external trigger", $time / 1000);
    apb_write(POST_TRIGGER, 32'd0);
    apb_write(COMMAND, 32'h2);
    wait_mid_frame();
    saved = dut.frame_count;
    trig_in <= 1'b1;
    wait_clk(3);
    trig_in <= 1'b0;
    wait_clk(12);
    check(trig_out_pulses == 2, "trig_out pulsed for the external trigger");
    expect_read(TRIGGER_SOURCE, 32'h100);
    expect_read(TRIGGER_FRAME, saved);
    expect_read(STOP_FRAME, saved);
    expect_read(FREEZE_LATENCY, 32'd4);
    wait_status(2, 1'b1, 5, "freeze on trig_in");
    apb_write(COMMAND, 32'h4);
    wait_status(5, 1'b0, 10, "release");

    // SIMULTANEOUS HITS
    $display("%0t ns  simultaneous hits", $time / 1000);
    apb_write(POST_TRIGGER, 32'd100);
    apb_write(COMMAND, 32'h2);
    wait_mid_frame();
    begin
      logic [31:0] count;
      count = dut.frame_count;
      trig_request_seq[6] = current_seq[6] - 8'd2;
      trig_request_seq[3] = current_seq[3] - 8'd1;
      trig_request[6] = 1'b1;
      trig_request[3] = 1'b1;
      wait_clk(12);
      expect_read(TRIGGER_SOURCE, 32'h48);
      expect_read(TRIGGER_FRAME, count - 32'd1);
      expect_read(STOP_FRAME, count + 32'd30);
    end
    apb_write(COMMAND, 32'h4);
    wait_status(5, 1'b0, 10, "release");
    wait_status(1, 1'b0, 10, "stop cancelled");

    // SOFTWARE TRIGGER WITH ARM
    $display("%0t ns  software trigger with arm", $time / 1000);
    apb_write(COMMAND, 32'hA);
    wait_clk(12);
    expect_read(TRIGGER_SOURCE, 32'h200);
    expect_read(STATUS, 32'h2, 32'h3);
    apb_write(COMMAND, 32'h4);
    wait_status(5, 1'b0, 10, "release");

    // TRIGGERS WHILE NOT ARMED
    $display("%0t ns  triggers while not armed", $time / 1000);
    trig_request_seq[2] = current_seq[2];
    trig_request[2] = 1'b1;
    apb_write(COMMAND, 32'h8);
    wait_clk(12);
    expect_read(STATUS, 32'h0, 32'h7);
    check(trig_out_pulses == 4, $sformatf("no trig_out while disarmed (%0d pulses)", trig_out_pulses));

    // ALIGNMENT
    $display("%0t ns  alignment", $time / 1000);
    apb_write(IRQ_STATUS, 32'h1F);
    extra_idle[4] = 3;
    wait_clk(2 * 260);
    expect_read(ERROR_DETAIL, 32'h1000);
    expect_read(IRQ_STATUS, 32'h4, 32'h0C);
    apb_write(CONTROL, 32'h0003_EFEF);
    apb_write(ERROR_DETAIL, 32'hFFFF);
    apb_write(IRQ_STATUS, 32'h1F);
    wait_clk(2 * 260);
    expect_read(ERROR_DETAIL, 32'h0);
    expect_read(IRQ_STATUS, 32'h0);

    // FRAME ERROR
    $display("%0t ns  frame error", $time / 1000);
    misplace[4] = 1'b1;
    wait_clk(2 * 260);
    expect_read(ERROR_DETAIL, 32'h0010, 32'h00FF);
    expect_read(IRQ_STATUS, 32'h8, 32'h8);
    apb_write(ERROR_DETAIL, 32'h00FF, 4'b0001);
    expect_read(ERROR_DETAIL, 32'h0, 32'h00FF);

    // RESTART ACROSS A CUT FRAME
    // Antenna 0 cuts a frame short after the restart went out, so the partitions apply
    // it one frame later, and FRAME_COUNT must restart there too.
    begin
      int applied;
      applied = restarts_applied[0];
      apb_write(COMMAND, 32'h1);
      do @(posedge clk); while (!dut.cmd_restart);
      misplace_at = 200;
      misplace[0] = 1'b1;
      do @(posedge clk); while (!dut.centre_frame_error[0]);
      wait_clk(20);
      expect_read(STATUS, 32'h10, 32'h10);
      apb_read(FRAME_COUNT, value);
      check(value == current_count[0] - expected_base() && value != 32'd0,
            $sformatf("FRAME_COUNT %0d not restarted at the cut frame (%0d)", value, current_count[0]));
      wait_status(4, 1'b0, 5, "restart across a cut frame");
      check(restarts_applied[0] == applied + 1 && restarts_applied[1] == applied + 1,
            "restart applied once, after the cut frame");
      wait_clk(2 * 260);
      wait_mid_frame();
      apb_read(FRAME_COUNT, value);
      check(value == current_count[0] - applied_restart_count[0] && value <= 3,
            $sformatf("FRAME_COUNT %0d restarted with antenna 0 (count %0d, restart at %0d)", value,
                      current_count[0], applied_restart_count[0]));
    end

    // RESTART WAITING FOR A SLOW WRITER
    // Antenna 4's writer takes the restart more than two frames after its input stage, so
    // restart pending must hold until then and a trigger meanwhile must be ignored.
    $display("%0t ns  restart waiting for a slow writer", $time / 1000);
    // The cut frame above left antenna 0 out of step, so every stream starts again.
    stream_on = 1'b0;
    wait_clk(300);
    stream_on = 1'b1;
    wait_clk(2 * 260);
    apb_write(CONTROL, 32'h0000_00FF);
    apb_write(POST_TRIGGER, 32'd0);
    apb_write(ERROR_DETAIL, 32'hFFFF);
    apb_write(IRQ_STATUS, 32'h1F);
    writer_delay[4] = 700;
    watch_pending = 1'b1;
    begin
      int applied;
      int pulses;
      applied = restarts_applied[0];
      pulses = trig_out_pulses;
      apb_write(COMMAND, 32'h1);
      do @(posedge clk); while (restarts_applied[0] == applied);
      wait_clk(300);
      check(standin_pending == 8'h10, $sformatf("only antenna 4 holds the restart (%b)", standin_pending));
      expect_read(STATUS, 32'h10, 32'h17);
      apb_write(COMMAND, 32'hA);
      wait_clk(12);
      check(trig_out_pulses == pulses, "software trigger ignored while antenna 4 has not taken the restart");
      wait_status(4, 1'b0, 5, "restart in a slow writer");
      check(standin_pending == 8'd0, $sformatf("restart pending ends after every stand-in took it (%b)", standin_pending));
      check(pending_overlap == 0, $sformatf("restart not pending for %0d cycles of a stand-in command", pending_overlap));
      expect_read(STATUS, 32'h1, 32'h37);
      apb_write(COMMAND, 32'h8);
      wait_clk(12);
      check(trig_out_pulses == pulses + 1, "the armed capture triggers after the restart");
      wait_status(2, 1'b1, 10, "freeze after the restart");
      apb_write(COMMAND, 32'h4);
      wait_status(5, 1'b0, 10, "release after the slow restart");
      check(pending_overlap == 0, $sformatf("release not pending for %0d cycles of a stand-in command", pending_overlap));
    end
    writer_delay[4] = 200;

    // RESTART WITH AN ENABLED ANTENNA IDLE
    // Idle antenna 3 keeps the restart pending while it is enabled, and only while it is.
    $display("%0t ns  restart with an enabled antenna idle", $time / 1000);
    silent[3] = 1'b1;
    wait_clk(2 * 260);
    begin
      int applied;
      int pulses;
      applied = restarts_applied[0];
      pulses = trig_out_pulses;
      apb_write(COMMAND, 32'h1);
      do @(posedge clk); while (restarts_applied[0] == applied);
      wait_clk(3 * 260);
      check(standin_pending == 8'h08, $sformatf("only idle antenna 3 holds the restart (%b)", standin_pending));
      expect_read(STATUS, 32'h10, 32'h17);
      apb_write(COMMAND, 32'hA);
      wait_clk(12);
      check(trig_out_pulses == pulses, "software trigger ignored while antenna 3 has no samples");
      apb_write(CONTROL, 32'h0000_00F7);
      wait_status(4, 1'b0, 2, "restart with the idle antenna disabled");
      check(standin_pending == 8'h08, $sformatf("disabled antenna 3 still holds the restart (%b)", standin_pending));
      apb_write(COMMAND, 32'h8);
      wait_clk(12);
      check(trig_out_pulses == pulses + 1, "trigger taken with idle antenna 3 disabled");
      wait_status(2, 1'b1, 10, "freeze without antenna 3");
      apb_write(COMMAND, 32'h4);
      wait_status(5, 1'b0, 10, "release without antenna 3");
      applied = restarts_applied[3];
      silent[3] = 1'b0;
      wait_clk(2 * 260);
      check(standin_pending == 8'd0 && restarts_applied[3] == applied + 1,
            "antenna 3 takes the restart at its first frame start");
      check(pending_overlap == 0, $sformatf("command not pending for %0d cycles of a stand-in command", pending_overlap));
    end
    watch_pending = 1'b0;
    apb_write(CONTROL, 32'h0000_00FF);
    apb_write(ERROR_DETAIL, 32'hFFFF);
    apb_write(IRQ_STATUS, 32'h1F);

    // COMMANDS HELD BY A DISABLED IDLE ANTENNA
    // Idle antenna 3 keeps what was issued while it was disabled. From its enable until it
    // takes the commands, each one it holds shows as pending and triggers are ignored.
    $display("%0t ns  commands held by a disabled idle antenna", $time / 1000);
    watch_pending = 1'b1;
    apb_write(CONTROL, 32'h0000_00F7);
    silent[3] = 1'b1;
    wait_clk(2 * 260);
    begin
      int applied;
      int pulses;
      pulses = trig_out_pulses;
      apb_write(COMMAND, 32'h1);
      wait_status(4, 1'b0, 5, "restart with idle antenna 3 disabled");
      check(standin_pending == 8'h08, $sformatf("disabled antenna 3 holds the restart (%b)", standin_pending));
      wait_clk(2 * 260);
      apb_write(CONTROL, 32'h0000_00FF);
      expect_read(STATUS, 32'h10, 32'h37);
      apb_write(COMMAND, 32'hA);
      wait_clk(3 * 260);
      check(trig_out_pulses == pulses, "software trigger ignored while enabled antenna 3 holds the restart");
      expect_read(STATUS, 32'h11, 32'h37);
      applied = restarts_applied[3];
      silent[3] = 1'b0;
      wait_status(4, 1'b0, 5, "restart taken by antenna 3");
      check(restarts_applied[3] == applied + 1, "antenna 3 applies the restart at its first frame start");
      apb_write(COMMAND, 32'h8);
      wait_clk(12);
      check(trig_out_pulses == pulses + 1, "the armed capture triggers once antenna 3 took the restart");
      wait_status(2, 1'b1, 10, "freeze after antenna 3 took the restart");
      apb_write(COMMAND, 32'h4);
      wait_status(5, 1'b0, 10, "release after antenna 3 took the restart");

      // A restart and then a release while disabled: both show.
      apb_write(CONTROL, 32'h0000_00F7);
      silent[3] = 1'b1;
      wait_clk(2 * 260);
      apb_write(COMMAND, 32'h1);
      wait_status(4, 1'b0, 5, "restart before the release");
      apb_write(COMMAND, 32'h4);
      wait_status(5, 1'b0, 5, "release after the restart");
      check(standin_pending == 8'h08, $sformatf("disabled antenna 3 holds both commands (%b)", standin_pending));
      apb_write(CONTROL, 32'h0000_00FF);
      expect_read(STATUS, 32'h30, 32'h37);
      silent[3] = 1'b0;
      wait_status(4, 1'b0, 5, "restart and release taken by antenna 3");
      expect_read(STATUS, 32'h0, 32'h37);

      // A restart taken while disabled, then a release held: only the release shows.
      apb_write(CONTROL, 32'h0000_00F7);
      apb_write(COMMAND, 32'h1);
      wait_status(4, 1'b0, 5, "restart taken by disabled antenna 3");
      silent[3] = 1'b1;
      wait_clk(2 * 260);
      check(standin_pending == 8'h00, $sformatf("no stand-in holds the restart (%b)", standin_pending));
      apb_write(COMMAND, 32'h4);
      wait_status(5, 1'b0, 5, "release with idle antenna 3 disabled");
      check(standin_pending == 8'h08, $sformatf("disabled antenna 3 holds the release (%b)", standin_pending));
      apb_write(CONTROL, 32'h0000_00FF);
      expect_read(STATUS, 32'h20, 32'h37);
      silent[3] = 1'b0;
      wait_status(5, 1'b0, 5, "release taken by antenna 3");
      check(pending_overlap == 0, $sformatf("command not pending for %0d cycles of a stand-in command", pending_overlap));
    end
    watch_pending = 1'b0;
    apb_write(ERROR_DETAIL, 32'hFFFF);
    apb_write(IRQ_STATUS, 32'h1F);

    // TRIGGER WHILE EVERY ANTENNA IS DISABLED
    $display("%0t ns  trigger while every antenna is disabled", $time / 1000);
    apb_write(CONTROL, 32'h0000_0000);
    apb_write(POST_TRIGGER, 32'd20);
    begin
      longint taken [8];
      logic [31:0] latency;
      logic [31:0] count;
      int pulses;
      bit untouched;
      taken = stop_taken;
      pulses = trig_out_pulses;
      apb_read(FREEZE_LATENCY, latency);
      wait_mid_frame();
      count = dut.frame_count;
      apb_write(COMMAND, 32'hA);
      wait_clk(12);
      check(trig_out_pulses == pulses + 1, "trig_out pulses with every antenna disabled");
      untouched = 1'b1;
      for (int n = 0; n < 8; n++) begin
        untouched &= (stop_taken[n] == taken[n]);
      end
      check(untouched, "no freeze register takes a stop while every antenna is disabled");
      expect_read(FREEZE_LATENCY, latency);
      expect_read(TRIGGER_FRAME, count);
      expect_read(STOP_FRAME, count + 32'd6);
      expect_read(STATUS, 32'h0000_FF00, 32'h0000_FF07);
      apb_write(IRQ_STATUS, 32'h1F);
      apb_write(READOUT, 32'h0000_00FF);
      wait_clk(4);
      expect_read(IRQ_STATUS, 32'h0000_0010, 32'h0000_0013);
      apb_write(IRQ_STATUS, 32'h1F);
      apb_write(CONTROL, 32'h0000_0030);
      apb_write(POST_TRIGGER, 32'd50);
      wait_mid_frame();
      count = dut.frame_count;
      apb_write(COMMAND, 32'hA);
      wait_clk(12);
      expect_read(STATUS, 32'h0000_CF02, 32'h0000_FF07);
      expect_read(STOP_FRAME, count + 32'd16);
      wait_status(2, 1'b1, 30, "freeze of antennas 4 and 5");
      apb_read(FRAME_COUNT, value);
      check(value == count + 32'd17, $sformatf("antennas 4 and 5 froze after frame %0d (FRAME_COUNT %0d)", count + 16, value));
      apb_write(COMMAND, 32'h4);
      wait_status(5, 1'b0, 10, "release of antennas 4 and 5");
    end

    // FRAME NUMBERS AROUND FRAME_COUNT
    // A partition's number is taken as the frame nearest FRAME_COUNT, ahead of it or behind.
    $display("%0t ns  frame numbers around FRAME_COUNT", $time / 1000);
    apb_write(CONTROL, 32'h0000_FFFF);
    apb_write(COMMAND, 32'h1);
    wait_status(4, 1'b0, 5, "restart before the frame numbers");
    apb_write(POST_TRIGGER, 32'd0);
    hit_capture(1, 32'd49, 8'd51, 32'd51, 0);
    hit_capture(2, 32'd55, 8'd47, 32'd47, 0);
    apb_write(POST_TRIGGER, 32'd50);
    hit_capture(1, 32'd255, 8'h01, 32'h101, 16);
    hit_capture(6, 32'd261, 8'hFF, 32'hFF, 16);

    // TRACE OF AN ANTENNA ONE FRAME AHEAD
    $display("%0t ns  trace of an antenna one frame ahead", $time / 1000);
    extra_start[1] = 1'b1;
    wait_frame_count(dut.frame_count + 32'd2);
    check(current_seq[1] == current_seq[0] + 8'd1, $sformatf("antenna 1 at frame %0d, antenna 0 at %0d", current_seq[1], current_seq[0]));
    begin
      beat_t beat;
      logic [31:0] count;
      logic [31:0] header;
      apb_write(READOUT, 32'h0000_0102);
      collect(130, 4000);
      wait_status(3, 1'b0, 5, "trace end");
      count = dut.frame_count;
      beat = beats.pop_front();
      header = beat.data[31:0];
      check(beat.user && header == trace_first_seq[1] - expected_base() && header - count <= 32'd1,
            $sformatf("trace header of the antenna ahead: frame %h (FRAME_COUNT %h)", header, count));
      for (int word = 0; word < 128; word++) begin
        void'(beats.pop_front());
      end
      beat = beats.pop_front();
      check(beat.user && beat.last && beat.data[31:0] == trace_last_seq[1] - expected_base()
            && beat.data[31:0] - header <= 32'd1,
            $sformatf("trace trailer of the antenna ahead: frame %h (header %h)", beat.data[31:0], header));
    end
    apb_write(ERROR_DETAIL, 32'hFFFF);
    apb_write(IRQ_STATUS, 32'h1F);
    apb_write(COMMAND, 32'h1);
    wait_status(4, 1'b0, 5, "restart after the antenna ahead");

    // TRACE OF AN ANTENNA WITHOUT SAMPLES
    // Antenna 1's frame stays the one of its last frame start, however far FRAME_COUNT
    // runs past it. When its samples return it numbers its frames as antenna 0 does, and
    // a restart numbers the traces from 0 again.
    $display("%0t ns  trace of an antenna without samples", $time / 1000);
    apb_write(CONTROL, 32'h0000_00FF);
    begin
      beat_t beat;
      logic [31:0] count;
      logic [31:0] expected;
      silent[1] = 1'b1;
      wait_clk(2 * 260);
      wait_mid_frame();
      expected = current_count[1] - expected_base();
      wait_frame_count(dut.frame_count + 32'd150);
      apb_write(READOUT, 32'h0000_0103);
      collect(260, 8000);
      wait_status(3, 1'b0, 5, "trace end");
      count = dut.frame_count;
      for (int antenna = 0; antenna < 2; antenna++) begin
        logic [31:0] header;
        beat = beats.pop_front();
        header = beat.data[31:0];
        if (antenna == 0) begin
          check(beat.user && header == trace_first_seq[0] - expected_base() && count - header <= 32'd1,
                $sformatf("trace header of antenna 0: frame %h (FRAME_COUNT %h)", header, count));
        end else begin
          check(beat.user && header == expected,
                $sformatf("trace header of antenna 1 without samples: frame %h, expected %h (FRAME_COUNT %h)",
                          header, expected, count));
        end
        for (int word = 0; word < 128; word++) begin
          void'(beats.pop_front());
        end
        beat = beats.pop_front();
        if (antenna == 1) begin
          check(beat.user && beat.last && beat.data[31:0] == expected,
                $sformatf("trace trailer of antenna 1 without samples: frame %h, expected %h", beat.data[31:0], expected));
        end
      end
      silent[1] = 1'b0;
      wait_clk(2 * 260);
      wait_mid_frame();
      check(current_count[1] == current_count[0],
            $sformatf("antenna 1 back from 150 frames without samples at %0d, antenna 0 at %0d", current_count[1],
                      current_count[0]));
      apb_write(COMMAND, 32'h1);
      do @(posedge clk); while (!dut.u_frame.count_restart);
      wait_clk(20);
      apb_write(READOUT, 32'h0000_0101);
      collect(130, 4000);
      beat = beats.pop_front();
      check(beat.user && beat.data[31:0] == 32'd0 && trace_first_seq[0] == expected_base(),
            $sformatf("trace header in the frame of the restart: frame %h (FRAME_COUNT %h)", beat.data[31:0], dut.frame_count));
      beats.delete();
      wait_status(3, 1'b0, 5, "trace end");
      wait_status(4, 1'b0, 5, "restart after the antenna without samples");
    end
    apb_write(ERROR_DETAIL, 32'hFFFF);
    apb_write(IRQ_STATUS, 32'h1F);

    // MAIN RESET HELD: ACCESSES REFUSED AT ONCE
    $display("%0t ns  main reset held: accesses refused at once", $time / 1000);
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    apb_access(1'b0, ID, 32'd0, 4'd0, value, error, waits);
    check(error && value == 32'd0 && waits == 0, $sformatf("access in main reset: error %0d data %h waits %0d", error, value, waits));
    check(axis_tvalid == 1'b0, "no stream in reset");
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    expect_read(ID, 32'h534D_4F4E);
    expect_read(CONTROL, 32'd0);

    // SHORT MAIN RESET DURING A WAITING ACCESS
    $display("%0t ns  short main reset during a waiting access", $time / 1000);
    cfg_hold[3] = 1'b1;
    fork
      begin
        apb_access(1'b1, COEF_WRITE, 32'h7, 4'hF, value, error, waits);
      end
      begin
        #(60_000);
        rst_n = 1'b0;
        #(1_000);
        rst_n = 1'b1;
      end
    join
    check(error == 1'b1, "waiting access ends with PSLVERR after a 1 ns main reset");
    cfg_hold[3] = 1'b0;
    expect_read(ID, 32'h534D_4F4E);
    apb_write(IRQ_ENABLE, 32'h3);
    expect_read(IRQ_ENABLE, 32'h3);

    // SHORT MAIN RESET AT EACH PHASE OF A WRITE
    $display("%0t ns  short main reset at each phase of a write", $time / 1000);
    begin
      int late;
      int refused;
      late = 0;
      refused = 0;
      for (int offset = 0; offset < 64; offset++) begin
        fork
          begin
            apb_access(1'b1, IRQ_ENABLE, 32'h15, 4'hF, value, error, waits);
          end
          begin
            @(posedge pclk);
            #(offset * 500);
            rst_n = 1'b0;
            #(1_000);
            rst_n = 1'b1;
          end
        join
        refused += error;
        repeat (4) @(posedge pclk);
        apb_read(IRQ_ENABLE, value);
        if (value != 32'd0) begin
          late++;
          $display("  reset %0d ps into the write: IRQ_ENABLE %h after it", offset * 500, value);
        end
        apb_read(ID, value);
        if (value != 32'h534D_4F4E) begin
          late++;
        end
      end
      check(late == 0, "no write carried out after a main reset refused it");
      check(refused > 0 && refused < 64, $sformatf("reset sweep covers refused and completed writes (%0d refused)", refused));
      $display("  %0d of 64 writes refused by the reset pulse", refused);
    end

    // APB RESET ALONE DURING A WAITING WRITE
    $display("%0t ns  apb reset alone during a waiting write", $time / 1000);
    control_writes = cfg_count_by_addr[1][0];
    cfg_hold[1] = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = CONTROL;
    apb_pwdata = 32'h0000_00FF;
    apb_pstrb = 4'hF;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (6) @(negedge pclk);
    check(apb_pready == 1'b0, "CONTROL write waiting before the APB reset");
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(7_000);
    check(apb_pready == 1'b0, "PREADY low in APB reset");
    presetn = 1'b1;
    cfg_hold[1] = 1'b0;
    // The first cycle after presetn rises: the access waits for the reset to end.
    @(negedge pclk);
    apb_access(1'b0, CONTROL, 32'd0, 4'd0, value, error, waits);
    check(!error && value == 32'h0000_00FF, $sformatf("first access after APB reset: error %0d data %h", error, value));
    check(waits >= 2, $sformatf("first access after APB reset waited %0d cycles", waits));
    wait_clk(20);
    check(cfg_count_by_addr[1][0] == control_writes + 1,
          $sformatf("abandoned write carried out once (%0d)", cfg_count_by_addr[1][0] - control_writes));
    apb_write(POST_TRIGGER, 32'd20);
    expect_read(POST_TRIGGER, 32'd20);

    // APB RESET ALONE WHILE IDLE
    $display("%0t ns  apb reset alone while idle", $time / 1000);
    presetn = 1'b0;
    #(3_000);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    apb_access(1'b0, POST_TRIGGER, 32'd0, 4'd0, value, error, waits);
    check(!error && value == 32'd20, "access in the first cycle after an idle APB reset");

    $display("%0d passed, %0d failed", passes, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
