// Trigger combining, stop frame broadcast and freeze tracking at the spine centre.
module smon_trigger (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // CONFIGURATION AND COMMANDS
  input  logic [7:0]     enable,
  input  logic [7:0]     mask_enable,
  input  logic [4:0]     post_count,
  input  logic           arm,
  input  logic           software_trigger,
  input  logic           command_busy,      // restart or release not yet in effect
  input  logic           command_applied,
  input  logic [31:0]    frame_count,
  input  logic [7:0]     frame_base,        // low byte of antenna 0's own count at frame 0
  input  logic [7:0]     frame_raw,         // low byte of antenna 0's own count
  input  logic           trig_in_sample,

  // FROM THE PARTITIONS
  input  logic [7:0]     trig,
  input  logic [7:0][7:0] trig_seq,
  input  logic [7:0]     stop_armed,
  input  logic [7:0]     stopped,

  // STOP BROADCAST
  output logic           fired,             // to trig_out
  output logic           stop_valid,
  output logic [7:0]     stop_seq,

  // STATUS
  output logic           armed,
  output logic           stop_pending,
  output logic           frozen,
  output logic           frozen_event,
  output logic [31:0]    trigger_frame,
  output logic [31:0]    stop_frame,
  output logic [9:0]     trigger_source,
  output logic [3:0]     freeze_latency,
  output logic [4:0]     post_captured
);

  logic       external_level;
  logic       external_last;
  logic       external_rise;
  logic [7:0] hits;
  logic       arm_allowed;
  logic       armed_now;
  logic       fire;
  logic [7:0] first_seq;
  logic       capture_clk;

  // COMBINE
  assign external_rise = external_level && !external_last;
  assign hits = trig & enable & mask_enable;
  assign arm_allowed = !frozen && !stop_pending;
  assign armed_now = armed || (arm && arm_allowed);
  assign fire = armed_now && !command_busy && ((|hits) || external_rise || software_trigger);

  // The lowest antenna that hit gives the trigger frame, else the frame that antenna 0 is starting.
  // Both are in the partitions' own numbering, as the stop frame is broadcast.
  always_comb begin
    first_seq = frame_raw;
    for (int index = 7; index >= 0; index--) begin
      if (hits[index]) begin
        first_seq = trig_seq[index];
      end
    end
  end

  // ARM AND BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      external_level <= 1'b0;
      external_last <= 1'b0;
      armed <= 1'b0;
      fired <= 1'b0;
      stop_valid <= 1'b0;
    end else begin
      external_level <= trig_in_sample;
      external_last <= external_level;
      fired <= fire;
      // Only trig_out follows a trigger while every antenna is disabled.
      stop_valid <= fire && (enable != 8'd0);
      if (fire) begin
        armed <= 1'b0;
      end else if (arm && arm_allowed) begin
        armed <= 1'b1;
      end
    end
  end

  // TRIGGER RECORD
  // Loaded only by a trigger, or by reset, through its own clock gate.
  logic [31:0] count_snapshot;
  logic [7:0]  seq_low;

  smon_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fire || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      trigger_source <= 10'd0;
      post_captured <= 5'd0;
    end else begin
      trigger_source <= {software_trigger, external_rise, hits};
      post_captured <= post_count;
    end
  end

  always_ff @(posedge capture_clk) begin
    stop_seq <= first_seq + {3'd0, post_count};
    count_snapshot <= frame_count;
    seq_low <= first_seq;
  end

  // FULL SEQUENCE NUMBERS
  // The trigger's low byte, less that of the count at the last restart's frame 0, is the
  // low byte in FRAME_COUNT's numbering, and the trigger frame is the frame nearest the
  // snapshot of FRAME_COUNT that has it, because a partition's count can run ahead of
  // antenna 0's. Bits 8 and 7 of the 9-bit difference mark a wrap between them (10 ahead,
  // 01 behind). Both 32-bit values are worked out in the two cycles after the trigger.
  logic        snapshot_valid;
  logic        trigger_frame_valid;
  logic [7:0]  count_low;
  logic [1:0]  seq_wrap;
  logic [23:0] trigger_upper;

  assign count_low = seq_low - frame_base;
  assign seq_wrap = 2'(({1'b0, count_low} - {1'b0, count_snapshot[7:0]}) >> 7);

  always_comb begin
    case (seq_wrap)
      2'b10:   trigger_upper = count_snapshot[31:8] + 24'd1;
      2'b01:   trigger_upper = count_snapshot[31:8] - 24'd1;
      default: trigger_upper = count_snapshot[31:8];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_valid <= 1'b0;
      trigger_frame_valid <= 1'b0;
      trigger_frame <= 32'd0;
      stop_frame <= 32'd0;
    end else begin
      snapshot_valid <= fire;
      trigger_frame_valid <= snapshot_valid;
      if (snapshot_valid) begin
        trigger_frame <= {trigger_upper, count_low};
      end
      if (trigger_frame_valid) begin
        stop_frame <= trigger_frame + {27'd0, post_captured};
      end
    end
  end

  // FREEZE LATENCY
  // Counting starts at 1 in the cycle after the trigger reached the centre. The stop_armed
  // flags come back over as many registers as the trigger went out, so the count read when
  // the last one arrives is the trigger-register to freeze-register distance.
  logic       measuring;
  logic [7:0] waiting;
  logic [7:0] still_waiting;
  logic [3:0] latency_count;

  assign still_waiting = waiting & ~stop_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      waiting <= 8'd0;
      latency_count <= 4'd0;
      freeze_latency <= 4'd0;
    end else begin
      if (fire && enable != 8'd0) begin
        measuring <= 1'b1;
        waiting <= enable;
        latency_count <= 4'd1;
      end else if (measuring) begin
        waiting <= still_waiting;
        latency_count <= latency_count + 4'd1;
        if (still_waiting == 8'd0 || latency_count == 4'd15) begin
          measuring <= 1'b0;
          freeze_latency <= latency_count;
        end
      end
    end
  end

  assign stop_pending = measuring || ((stop_armed & enable) != 8'd0);

  // FROZEN
  // Disabled partitions always report stopped, so the buffers count as frozen only
  // after a stop was broadcast and until a restart or release takes effect. A trigger
  // while every antenna is disabled broadcasts none, so the partitions keep numbering
  // their slots from an older stop frame than STOP_FRAME, and no readout may start.
  logic capture_active;
  logic frozen_seen;

  assign frozen = capture_active && (&stopped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      frozen_seen <= 1'b0;
    end else begin
      if (fire && enable != 8'd0) begin
        capture_active <= 1'b1;
      end else if (command_applied) begin
        capture_active <= 1'b0;
      end
      frozen_seen <= frozen;
    end
  end

  assign frozen_event = frozen && !frozen_seen;

endmodule
