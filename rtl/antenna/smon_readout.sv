// Readout of the frozen spectrogram or the traces as credited beats.
module smon_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wake,                   // rd_start or rd_credit at the partition port
  input  logic         rd_start,
  input  logic         rd_kind,
  input  logic         rd_credit,
  output logic         rd_valid,
  output logic [63:0]  rd_data,
  output logic         rd_header,
  output logic         rd_last,
  input  logic [7:0]   stop_frame,             // last stop frame received
  input  logic [31:0]  slot_written,
  input  logic [31:0]  slot_clean,
  input  logic [31:0][2:0] slot_lap,
  output logic         spectrogram_active,
  input  logic         spectrogram_ready,
  output logic         spectrogram_read_en,
  output logic [4:0]   spectrogram_read_slot,
  output logic [3:0]   spectrogram_read_word,
  input  logic [127:0] spectrogram_data_low,
  input  logic [127:0] spectrogram_data_high,
  output logic         trace_read_req,
  output logic [6:0]   trace_read_addr,
  input  logic         trace_read_grant,
  input  logic [31:0]  trace_read_seq,
  input  logic [63:0]  trace_word
);

  typedef enum logic [1:0] {
    IDLE,
    SPECTROGRAM,
    TRACE,
    TRAILER
  } state_t;

  typedef enum logic [2:0] {
    ITEM_HEADER,
    ITEM_LOW,
    ITEM_HIGH,
    ITEM_TRACE,
    ITEM_TRAILER
  } item_kind_t;

  // Beats travel as items through a three-stage delay that matches the
  // memory latency. Header fields ride along, memory data joins at the end.
  typedef struct packed {
    logic       valid;
    item_kind_t kind;
    logic       bank;
    logic       last;
    logic       header_type;   // 0 spectrogram, 1 trace header
    logic       written;
    logic       clean;
    logic [31:0] seq;          // spectrogram frames carry their low byte only
  } item_t;

  state_t state;
  item_t  delay1;
  item_t  delay2;
  item_t  delay3;
  logic   active;

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  assign active = (state != IDLE) | delay1.valid | delay2.valid | delay3.valid | rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= wake | active;
    end
  end

  smon_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CREDITS
  // An item is issued only against a credit, so every beat can leave as soon
  // as it reaches the end of the delay and no queue is needed.
  logic [10:0] credits;
  logic        space_one;
  logic        space_two;

  assign space_one = credits != 11'd0;
  assign space_two = credits > 11'd1;

  // SEQUENCER
  logic [4:0] frame_index;
  logic [3:0] word_index;
  logic [1:0] phase;             // 0 header, 1 low half, 2 high half
  logic [7:0] frame_seq;
  logic [6:0] trace_index;
  logic [31:0] trailer_seq;
  item_t      issue;
  item_t      issue_late;        // trace header, two cycles ahead of its data

  assign frame_seq             = stop_frame - 8'd31 + 8'(frame_index);
  assign spectrogram_active    = state == SPECTROGRAM;
  assign spectrogram_read_slot = 5'(frame_seq);
  assign spectrogram_read_word = word_index;
  assign spectrogram_read_en   = (state == SPECTROGRAM) & (phase == 2'd1) & space_one & spectrogram_ready;
  assign trace_read_req        = (state == TRACE) & ((trace_index == 7'd0) ? space_two : space_one);
  assign trace_read_addr       = trace_index;

  always_comb begin
    issue      = '0;
    issue_late = '0;
    case (state)
      SPECTROGRAM: begin
        if (phase == 2'd0) begin
          issue.valid   = space_one;
          issue.kind    = ITEM_HEADER;
          issue.written = slot_written[frame_seq[4:0]] & (slot_lap[frame_seq[4:0]] == frame_seq[7:5]);
          issue.clean   = slot_clean[frame_seq[4:0]];
          issue.seq     = {24'd0, frame_seq};
        end else if (phase == 2'd1) begin
          issue.valid = spectrogram_read_en;
          issue.kind  = ITEM_LOW;
          issue.bank  = frame_seq[4];
        end else begin
          issue.valid = space_one;
          issue.kind  = ITEM_HIGH;
          issue.bank  = frame_seq[4];
          issue.last  = (frame_index == 5'd31) & (word_index == 4'd15);
        end
      end
      TRACE: begin
        issue.valid = trace_read_grant;
        issue.kind  = ITEM_TRACE;
        if (trace_index == 7'd0) begin
          issue_late.valid       = trace_read_grant;
          issue_late.kind        = ITEM_HEADER;
          issue_late.header_type = 1'b1;
          issue_late.seq         = trace_read_seq;
        end
      end
      TRAILER: begin
        issue.valid = space_one;
        issue.kind  = ITEM_TRAILER;
        issue.last  = 1'b1;
        issue.seq   = trailer_seq;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      frame_index <= '0;
      word_index  <= '0;
      phase       <= '0;
      trace_index <= '0;
      trailer_seq <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (rd_start) begin
            state       <= rd_kind ? TRACE : SPECTROGRAM;
            frame_index <= '0;
            word_index  <= '0;
            phase       <= '0;
            trace_index <= '0;
          end
        end
        SPECTROGRAM: begin
          if (issue.valid) begin
            if (phase == 2'd2) begin
              phase      <= 2'd1;
              word_index <= word_index + 4'd1;
              if (word_index == 4'd15) begin
                phase       <= 2'd0;
                frame_index <= frame_index + 5'd1;
                if (frame_index == 5'd31) begin
                  state <= IDLE;
                end
              end
            end else begin
              phase <= phase + 2'd1;
            end
          end
        end
        TRACE: begin
          if (trace_read_grant) begin
            trace_index <= trace_index + 7'd1;
            if (trace_index == 7'd127) begin
              trailer_seq <= trace_read_seq;
              state       <= TRAILER;
            end
          end
        end
        TRAILER: begin
          if (issue.valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DELAY
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      delay1 <= '0;
      delay2 <= '0;
      delay3 <= '0;
    end else begin
      delay1 <= issue;
      delay2 <= issue_late.valid ? issue_late : delay1;
      delay3 <= delay2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 11'(rd_credit) - 11'(issue.valid) - 11'(issue_late.valid);
    end
  end

  // OUTPUT
  logic [63:0] beat_data;
  logic        beat_header;

  always_comb begin
    beat_header = 1'b0;
    case (delay3.kind)
      ITEM_HEADER: begin
        beat_header = 1'b1;
        beat_data   = {22'd0, delay3.clean, delay3.written, 3'd0, delay3.header_type, 4'd0, delay3.seq};
      end
      ITEM_TRAILER: begin
        beat_header = 1'b1;
        beat_data   = {22'd0, 2'b00, 4'd2, 4'd0, delay3.seq};
      end
      ITEM_LOW: begin
        beat_data = delay3.bank ? spectrogram_data_high[63:0] : spectrogram_data_low[63:0];
      end
      ITEM_HIGH: begin
        beat_data = delay3.bank ? spectrogram_data_high[127:64] : spectrogram_data_low[127:64];
      end
      default: begin
        beat_data = trace_word;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rd_valid  <= 1'b0;
      rd_header <= 1'b0;
      rd_last   <= 1'b0;
    end else begin
      rd_valid <= delay3.valid;
      if (delay3.valid) begin
        rd_header <= beat_header;
        rd_last   <= delay3.last;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (delay3.valid) begin
      rd_data <= beat_data;
    end
  end

endmodule
