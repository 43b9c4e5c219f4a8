// Four-tap weighted overlap-add over the current and three past frames.
module smon_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SAMPLE STREAM
  input  logic        in_valid,
  input  logic [7:0]  in_slot,
  input  logic [7:0]  in_seq,
  input  logic [2:0]  in_tag,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  // COEFFICIENT WRITES
  input  logic        coef_write_req,   // held with address and data until done
  input  logic [7:0]  coef_write_addr,
  input  logic [63:0] coef_write_data,
  output logic        coef_write_done,

  // WINDOW STREAM
  output logic        win_valid,
  output logic [7:0]  win_slot,
  output logic [7:0]  win_seq,
  output logic [2:0]  win_tag,
  output logic [19:0] win_i,
  output logic [19:0] win_q
);

  // CLOCK GATES
  // The memory side runs for two cycles after every valid sample and for a
  // coefficient write, so that every macro read lands in its buffer and the
  // wrappers' enables are low again before the clock stops.
  logic memory_busy;
  logic valid_delayed;
  logic write_issue;
  logic memory_clock;
  logic pipeline_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delayed <= 1'b0;
      memory_busy   <= 1'b0;
    end else begin
      valid_delayed <= in_valid;
      memory_busy   <= in_valid | valid_delayed | write_issue;
    end
  end

  smon_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (in_valid | memory_busy | coef_write_req | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (memory_clock)
  );

  smon_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clock)
  );

  // FRAME POINTER
  // Lane k of the history is macro (pointer + k) mod 3. Lane 0 holds the
  // oldest frame and takes the new pairs of the current frame.
  logic [1:0] write_pointer;
  logic [1:0] sample_pointer;
  logic       history_write;

  assign sample_pointer = (in_slot != 8'd0) ? write_pointer :
                          (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
  assign history_write  = in_valid & in_slot[0];

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
    end else begin
      write_pointer <= sample_pointer;
    end
  end

  // SAMPLE DELAY
  // Three held stages, so that a sample meets its macro words at the third
  // valid cycle after it arrived, which is no earlier than their read latency.
  logic [2:0]  delay_full;
  logic [7:0]  delay_slot    [3];
  logic [7:0]  delay_seq     [3];
  logic [2:0]  delay_tag     [3];
  logic [23:0] delay_sample  [3];
  logic [1:0]  delay_pointer [3];
  logic [2:0]  delay_pair_read;

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      delay_full <= 3'd0;
    end else begin
      delay_full <= {delay_full[1:0], 1'b1};
    end
  end

  // HISTORY READS
  // The history words of a pair are read at its even slot. The first pair of
  // a frame that starts misplaced is not read, because the frame guard never
  // sends that frame on. History reads are then at least two valid samples
  // apart, and one buffer entry holds every word in flight.
  logic misplaced_start;
  logic pair_read;
  logic history_read;

  assign misplaced_start = (in_slot == 8'd0) & delay_full[0] & (delay_slot[0] != 8'd255);
  assign pair_read       = in_slot[0] ? delay_pair_read[0] : ~misplaced_start;
  assign history_read    = in_valid & ~in_slot[0] & ~misplaced_start;

  always_ff @(posedge pipeline_clock) begin
    delay_slot[0]      <= in_slot;
    delay_seq[0]       <= in_seq;
    delay_tag[0]       <= in_tag;
    delay_sample[0]    <= {in_q, in_i};
    delay_pointer[0]   <= sample_pointer;
    delay_pair_read[0] <= pair_read;
    for (int s = 1; s < 3; s++) begin
      delay_slot[s]      <= delay_slot[s-1];
      delay_seq[s]       <= delay_seq[s-1];
      delay_tag[s]       <= delay_tag[s-1];
      delay_sample[s]    <= delay_sample[s-1];
      delay_pointer[s]   <= delay_pointer[s-1];
      delay_pair_read[s] <= delay_pair_read[s-1];
    end
  end

  // HISTORY MEMORIES
  logic [63:0]  history_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] history_data;       // bits 63:48 of each word stay zero
  /* verilator lint_on UNUSEDSIGNAL */

  // The even sample of a pair is the one in the first delay stage.
  assign history_write_data = {16'd0, in_q, in_i, delay_sample[0]};

  // The chip enables are cleared in reset, because synthesis gates each
  // wrapper's output register with a read flag that follows its chip enable.
  // After a main reset of two cycles the flags would stay unknown otherwise.
  for (genvar m = 0; m < 3; m++) begin : g_history
    smon_ram_128x64 u_history (
      .clk   (memory_clock),
      .en    ((history_read | (history_write & (write_pointer == m))) & rst_n),
      .we    (history_write),
      .addr  (in_slot[7:1]),
      .wdata (history_write_data),
      .rdata (history_data[64*m +: 64])
    );
  end

  // COEFFICIENT MEMORY
  logic [63:0] coefficient_data;

  assign write_issue = coef_write_req & ~in_valid & ~coef_write_done & rst_n;

  smon_ram_256x64 u_coefficients (
    .clk   (memory_clock),
    .en    ((in_valid | write_issue) & rst_n),
    .we    (~in_valid),
    .addr  (in_valid ? in_slot : coef_write_addr),
    .wdata (coef_write_data),
    .rdata (coefficient_data)
  );

  always_ff @(posedge memory_clock) begin
    if (!rst_n) begin
      coef_write_done <= 1'b0;
    end else begin
      coef_write_done <= write_issue;
    end
  end

  // READ BUFFERS
  // A macro word stays on the wrapper output until the next read's word
  // replaces it. A word still unused at that point moves into a buffer, and
  // the pipeline takes the oldest word on valid. A history word serves an
  // even slot and the odd slot after it, so it is taken at the odd slot, or at
  // the even slot when a misplaced frame start follows.
  logic consume;
  logic history_pop;
  logic coefficient_pop;

  assign consume         = in_valid & delay_full[2];
  assign history_pop     = consume & delay_pair_read[2] & (delay_slot[2][0] | ~delay_slot[1][0]);
  assign coefficient_pop = consume;

  // Only the two samples of each history word are kept.
  logic [143:0] history_pairs;

  assign history_pairs = {history_data[175:128], history_data[111:64], history_data[47:0]};

  logic [1:0]   history_issued;     // reads one and two cycles back
  logic         history_live;       // wrapper output holds an unused word
  logic         history_held;       // buffer holds an unused word
  logic [143:0] history_buffer;
  logic [143:0] history_head;
  logic         history_push;

  assign history_head = history_held ? history_buffer : history_pairs;
  assign history_push = history_issued[1] & history_live & ~(history_pop & ~history_held);

  always_ff @(posedge memory_clock) begin
    if (!rst_n) begin
      history_issued <= 2'd0;
      history_live   <= 1'b0;
      history_held   <= 1'b0;
    end else begin
      history_issued <= {history_issued[0], history_read};
      history_live   <= history_issued[1] | (history_live & ~(history_pop & ~history_held));
      history_held   <= history_push | (history_held & ~history_pop);
    end
  end

  always_ff @(posedge memory_clock) begin
    if (history_push) begin
      history_buffer <= history_pairs;
    end
  end

  logic [1:0]  coefficient_issued;
  logic        coefficient_live;
  logic [1:0]  coefficient_count;
  logic [63:0] coefficient_buffer [2];
  logic [63:0] coefficient_head;
  logic        coefficient_from_output;
  logic        coefficient_push;
  logic        coefficient_read;

  assign coefficient_read        = in_valid;
  assign coefficient_from_output = (coefficient_count == 2'd0);
  assign coefficient_head        = coefficient_from_output ? coefficient_data : coefficient_buffer[0];
  assign coefficient_push        = coefficient_issued[1] & coefficient_live &
                                   ~(coefficient_pop & coefficient_from_output);

  always_ff @(posedge memory_clock) begin
    if (!rst_n) begin
      coefficient_issued <= 2'd0;
      coefficient_live   <= 1'b0;
      coefficient_count  <= 2'd0;
    end else begin
      coefficient_issued <= {coefficient_issued[0], coefficient_read};
      coefficient_live   <= coefficient_issued[1] |
                            (coefficient_live & ~(coefficient_pop & coefficient_from_output));
      coefficient_count  <= coefficient_count - {1'b0, coefficient_pop & ~coefficient_from_output} +
                            {1'b0, coefficient_push};
    end
  end

  always_ff @(posedge memory_clock) begin
    if (coefficient_pop && !coefficient_from_output) begin
      coefficient_buffer[0] <= (coefficient_push && coefficient_count == 2'd1) ? coefficient_data :
                                                                                coefficient_buffer[1];
      if (coefficient_push && coefficient_count == 2'd2) begin
        coefficient_buffer[1] <= coefficient_data;
      end
    end else if (coefficient_push) begin
      coefficient_buffer[coefficient_count[0]] <= coefficient_data;
    end
  end

  // OPERANDS
  // Lane k of the history is pair word (pointer + k) mod 3 of the head.
  logic [143:0] lane_pairs;
  logic [23:0]  operand_sample [4];
  logic [63:0]  operand_coefficient;
  logic [7:0]   operand_slot;
  logic [7:0]   operand_seq;
  logic [2:0]   operand_tag;

  always_comb begin
    case (delay_pointer[2])
      2'd1:    lane_pairs = {history_head[47:0], history_head[143:48]};
      2'd2:    lane_pairs = {history_head[95:0], history_head[143:96]};
      default: lane_pairs = history_head;
    endcase
  end

  always_ff @(posedge pipeline_clock) begin
    for (int k = 0; k < 3; k++) begin
      operand_sample[k] <= lane_pairs[48*k + 24*delay_slot[2][0] +: 24];
    end
    operand_sample[3]   <= delay_sample[2];
    operand_coefficient <= coefficient_head;
    operand_slot        <= delay_slot[2];
    operand_seq         <= delay_seq[2];
    operand_tag         <= delay_tag[2];
  end

  // MULTIPLY
  // Each 12x16 product is split on the sample into a signed high and an
  // unsigned low six-bit part. The first stage sums the partial products of
  // lanes 0 and 1 and of lanes 2 and 3, and the second stage joins the sums.
  logic signed [22:0] high_term [8];
  logic signed [22:0] low_term  [8];
  logic signed [22:0] high_pair [4];  // I lanes 0-1, I lanes 2-3, Q lanes 0-1, Q lanes 2-3
  logic signed [22:0] low_pair  [4];
  logic [7:0]         partial_slot;
  logic [7:0]         partial_seq;
  logic [2:0]         partial_tag;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      high_term[k]     = $signed(operand_sample[k][11:6]) * $signed(operand_coefficient[16*k +: 16]);
      low_term[k]      = $signed({1'b0, operand_sample[k][5:0]}) * $signed(operand_coefficient[16*k +: 16]);
      high_term[k + 4] = $signed(operand_sample[k][23:18]) * $signed(operand_coefficient[16*k +: 16]);
      low_term[k + 4]  = $signed({1'b0, operand_sample[k][17:12]}) * $signed(operand_coefficient[16*k +: 16]);
    end
  end

  always_ff @(posedge pipeline_clock) begin
    for (int j = 0; j < 4; j++) begin
      high_pair[j] <= high_term[2*j] + high_term[2*j + 1];
      low_pair[j]  <= low_term[2*j] + low_term[2*j + 1];
    end
    partial_slot <= operand_slot;
    partial_seq  <= operand_seq;
    partial_tag  <= operand_tag;
  end

  // SUM
  logic signed [29:0] total_i;
  logic signed [29:0] total_q;
  logic [7:0]         total_slot;
  logic [7:0]         total_seq;
  logic [2:0]         total_tag;

  always_ff @(posedge pipeline_clock) begin
    total_i    <= ((30'(high_pair[0]) + 30'(high_pair[1])) <<< 6) + 30'(low_pair[0]) + 30'(low_pair[1]);
    total_q    <= ((30'(high_pair[2]) + 30'(high_pair[3])) <<< 6) + 30'(low_pair[2]) + 30'(low_pair[3]);
    total_slot <= partial_slot;
    total_seq  <= partial_seq;
    total_tag  <= partial_tag;
  end

  // STAGE TAGS
  logic [2:0] stage_full;           // operands, partial sums, totals

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      stage_full <= 3'd0;
    end else begin
      stage_full <= {stage_full[1:0], delay_full[2]};
    end
  end

  // ROUNDING
  logic        round_up_i;
  logic        round_up_q;
  logic [19:0] rounded_i;
  logic [19:0] rounded_q;

  assign round_up_i = total_i[9] & (total_i[10] | (total_i[8:0] != 9'd0));
  assign round_up_q = total_q[9] & (total_q[10] | (total_q[8:0] != 9'd0));
  assign rounded_i  = total_i[29:10] + {19'd0, round_up_i};
  assign rounded_q  = total_q[29:10] + {19'd0, round_up_q};

  // FRAME GUARD
  // A misplaced frame start cuts the frame in flight short. The cut frame is
  // completed with zero slots in the cycles of the new frame, the new frame
  // is dropped, and output resumes at the next frame start, so that every
  // frame sent on has slots 0 to 255 in order. Between frames the guard
  // waits in DROP for a slot 0 that follows a slot 255, because a frame that
  // starts misplaced is dropped by the input stage's count too.
  typedef enum logic [1:0] {
    PASS,
    FILL,
    DROP
  } guard_state_t;

  guard_state_t guard_state;
  logic [7:0]   expected_slot;
  logic [7:0]   output_seq;
  logic [2:0]   output_tag;
  logic         item_ready;
  logic         item_in_order;
  logic         emit_item;
  logic         emit_fill;

  logic [7:0]   last_item_slot;

  assign item_ready    = in_valid & stage_full[2];
  assign item_in_order = (guard_state == PASS) ? (total_slot == expected_slot) :
                         (guard_state == DROP) ? (total_slot == 8'd0) & (last_item_slot == 8'd255) : 1'b0;

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      last_item_slot <= 8'd255;
    end else if (item_ready) begin
      last_item_slot <= total_slot;
    end
  end
  assign emit_item     = item_ready & item_in_order;
  assign emit_fill     = item_ready & ~item_in_order & (guard_state != DROP);

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      guard_state   <= DROP;
      expected_slot <= 8'd0;
      output_seq    <= 8'd0;
      output_tag    <= 3'd0;
    end else if (emit_item) begin
      guard_state   <= (total_slot == 8'd255) ? DROP : PASS;
      expected_slot <= total_slot + 8'd1;
      output_seq    <= total_seq;
      output_tag    <= total_tag;
    end else if (emit_fill) begin
      guard_state   <= (expected_slot == 8'd255) ? DROP : FILL;
      expected_slot <= expected_slot + 8'd1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge memory_clock) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= emit_item | emit_fill;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    win_slot <= emit_item ? total_slot : expected_slot;
    win_seq  <= emit_item ? total_seq : output_seq;
    win_tag  <= emit_item ? total_tag : output_tag;
    win_i    <= emit_item ? rounded_i : 20'd0;
    win_q    <= emit_item ? rounded_q : 20'd0;
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks start once reset has acted, because registers start at random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(history_pop && !history_held && !history_live))
        else $error("smon_window: history word taken before it arrived");
      assert (!(coefficient_pop && coefficient_from_output && !coefficient_live))
        else $error("smon_window: coefficient word taken before it arrived");
      assert (!(history_push && history_held && !history_pop))
        else $error("smon_window: history buffer overflow");
      assert (!(coefficient_push && coefficient_count == 2'd2 && !coefficient_pop))
        else $error("smon_window: coefficient buffer overflow");
    end
  end
`endif

endmodule
