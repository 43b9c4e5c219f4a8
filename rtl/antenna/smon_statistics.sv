// Per-slot average, max-hold and min-hold traces, mask check and trigger.
module smon_statistics (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        log_valid,
  input  logic        log_valid_next,
  input  logic [7:0]  log_slot,
  input  logic [7:0]  log_seq,
  input  logic [1:0]  log_tag,
  input  logic [7:0]  log_power,
  input  logic [3:0]  frame_clean,      // indexed by log_tag
  input  logic [3:0][23:0] frame_upper, // frame number bits 31 to 8, indexed by log_tag
  input  logic        mask_enable,
  input  logic [2:0]  average_shift,
  input  logic        mask_write_req,
  input  logic [6:0]  mask_write_addr,
  input  logic [31:0] mask_write_data,
  output logic        mask_write_done,
  input  logic        trace_read_req,
  input  logic [6:0]  trace_read_addr,
  output logic        trace_read_grant,
  output logic [31:0] trace_read_seq,   // frame at this unit's input
  output logic [63:0] trace_word,       // three cycles after the grant
  output logic        trig,
  output logic [7:0]  trig_seq
);

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;
  logic read1_valid;
  logic read2_valid;
  logic read3_valid;
  logic write_valid;
  logic trace_inflight;       // trace word on its way out of the memory

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= log_valid_next | log_valid | read1_valid | read2_valid | read3_valid | write_valid
                   | trace_read_req | trace_read_grant | trace_inflight
                   | mask_write_req | mask_write_done;
    end
  end

  smon_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // FRAME STATE
  logic frame_start;
  logic table_clean;
  logic slot_clean;
  logic clean_copy;
  logic previous_frame_clean;
  logic slot_load;

  assign frame_start = log_valid & (log_slot == 8'd0);
  assign table_clean = frame_clean[log_tag];
  assign slot_clean  = frame_start ? table_clean : clean_copy;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clean_copy <= 1'b0;
    end else if (frame_start) begin
      clean_copy <= table_clean;
    end
  end

  // The first clean frame after a frame that the table did not mark clean
  // loads the traces instead of updating them.
  logic frame_load;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      previous_frame_clean <= 1'b0;
      frame_load           <= 1'b0;
    end else if (frame_start) begin
      previous_frame_clean <= table_clean;
      frame_load           <= ~previous_frame_clean;
    end
  end

  assign slot_load = frame_start ? ~previous_frame_clean : frame_load;

  // The upper bits of the frame number come from the input stage's table at the frame's
  // slot 0, which holds them until then.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      trace_read_seq <= '0;
    end else begin
      if (log_valid) begin
        trace_read_seq[7:0] <= log_seq;
      end
      if (frame_start) begin
        trace_read_seq[31:8] <= frame_upper[log_tag];
      end
    end
  end

  // MEMORY ACCESS
  logic        trace_read_enable;
  logic [6:0]  trace_read_address;
  logic        trace_write_enable;
  logic [6:0]  trace_write_address;
  logic [63:0] trace_write_data;
  logic [63:0] mask_word;
  logic        mask_write_enable;

  assign trace_read_grant   = trace_read_req & gate_enable & ~log_valid
                            & ~(trace_write_enable & (trace_write_address == trace_read_addr));
  assign trace_read_enable  = log_valid | trace_read_grant;
  assign trace_read_address = log_valid ? log_slot[6:0] : trace_read_addr;

  // A mask write to the word that is read in the same cycle waits one cycle.
  // The next slot is always in another word.
  assign mask_write_enable = mask_write_req & gate_enable
                           & ~(log_valid & (log_slot[6:0] == mask_write_addr));
  assign mask_write_done   = mask_write_enable;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      trace_inflight <= 1'b0;
    end else begin
      trace_inflight <= trace_read_grant;
    end
  end

  // The read enables are cleared in reset, because synthesis gates each
  // wrapper's output register with a read flag that follows its read enable.
  // After a main reset of two cycles the flags would stay unknown otherwise.
  smon_regfile_128x64 u_trace (
    .clk     (gated_clk),
    .rd_en   (trace_read_enable & rst_n),
    .rd_addr (trace_read_address),
    .rd_data (trace_word),
    .wr_en   (trace_write_enable),
    .wr_addr (trace_write_address),
    .wr_data (trace_write_data)
  );

  // The mask word fills half of the macro word. It is written twice, so
  // that no input register of the wrapper is tied to a constant.
  smon_regfile_128x64 u_mask (
    .clk     (gated_clk),
    .rd_en   (log_valid & rst_n),
    .rd_addr (log_slot[6:0]),
    .rd_data (mask_word),
    .wr_en   (mask_write_enable),
    .wr_addr (mask_write_addr),
    .wr_data ({mask_write_data, mask_write_data})
  );

  // READ PIPELINE
  // Three stages wait for the words read at the input.
  logic [7:0] read1_slot;
  logic [7:0] read1_seq;
  logic [7:0] read1_power;
  logic       read1_clean;
  logic       read1_load;
  logic [7:0] read2_slot;
  logic [7:0] read2_seq;
  logic [7:0] read2_power;
  logic       read2_clean;
  logic       read2_load;
  logic [7:0] read3_slot;
  logic [7:0] read3_seq;
  logic [7:0] read3_power;
  logic       read3_clean;
  logic       read3_load;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
    end else begin
      read1_valid <= log_valid;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (log_valid) begin
      read1_slot  <= log_slot;
      read1_seq   <= log_seq;
      read1_power <= log_power;
      read1_clean <= slot_clean;
      read1_load  <= slot_load;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read1_valid) begin
      read2_slot  <= read1_slot;
      read2_seq   <= read1_seq;
      read2_power <= read1_power;
      read2_clean <= read1_clean;
      read2_load  <= read1_load;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read2_valid) begin
      read3_slot  <= read2_slot;
      read3_seq   <= read2_seq;
      read3_power <= read2_power;
      read3_clean <= read2_clean;
      read3_load  <= read2_load;
    end
  end

  // MASK CHECK AND TRIGGER
  // Limits of 0 and 255 can never be passed, so they need no special case.
  logic [7:0] mask_lower;
  logic [7:0] mask_upper;
  logic       hit;
  logic       hit_seen;
  logic       first_hit;

  assign mask_lower = read3_slot[7] ? mask_word[23:16] : mask_word[7:0];
  assign mask_upper = read3_slot[7] ? mask_word[31:24] : mask_word[15:8];
  assign hit        = read3_valid & read3_clean & mask_enable
                    & ((read3_power > mask_upper) | (read3_power < mask_lower));
  assign first_hit  = hit & ((read3_slot == 8'd0) | ~hit_seen | (trig_seq != read3_seq));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hit_seen <= 1'b0;
    end else if (read3_valid) begin
      hit_seen <= (read3_slot == 8'd0) ? hit : (hit_seen | hit);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      trig     <= 1'b0;
      trig_seq <= '0;
    end else begin
      trig <= first_hit;
      if (first_hit) begin
        trig_seq <= read3_seq;
      end
    end
  end

  // TRACE UPDATE
  // A load is an update from an average of 0 with no shift.
  logic        [31:0] trace_entry;
  logic        [15:0] entry_average;
  logic        [7:0]  entry_max;
  logic        [7:0]  entry_min;
  logic        [15:0] base_average;
  logic        [7:0]  new_max;
  logic        [7:0]  new_min;
  logic        [6:0]  update_address;
  logic               update_half;
  logic signed [16:0] update_difference;
  logic        [15:0] update_average;
  logic        [2:0]  update_shift;
  logic        [7:0]  update_max;
  logic        [7:0]  update_min;
  logic        [31:0] update_other;

  assign trace_entry   = read3_slot[7] ? trace_word[63:32] : trace_word[31:0];
  assign entry_average = trace_entry[15:0];
  assign entry_max     = trace_entry[23:16];
  assign entry_min     = trace_entry[31:24];
  assign base_average  = read3_load ? 16'd0 : entry_average;
  assign new_max       = (read3_load | (read3_power > entry_max)) ? read3_power : entry_max;
  assign new_min       = (read3_load | (read3_power < entry_min)) ? read3_power : entry_min;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read3_valid & read3_clean;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read3_valid & read3_clean) begin
      update_address    <= read3_slot[6:0];
      update_half       <= read3_slot[7];
      update_difference <= $signed({1'b0, read3_power, 8'd0}) - $signed({1'b0, base_average});
      update_average    <= base_average;
      update_shift      <= read3_load ? 3'd0 : average_shift;
      update_max        <= new_max;
      update_min        <= new_min;
      update_other      <= read3_slot[7] ? trace_word[31:0] : trace_word[63:32];
    end
  end

  // Round half to even: the shifted-out bits decide, and a tie goes to the
  // even quotient.
  logic signed [16:0] quotient;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic        [15:0] average_sum;
  logic        [31:0] updated_entry;

  assign quotient = update_difference >>> update_shift;

  always_comb begin
    guard  = 1'b0;
    sticky = 1'b0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (bit_index + 1 == int'(update_shift)) begin
        guard = update_difference[bit_index];
      end else if (bit_index + 1 < int'(update_shift)) begin
        sticky = sticky | update_difference[bit_index];
      end
    end
  end

  assign round_up      = guard & (sticky | quotient[0]);

  // The new average lies between the old one and 256 L, so 16 bits hold it.
  assign average_sum   = update_average + 16'(quotient) + 16'(round_up);
  assign updated_entry = {update_min, update_max, average_sum};

  // WRITE BACK
  // The other slot of the word is 128 valid slots away, so the word read
  // four cycles ago is still current.
  assign trace_write_enable  = write_valid;
  assign trace_write_address = update_address;
  assign trace_write_data    = update_half ? {updated_entry, update_other} : {update_other, updated_entry};

  // CHECKS
`ifndef SYNTHESIS
  // Checks start once reset has acted, because registers start at random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  gate_open : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) log_valid |-> gate_enable);

  mask_collision : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    !(log_valid & mask_write_enable & (log_slot[6:0] == mask_write_addr)));

  trace_collision : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    !(trace_read_enable & trace_write_enable & (trace_read_address == trace_write_address)));
`endif

endmodule
