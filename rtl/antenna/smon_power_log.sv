// Power and 8-bit log power of each FFT output bin.
module smon_power_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wake,            // fft_valid may be high in the next cycle
  input  logic        fft_valid,
  input  logic [7:0]  fft_slot,
  input  logic [7:0]  fft_seq,
  input  logic [2:0]  fft_tag,
  input  logic [17:0] fft_i,
  input  logic [17:0] fft_q,
  output logic        log_valid,
  output logic        log_valid_next,  // log_valid of the next cycle
  output logic [7:0]  log_slot,
  output logic [7:0]  log_seq,
  output logic [2:0]  log_tag,
  output logic [7:0]  log_power
);

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;
  logic valid_products;
  logic valid_sums;
  logic valid_power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= wake | fft_valid | valid_products | valid_sums | valid_power;
    end
  end

  smon_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PARTIAL PRODUCTS
  // Each component is split into a signed upper and an unsigned lower 9 bits,
  // x^2 = upper^2 2^18 + upper lower 2^10 + lower^2.
  logic signed [8:0]  i_upper;
  logic signed [9:0]  i_lower;
  logic signed [8:0]  q_upper;
  logic signed [9:0]  q_lower;
  logic        [16:0] i_upper_square;
  logic signed [18:0] i_cross;
  logic        [17:0] i_lower_square;
  logic        [16:0] q_upper_square;
  logic signed [18:0] q_cross;
  logic        [17:0] q_lower_square;
  logic        [7:0]  products_slot;
  logic        [7:0]  products_seq;
  logic        [2:0]  products_tag;

  assign i_upper = fft_i[17:9];
  assign i_lower = {1'b0, fft_i[8:0]};
  assign q_upper = fft_q[17:9];
  assign q_lower = {1'b0, fft_q[8:0]};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_products <= 1'b0;
    end else begin
      valid_products <= fft_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fft_valid) begin
      i_upper_square <= 17'(i_upper * i_upper);
      i_cross        <= 19'(i_upper * i_lower);
      i_lower_square <= 18'(fft_i[8:0] * fft_i[8:0]);
      q_upper_square <= 17'(q_upper * q_upper);
      q_cross        <= 19'(q_upper * q_lower);
      q_lower_square <= 18'(fft_q[8:0] * fft_q[8:0]);
      products_slot  <= fft_slot;
      products_seq   <= fft_seq;
      products_tag   <= fft_tag;
    end
  end

  // PARTIAL SUMS
  // The upper and lower squares do not overlap, so they are joined and added
  // as one word.
  logic        [35:0] square_sum;
  logic signed [19:0] cross_sum;
  logic        [7:0]  sums_slot;
  logic        [7:0]  sums_seq;
  logic        [2:0]  sums_tag;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_sums <= 1'b0;
    end else begin
      valid_sums <= valid_products;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_products) begin
      square_sum <= {1'b0, i_upper_square, i_lower_square} + {1'b0, q_upper_square, q_lower_square};
      cross_sum  <= 20'(i_cross) + 20'(q_cross);
      sums_slot  <= products_slot;
      sums_seq   <= products_seq;
      sums_tag   <= products_tag;
    end
  end

  // POWER
  // Both components at -2^17 give exactly 2^35, so one bit more is kept.
  logic [35:0] power;
  logic [7:0]  power_slot;
  logic [7:0]  power_seq;
  logic [2:0]  power_tag;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_power <= 1'b0;
    end else begin
      valid_power <= valid_sums;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_sums) begin
      power      <= square_sum + {{6{cross_sum[19]}}, cross_sum, 10'b0};
      power_slot <= sums_slot;
      power_seq  <= sums_seq;
      power_tag  <= sums_tag;
    end
  end

  // LOG
  // Powers below 16 give 0, so the search starts at bit 4 and the exponent is
  // kept as e - 4.
  logic [4:0] exponent_offset;
  logic [3:0] fraction;
  logic       above_floor;
  logic [2:0] table_low;
  logic [7:0] log_value;

  always_comb begin
    exponent_offset = '0;
    fraction        = '0;
    for (int bit_index = 4; bit_index < 36; bit_index++) begin
      if (power[bit_index]) begin
        exponent_offset = 5'(bit_index - 4);
        fraction        = power[bit_index-1 -: 4];
      end
    end
  end

  assign above_floor = |power[35:4];

  always_comb begin
    case (fraction)
      4'd0:    table_low = 3'd0;
      4'd1:    table_low = 3'd1;
      4'd2:    table_low = 3'd1;
      4'd3:    table_low = 3'd2;
      4'd4:    table_low = 3'd3;
      4'd5:    table_low = 3'd3;
      4'd6:    table_low = 3'd4;
      4'd7:    table_low = 3'd4;
      4'd8:    table_low = 3'd5;
      4'd9:    table_low = 3'd5;
      4'd10:   table_low = 3'd6;
      4'd11:   table_low = 3'd6;
      4'd12:   table_low = 3'd6;
      4'd13:   table_low = 3'd7;
      4'd14:   table_low = 3'd7;
      default: table_low = 3'd0;
    endcase
  end

  // T[15] = 8 carries into the exponent field. The largest result is 248, so
  // no upper limit is needed.
  always_comb begin
    if (!above_floor) begin
      log_value = 8'd0;
    end else if (fraction == 4'd15) begin
      log_value = {exponent_offset + 5'd1, 3'd0};
    end else begin
      log_value = {exponent_offset, table_low};
    end
  end

  // OUTPUT
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= valid_power;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_power) begin
      log_power <= log_value;
      log_slot  <= power_slot;
      log_seq   <= power_seq;
      log_tag   <= power_tag;
    end
  end

  assign log_valid_next = valid_power;

  // CHECKS
`ifndef SYNTHESIS
  // Checks start once reset has acted, because registers start at random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  gate_open : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) fft_valid |-> gate_enable);
`endif

endmodule
