// Frame counter, restart and release delivery, and frame alignment check.
module smon_frame_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        restart_request,
  input  logic        release_request,
  input  logic [7:0]  enable,
  input  logic        stop_pending,

  // FROM THE PARTITIONS
  input  logic [7:0]  frame_start,
  input  logic [7:0]  frame_seq,        // antenna 0
  input  logic        reference_error,  // antenna 0
  input  logic [7:0]  stopped,
  input  logic [7:0]  cmd_pending,      // command not yet taken by the writer

  // TO THE PARTITIONS
  output logic        cmd_restart,
  output logic        cmd_release,

  output logic [31:0] frame_count,
  output logic [31:0] frame_base,       // antenna 0's own count at the last restart's frame 0
  output logic [7:0]  frame_raw,        // low byte of antenna 0's own count
  output logic        sync_request,     // send FRAME_SYNC now
  output logic [31:0] sync_number,      // the number of antenna 0's next frame
  output logic        restart_pending,
  output logic        release_pending,
  output logic        command_busy,
  output logic        command_applied,
  output logic [7:0]  misaligned
);

  localparam logic [7:0] ISSUE_PHASE = 8'd127;   // command register set 128 cycles after the frame start
  localparam logic [7:0] APPLY_PHASE = 8'd132;   // command held in every partition by then
  localparam logic [3:0] ECHO_WAIT = 4'd10;      // settling lasts at least this long after the issue

  logic [7:0] phase;
  logic       reference_start;
  logic       restart_wanted;
  logic       release_wanted;
  logic       restart_sent;
  logic       release_sent;
  logic       restart_settling;
  logic       release_settling;
  logic       issue;
  logic       took_command;
  logic       apply;
  logic       settled;
  logic [3:0] since_issue;
  logic       echo_due;

  assign reference_start = frame_start[0];

  // FRAME PHASE
  // Counts cycles since antenna 0's last frame start and saturates, so nothing is
  // issued until antenna 0 is receiving.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 8'hFF;
    end else if (reference_start) begin
      phase <= 8'd1;
    end else if (phase != 8'hFF) begin
      phase <= phase + 8'd1;
    end
  end

  // COMMAND DELIVERY
  // A command goes out half a frame away from every frame start, so all partitions
  // within the alignment window apply it at the same frame.
  assign issue = (phase == ISSUE_PHASE) && !reference_start && !restart_sent && !release_sent
              && (restart_wanted || release_wanted);

  // A frame start that cuts a frame short leaves the command pending in the partitions,
  // and the top cannot tell it from a start that took the command but was misplaced
  // otherwise. A command is therefore taken as applied at a clean frame start. After a
  // misplaced start at count 0 that applies it, that is one frame late, which delays the
  // pending flag and FRAME_COUNT's return to 0 by a frame.
  assign took_command = !reference_error;
  assign apply = reference_start && (phase >= APPLY_PHASE) && (restart_sent || release_sent) && took_command;

  // Each writer takes the command when the applied frame's slot 0 reaches it, later in a
  // partition that postponed it, and in one without samples only at its first frame start.
  // cmd_pending is back at the centre 5 registers after the issue (command, spine port,
  // partition input, cmd_pending, spine port) and apply comes no sooner, so settling also
  // waits ECHO_WAIT cycles from the issue to keep a margin on that round trip.
  assign echo_due = (since_issue >= ECHO_WAIT);
  assign settled = echo_due && !stop_pending && ((stopped & enable) == 8'd0) && ((cmd_pending & enable) == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_wanted <= 1'b0;
      release_wanted <= 1'b0;
      restart_sent <= 1'b0;
      release_sent <= 1'b0;
      restart_settling <= 1'b0;
      release_settling <= 1'b0;
      cmd_restart <= 1'b0;
      cmd_release <= 1'b0;
      command_applied <= 1'b0;
      since_issue <= 4'hF;
    end else begin
      cmd_restart <= issue && restart_wanted;
      cmd_release <= issue && release_wanted;
      command_applied <= apply;

      if (issue) begin
        since_issue <= 4'd0;
      end else if (!echo_due) begin
        since_issue <= since_issue + 4'd1;
      end

      if (restart_request) begin
        restart_wanted <= 1'b1;
      end else if (issue) begin
        restart_wanted <= 1'b0;
      end
      if (release_request) begin
        release_wanted <= 1'b1;
      end else if (issue) begin
        release_wanted <= 1'b0;
      end

      if (issue) begin
        restart_sent <= restart_wanted;
        release_sent <= release_wanted;
      end else if (apply) begin
        restart_sent <= 1'b0;
        release_sent <= 1'b0;
      end

      // Settling ends once every enabled writer has taken the command.
      if (apply) begin
        restart_settling <= restart_sent;
        release_settling <= release_sent;
      end else if (settled) begin
        restart_settling <= 1'b0;
        release_settling <= 1'b0;
      end
    end
  end

  // COMMANDS HELD IN THE PARTITIONS
  // A partition without frame starts keeps a command until its next one, also while it
  // is disabled, and may hold a restart and a release together. The top therefore keeps a
  // flag per partition and command from the issue until that partition's cmd_pending
  // falls, and the flags of the enabled partitions count as pending after settling too.
  logic [7:0] restart_held;
  logic [7:0] release_held;
  logic [7:0] held_cleared;

  assign held_cleared = echo_due ? ~cmd_pending : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_held <= 8'd0;
      release_held <= 8'd0;
    end else if (issue) begin
      restart_held <= restart_held | {8{restart_wanted}};
      release_held <= release_held | {8{release_wanted}};
    end else begin
      restart_held <= restart_held & ~held_cleared;
      release_held <= release_held & ~held_cleared;
    end
  end

  assign restart_pending = restart_wanted || restart_sent || restart_settling
                        || ((restart_held & cmd_pending & enable) != 8'd0);
  assign release_pending = release_wanted || release_sent || release_settling
                        || ((release_held & cmd_pending & enable) != 8'd0);
  assign command_busy = restart_pending || release_pending;

  // FRAME COUNT
  // The partitions number their frames with their own counts, which a restart leaves alone.
  // The top follows antenna 0's count and keeps its value at the restart's frame 0, and
  // FRAME_COUNT is the difference, so that frames from before a restart are numbered down
  // from 0xFFFFFFFF wherever they are reported.
  logic        count_restart;
  logic [31:0] raw_count;
  logic [31:0] raw_next;

  assign count_restart = reference_start && apply && restart_sent;
  assign raw_next = {raw_count[31:8] + 24'(frame_seq < raw_count[7:0]), frame_seq};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_count <= 32'd0;
      frame_base <= 32'd0;
      frame_count <= 32'd0;
    end else if (reference_start) begin
      raw_count <= raw_next;
      if (count_restart) begin
        frame_base <= raw_next;
        frame_count <= 32'd0;
      end else begin
        frame_count <= raw_next - frame_base;
      end
    end
  end

  assign frame_raw = raw_count[7:0];

  // FRAME SYNC
  // Half a frame after antenna 0's frame start every partition is told the number of
  // antenna 0's next frame, at the same point as the commands.
  assign sync_request = (phase == ISSUE_PHASE) && !reference_start;
  assign sync_number = raw_count + 32'd1;

  // ALIGNMENT WINDOW
  // The window covers the first frame start and the four cycles after it. Frame starts
  // later in the same frame were already reported, so they open no window of their own.
  localparam logic [6:0] WINDOW_END = 7'd4;

  logic       tracking;
  logic [6:0] age;
  logic [7:0] seen;
  logic [7:0] starts;

  assign starts = frame_start & enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      age <= 7'd0;
      seen <= 8'd0;
      misaligned <= 8'd0;
    end else begin
      misaligned <= 8'd0;
      if (!tracking) begin
        if (starts != 8'd0) begin
          tracking <= 1'b1;
          age <= 7'd1;
          seen <= starts;
        end
      end else begin
        age <= age + 7'd1;
        if (age <= WINDOW_END) begin
          seen <= seen | starts;
        end
        if (age == WINDOW_END) begin
          misaligned <= enable & ~(seen | starts);
        end
        if (age == 7'h7F) begin
          tracking <= 1'b0;
        end
      end
    end
  end

endmodule
