// Unit testbench of the power and log stage against the reference model.
module tb_power_log;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wake = 1'b0;
  logic        fft_valid = 1'b0;
  logic [7:0]  fft_slot = '0;
  logic [7:0]  fft_seq = '0;
  logic [2:0]  fft_tag = '0;
  logic [17:0] fft_i = '0;
  logic [17:0] fft_q = '0;
  logic        log_valid;
  logic        log_valid_next;
  logic [7:0]  log_slot;
  logic [7:0]  log_seq;
  logic [2:0]  log_tag;
  logic [7:0]  log_power;

  always #5 clk = ~clk;

  smon_power_log dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .wake           (wake),
    .fft_valid      (fft_valid),
    .fft_slot       (fft_slot),
    .fft_seq        (fft_seq),
    .fft_tag        (fft_tag),
    .fft_i          (fft_i),
    .fft_q          (fft_q),
    .log_valid      (log_valid),
    .log_valid_next (log_valid_next),
    .log_slot       (log_slot),
    .log_seq        (log_seq),
    .log_tag        (log_tag),
    .log_power      (log_power)
  );

  // STIMULUS
  typedef struct {
    int slot;
    int seq;
    int level;
  } expected_t;

  expected_t expected[$];
  int        sent = 0;
  int        received = 0;
  int        errors = 0;
  int        corner[10] = '{0, 1, -1, 3, 4, -4, 131071, -131072, -131071, 65536};

  function automatic int random_component(int index);
    int value;

    if (index < 100) begin
      return corner[index % 10];
    end
    value = $signed($urandom) >>> ($urandom_range(14, 31));
    return value;
  endfunction

  task automatic drive(input int count, input int gap_percent, input int long_gap);
    bit next_valid;
    int component_i;
    int component_q;

    next_valid = 1'b1;
    wake       = 1'b1;
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge clk);
      fft_valid = next_valid;
      if (fft_valid) begin
        component_i = (sent < 100) ? corner[sent % 10] : random_component(sent);
        component_q = (sent < 100) ? corner[(sent / 10) % 10] : random_component(sent + 1);
        fft_i       = 18'(component_i);
        fft_q       = 18'(component_q);
        fft_slot    = 8'(sent);
        fft_seq     = 8'(sent / 256);
        fft_tag     = 3'(sent / 256 + 6);
        expected.push_back('{sent % 256, (sent / 256) % 256, smon_model_pkg::log_power(component_i, component_q)});
        sent++;
      end else begin
        fft_i = 18'($urandom);
        fft_q = 18'($urandom);
      end
      next_valid = ($urandom_range(0, 99) >= gap_percent);
      if (long_gap > 0 && $urandom_range(0, 199) == 0) begin
        next_valid = 1'b0;
        wake = 1'b0;
        @(negedge clk);
        fft_valid = 1'b0;
        repeat (long_gap) @(negedge clk);
        next_valid = 1'b1;
      end
      wake = next_valid;
    end
    @(negedge clk);
    fft_valid = 1'b0;
    wake = 1'b0;
  endtask

  // CHECK
  always @(posedge clk) begin
    if (rst_n && log_valid) begin
      if (expected.size() == 0) begin
        $error("log output with nothing expected");
        errors++;
      end else begin
        if (log_slot != 8'(expected[0].slot) || log_seq != 8'(expected[0].seq)
            || log_tag != 3'(expected[0].seq + 6) || int'(log_power) != expected[0].level) begin
          $error("output %0d: slot %0d seq %0d tag %0d level %0d, expected slot %0d seq %0d level %0d",
                 received, log_slot, log_seq, log_tag, log_power, expected[0].slot, expected[0].seq,
                 expected[0].level);
          errors++;
        end
        void'(expected.pop_front());
        received++;
      end
    end
  end

  // log_valid_next must announce every log_valid.
  logic log_valid_announced = 1'b0;

  always @(posedge clk) begin
    if (rst_n && log_valid && !log_valid_announced) begin
      $error("log_valid without log_valid_next in the cycle before");
      errors++;
    end
    log_valid_announced <= log_valid_next;
  end

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    drive(2000, 0, 0);
    drive(3000, 13, 0);
    drive(3000, 40, 20);
    repeat (20) @(posedge clk);

    if (expected.size() != 0) begin
      $error("%0d outputs missing", expected.size());
      errors++;
    end
    if (errors == 0 && received == sent) begin
      $display("PASS tb_power_log: %0d bins", received);
    end else begin
      $display("FAIL tb_power_log: %0d errors, %0d of %0d bins", errors, received, sent);
    end
    $finish;
  end

endmodule
