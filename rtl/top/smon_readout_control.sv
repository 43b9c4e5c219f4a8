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
  input  logic [31:0]     frame_base,    // antenna 0's own count at the last restart's frame 0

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

  // HEADER FILL
  logic        trigger_slot;
  logic        after_trigger;
  logic [31:0] trace_seq;
  logic [31:0] full_seq;
  logic        packet_last;
  logic [63:0] filled;

  assign trigger_slot = !rd_kind && (frame_index == ~post_captured);
  assign after_trigger = !rd_kind && (frame_index > ~post_captured);
  // A trace frame comes from the partition in its own 32-bit numbering, which a restart
  // leaves alone, and FRAME_COUNT's numbering starts at the restart's frame 0.
  assign trace_seq = collect_data[31:0] - frame_base;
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
