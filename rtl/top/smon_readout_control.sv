// Readout sequencer, credit issue and beat collection at the spine centre.
module smon_readout_control #(
  parameter int BUFFER_SPACE = 17   // FIFO entries and its head word
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // REQUEST
  input  logic            start,
  input  logic [7:0]      start_mask,
  input  logic            start_kind,
  input  logic [31:0]     stop_frame,
  input  logic [4:0]      post_captured,
  input  logic [31:0]     frame_count,
  input  logic            count_restart,
  input  logic [7:0]      enable,
  input  logic [7:0]      frame_start,

  // TO THE PARTITIONS
  output logic [7:0]      rd_start,
  output logic            rd_kind,
  output logic [7:0]      rd_credit,

  // FROM THE PARTITIONS
  input  logic [7:0]      rd_valid,
  input  logic [7:0][63:0] rd_data,
  input  logic [7:0]      rd_header,
  input  logic [7:0]      rd_last,

  // TO THE OUTPUT FIFO
  output logic            beat_valid,
  output logic [66:0]     beat_data,     // {end of readout, user, last, data}
  input  logic            beat_taken,    // a word left the FIFO
  input  logic            stream_done,

  output logic            busy,
  output logic            done
);

  localparam logic [10:0] SPECTROGRAM_BEATS = 11'd1056;   // 32 x (header + 32 data)
  localparam logic [10:0] TRACE_BEATS = 11'd130;          // header, 128 words, trailer

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    STREAM,
    DRAIN
  } state_t;

  state_t      state;
  logic [7:0]  remaining;
  logic [2:0]  antenna;
  logic        last_antenna;
  logic [10:0] credits_left;
  logic [10:0] credits_next;
  logic        credits_open;
  logic [4:0]  space;
  logic [4:0]  space_next;
  logic        space_open;
  logic [2:0]  next_antenna;
  logic [7:0]  next_select;
  logic        grant;
  logic        collect_valid;
  logic [63:0] collect_data;
  logic        collect_header;
  logic        collect_last;
  logic        collect_clk;
  logic [31:0] header_seq;
  logic [4:0]  frame_index;
  logic [4:0]  beat_index;

  assign busy = (state != IDLE);

  // NEXT ANTENNA
  always_comb begin
    next_antenna = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (remaining[index]) begin
        next_antenna = 3'(index);
      end
    end
  end

  assign next_select = 8'd1 << next_antenna;

  // CREDITS
  // A credit is granted only for a free FIFO place, counting every beat still on its way,
  // so the FIFO cannot overflow whatever the partitions' latency.
  assign grant = (state == STREAM) && credits_open && space_open;
  assign space_next = space - 5'(grant) + 5'(beat_taken);
  assign credits_next = (state == OPEN) ? (rd_kind ? TRACE_BEATS : SPECTROGRAM_BEATS)
                                        : credits_left - 11'(grant);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= 8'd0;
      antenna <= 3'd0;
      last_antenna <= 1'b0;
      credits_left <= 11'd0;
      credits_open <= 1'b0;
      space <= 5'(BUFFER_SPACE);
      space_open <= 1'b1;
      rd_start <= 8'd0;
      rd_credit <= 8'd0;
      rd_kind <= 1'b0;
      done <= 1'b0;
    end else begin
      rd_start <= 8'd0;
      rd_credit <= grant ? (8'd1 << antenna) : 8'd0;
      space <= space_next;
      space_open <= (space_next != 5'd0);
      credits_left <= credits_next;
      credits_open <= (credits_next != 11'd0);
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            remaining <= start_mask;
            rd_kind <= start_kind;
            if (start_mask == 8'd0) begin
              done <= 1'b1;
            end else begin
              state <= OPEN;
            end
          end
        end

        OPEN: begin
          antenna <= next_antenna;
          rd_start <= next_select;
          remaining <= remaining & ~next_select;
          last_antenna <= ((remaining & ~next_select) == 8'd0);
          state <= STREAM;
        end

        STREAM: begin
          if (collect_valid && collect_last) begin
            state <= last_antenna ? DRAIN : OPEN;
          end
        end

        DRAIN: begin
          if (stream_done) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COLLECTION
  // One partition sends at a time, so the beats of all eight are merged by their valid bits.
  // The collection and header registers are clocked only while a readout runs.
  logic [63:0] merged_data;
  logic        merged_header;
  logic        merged_last;

  always_comb begin
    merged_data = 64'd0;
    merged_header = 1'b0;
    merged_last = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (rd_valid[index]) begin
        merged_data = merged_data | rd_data[index];
        merged_header = merged_header | rd_header[index];
        merged_last = merged_last | rd_last[index];
      end
    end
  end

  smon_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect_data <= merged_data;
    collect_header <= merged_header;
    collect_last <= merged_last;
  end

  // FRAME RECORDS
  // A trace frame number comes from the statistics unit, which takes no frame while its
  // antenna is disabled or without samples, so FRAME_COUNT can run far past it. Each
  // antenna therefore keeps FRAME_COUNT from its own frame starts, but only from a start
  // that follows an enabled one. The pipeline holds its frames in flight while the
  // antenna is disabled, and the statistics unit takes them during the first frame after
  // the enable. A restart clears every record along with FRAME_COUNT.
  logic [7:0]       enabled_at_start;
  logic [7:0]       record_load;
  logic [7:0]       record_clk;
  logic [7:0][31:0] frame_record;

  assign record_load = count_restart ? 8'hFF : (frame_start & enable & enabled_at_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled_at_start <= 8'd0;
    end else begin
      enabled_at_start <= (enabled_at_start & ~frame_start) | (enable & frame_start);
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_record
    smon_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load[index] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (record_clk[index])
    );

    always_ff @(posedge record_clk[index]) begin
      if (!rst_n || count_restart) begin
        frame_record[index] <= 32'd0;
      end else begin
        frame_record[index] <= frame_count;
      end
    end
  end

  // HEADER FILL
  logic        trigger_slot;
  logic        after_trigger;
  logic [1:0]  seq_wrap;
  logic [23:0] trace_upper;
  logic [31:0] trace_seq;
  logic [31:0] full_seq;
  logic        packet_last;
  logic [63:0] filled;

  assign trigger_slot = !rd_kind && (frame_index == ~post_captured);
  assign after_trigger = !rd_kind && (frame_index > ~post_captured);
  // A trace frame is the frame nearest the antenna's record with the partition's low byte.
  // Bits 8 and 7 of the 9-bit difference mark a wrap between them (10 ahead, 01 behind).
  // The record is selected a cycle ahead to keep its multiplexer off the header path.
  logic [31:0] antenna_record;

  always_ff @(posedge collect_clk) begin
    antenna_record <= frame_record[antenna];
  end

  assign seq_wrap = 2'(({1'b0, collect_data[7:0]} - {1'b0, antenna_record[7:0]}) >> 7);

  always_comb begin
    case (seq_wrap)
      2'b10:   trace_upper = antenna_record[31:8] + 24'd1;
      2'b01:   trace_upper = antenna_record[31:8] - 24'd1;
      default: trace_upper = antenna_record[31:8];
    endcase
  end

  assign trace_seq = {trace_upper, collect_data[7:0]};
  assign full_seq = rd_kind ? trace_seq : header_seq;
  assign packet_last = rd_kind ? collect_last : (!collect_header && beat_index == 5'd31);
  assign filled = collect_header ? {20'd0, trigger_slot, after_trigger, collect_data[41:36], 1'b0, antenna, full_seq}
                                 : collect_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      collect_valid <= |rd_valid;
      beat_valid <= collect_valid;
    end
  end

  always_ff @(posedge collect_clk) begin
    if (state == OPEN) begin
      header_seq <= stop_frame - 32'd31;
      frame_index <= 5'd0;
    end else if (collect_valid && collect_header && !rd_kind) begin
      header_seq <= header_seq + 32'd1;
      frame_index <= frame_index + 5'd1;
    end

    if (collect_valid) begin
      beat_index <= collect_header ? 5'd0 : beat_index + 5'd1;
      beat_data <= {collect_last && last_antenna, collect_header, packet_last, filled};
    end
  end

endmodule
