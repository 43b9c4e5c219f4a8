// Behavioural stand-in for one antenna partition, for the top-level unit bench.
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

  import standin_pkg::*;

  int index;

  // The instance name u_antN gives the antenna number.
  initial begin
    string path;
    path = $sformatf("%m");
    index = -1;
    for (int place = 0; place + 5 < path.len(); place++) begin
      if (path.substr(place, place + 4) == "u_ant") begin
        index = path[place + 5] - "0";
      end
    end
    if (index < 0 || index > 7) begin
      $fatal(1, "stand-in cannot find its antenna number in %s", path);
    end
  end

  assign scan_out = 2'b00;

  // INPUT REGISTERS
  logic        reset_q;
  logic        rx_valid_q;
  logic        rx_sof_q;
  logic        cfg_valid_q;
  logic        cfg_select_q;
  logic [2:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        cmd_restart_q;
  logic        cmd_release_q;
  logic        rd_start_q;
  logic        rd_kind_q;
  logic        rd_credit_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
    rx_valid_q <= rx_valid;
    rx_sof_q <= rx_sof;
    cfg_valid_q <= cfg_valid;
    cfg_select_q <= cfg_select;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    cmd_restart_q <= cmd_restart;
    cmd_release_q <= cmd_release;
    rd_start_q <= rd_start;
    rd_kind_q <= rd_kind;
    rd_credit_q <= rd_credit;
  end

  // CONFIGURATION
  logic   enable;
  int     done_countdown;
  bit     done_waiting;

  always_ff @(posedge clk) begin
    cfg_done <= 1'b0;
    if (!reset_q) begin
      enable <= 1'b0;
      done_waiting <= 1'b0;
    end else begin
      // FRAME_SYNC gets no done pulse and leaves a waiting write alone.
      if (cfg_valid_q && cfg_select_q && cfg_addr_q == 3'd6) begin
        syncs_seen[index] <= syncs_seen[index] + 1;
        cfg_register[index][6] <= cfg_data_q;
        cfg_count_by_addr[index][6] <= cfg_count_by_addr[index][6] + 1;
      end
      if (cfg_valid_q && cfg_select_q && cfg_addr_q != 3'd6) begin
        cfg_writes[index] <= cfg_writes[index] + 1;
        cfg_last_addr[index] <= cfg_addr_q;
        cfg_register[index][cfg_addr_q] <= cfg_data_q;
        cfg_count_by_addr[index][cfg_addr_q] <= cfg_count_by_addr[index][cfg_addr_q] + 1;
        cfg_log[index].push_back({cfg_addr_q, cfg_data_q});
        if (cfg_addr_q == 3'd0) begin
          enable <= cfg_data_q[0];
        end
        done_waiting <= 1'b1;
        done_countdown <= cfg_delay[index];
      end else if (done_waiting && !cfg_hold[index]) begin
        if (done_countdown <= 0) begin
          cfg_done <= 1'b1;
          done_waiting <= 1'b0;
        end else begin
          done_countdown <= done_countdown - 1;
        end
      end
    end
  end

  // FRAMES, COMMANDS AND FREEZE
  logic [7:0] slot;
  logic       started;
  logic       restart_pending;
  logic       release_pending;
  logic       frozen;
  logic [7:0] stop_frame;
  logic        writer_waiting;   // command applied at a frame start, not yet taken by the writer
  int          writer_countdown;
  logic [31:0] count;
  logic [31:0] next_count;
  logic [31:0] sync_number;
  logic        sync_fresh;       // no frame start since the last sync
  logic        start_seen;       // a frame start since the last sync
  logic        sync_idle;        // the last whole sync period had no frame start
  logic        cut;
  logic        sync_now;

  // The number of the last sync is taken after a sync period without frame starts, or by
  // a restart, if no frame start came after that sync.
  assign cut = started && slot != 8'd0;
  assign next_count = (sync_fresh && (sync_idle || (restart_pending && !cut))) ? sync_number : count + 32'd1;
  assign sync_now = reset_q && cfg_valid_q && cfg_select_q && cfg_addr_q == 3'd6;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      sync_fresh <= 1'b0;
      start_seen <= 1'b0;
      sync_idle <= 1'b0;
    end else if (sync_now) begin
      sync_number <= cfg_data_q;
      sync_fresh <= 1'b1;
      start_seen <= 1'b0;
      sync_idle <= !(start_seen || (rx_valid_q && rx_sof_q));
    end else if (rx_valid_q && rx_sof_q) begin
      sync_fresh <= 1'b0;
      start_seen <= 1'b1;
      sync_idle <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    frame_start <= 1'b0;
    frame_error <= 1'b0;
    trig <= 1'b0;
    if (!reset_q) begin
      slot <= 8'd0;
      started <= 1'b0;
      frame_seq <= 8'd0;
      count <= 32'd0;
      restart_pending <= 1'b0;
      release_pending <= 1'b0;
      stop_armed <= 1'b0;
      frozen <= 1'b0;
      stopped <= 1'b1;
      cmd_pending <= 1'b0;
      writer_waiting <= 1'b0;
    end else begin
      stopped <= !enable || frozen;

      if (cmd_restart_q) begin
        restart_pending <= 1'b1;
        restart_seen[index] <= cycle;
      end
      if (cmd_release_q) begin
        release_pending <= 1'b1;
        release_seen[index] <= cycle;
      end
      if (cmd_restart_q || cmd_release_q) begin
        cmd_pending <= 1'b1;
      end

      // The writer takes the command once the applied frame reaches it, or at once while
      // disabled, and only then cancels the stop and the freeze.
      if (writer_waiting) begin
        if (!enable || writer_countdown <= 0) begin
          writer_waiting <= 1'b0;
          stop_armed <= 1'b0;
          frozen <= 1'b0;
          writer_taken[index] <= cycle + 1;
          if (!restart_pending && !release_pending && !cmd_restart_q && !cmd_release_q) begin
            cmd_pending <= 1'b0;
          end
        end else begin
          writer_countdown <= writer_countdown - 1;
        end
      end

      // the freeze input register itself drives stop_armed
      if (stop_valid) begin
        stop_armed <= 1'b1;
        stop_frame <= stop_seq;
        stop_seq_seen[index] <= stop_seq;
        stop_taken[index] <= cycle + 1;
      end

      if (rx_valid_q) begin
        if (rx_sof_q) begin
          if (started && slot != 8'd0) begin
            frame_error <= 1'b1;
          end
          started <= 1'b1;
          slot <= 8'd1;
          frame_start <= 1'b1;
          count <= next_count;
          frame_seq <= next_count[7:0];
          current_seq[index] <= next_count[7:0];
          current_count[index] <= next_count;
          // a frame start that cuts a frame short leaves commands pending
          if ((restart_pending || release_pending) && !(started && slot != 8'd0)) begin
            if (restart_pending) begin
              applied_restart_count[index] <= next_count;
              restarts_applied[index] <= restarts_applied[index] + 1;
            end
            if (release_pending) begin
              releases_applied[index] <= releases_applied[index] + 1;
            end
            restart_pending <= 1'b0;
            release_pending <= 1'b0;
            writer_waiting <= 1'b1;
            writer_countdown <= writer_delay[index];
          end else if (stop_armed && frame_seq == stop_frame && !stop_valid) begin
            stop_armed <= 1'b0;
            frozen <= 1'b1;
          end
        end else if (started) begin
          slot <= slot + 8'd1;
        end
      end

      if (trig_request[index]) begin
        trig_request[index] <= 1'b0;
        trig <= 1'b1;
        trig_seq <= trig_request_seq[index];
        trig_raised[index] <= cycle + 1;
      end
    end
  end

  // READOUT
  longint due [$];
  int     beat;
  int     total;
  int     credits;
  bit     kind;

  function automatic logic [63:0] data_beat(int number);
    int frame;
    int word;
    if (kind) begin
      return {16'(index), 16'(number - 1), 32'hC0DE_0000 | 32'(number - 1)};
    end
    frame = number / 33;
    word = number % 33;
    return {8'(index), 8'(frame), 8'(word), 8'hA5, 32'(frame * 33 + word)};
  endfunction

  always_ff @(posedge clk) begin
    rd_valid <= 1'b0;
    rd_header <= 1'b0;
    rd_last <= 1'b0;
    if (!reset_q) begin
      due.delete();
      beat <= 0;
      total <= 0;
      credits <= 0;
    end else begin
      if (rd_start_q) begin
        if (!rd_kind_q && !stopped) begin
          $error("stand-in %0d: spectrogram readout while not stopped", index);
          readout_errors <= readout_errors + 1;
        end
        kind <= rd_kind_q;
        beat <= 0;
        credits <= 0;
        total <= rd_kind_q ? 130 : 1056;
      end
      if (rd_credit_q) begin
        if (credits >= total) begin
          $error("stand-in %0d: credit beyond the readout", index);
          readout_errors <= readout_errors + 1;
        end
        credits <= credits + 1;
        due.push_back(cycle + longint'(readout_latency));
      end
      if (due.size() != 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        rd_valid <= 1'b1;
        rd_last <= (beat == total - 1);
        beat <= beat + 1;
        if (kind) begin
          if (beat == 0 || beat == 129) begin
            rd_header <= 1'b1;
            rd_data <= {24'd0, (beat == 0) ? 4'd1 : 4'd2, 4'd0, count};
            if (beat == 0) begin
              trace_first_seq[index] <= count;
            end else begin
              trace_last_seq[index] <= count;
            end
          end else begin
            rd_data <= data_beat(beat);
          end
        end else if (beat % 33 == 0) begin
          rd_header <= 1'b1;
          rd_data <= {22'd0, 1'((beat / 33) % 2), 1'(beat / 33 >= 2), 4'd0, 28'd0, 8'(stop_frame - 8'd31 + 8'(beat / 33))};
        end else begin
          rd_data <= data_beat(beat);
        end
      end
    end
  end

endmodule
