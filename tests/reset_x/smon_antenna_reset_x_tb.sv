`timescale 1ns/1ps

module smon_antenna_reset_x_tb;

  // RUN SETTINGS
  // The shortest main reset is a rst_n pulse of the top between two clk
  // edges. The top's synchronizer then holds the partition's rst_n low for
  // exactly two clk edges, so the bench does the same.
  localparam real CLK_HALF_NS = 0.4445;
  localparam int  RESET_CYCLES = 2;
  localparam int  IDLE_CYCLES = 40;
  localparam int  CHECK_CYCLES = 16;
  localparam real WATCHDOG_NS = 200.0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF_NS) clk = !clk;

  // IDLE INPUTS
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic        rx_valid = 1'b0;
  logic        rx_sof = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_select = 1'b0;
  logic [2:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic        cmd_restart = 1'b0;
  logic        cmd_release = 1'b0;
  logic        stop_valid = 1'b0;
  logic [7:0]  stop_seq = '0;
  logic        rd_start = 1'b0;
  logic        rd_kind = 1'b0;
  logic        rd_credit = 1'b0;

  // OUTPUTS
  wire [1:0]  scan_out;
  wire        cfg_done;
  wire        frame_start;
  wire [7:0]  frame_seq;
  wire        frame_error;
  wire        trig;
  wire [7:0]  trig_seq;
  wire        stop_armed;
  wire        stopped;
  wire        cmd_pending;
  wire        rd_valid;
  wire [63:0] rd_data;
  wire        rd_header;
  wire        rd_last;

  smon_antenna dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_valid    (rx_valid),
    .rx_sof      (rx_sof),
    .cfg_valid   (cfg_valid),
    .cfg_select  (cfg_select),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done),
    .cmd_restart (cmd_restart),
    .cmd_release (cmd_release),
    .stop_valid  (stop_valid),
    .stop_seq    (stop_seq),
    .frame_start (frame_start),
    .frame_seq   (frame_seq),
    .frame_error (frame_error),
    .trig        (trig),
    .trig_seq    (trig_seq),
    .stop_armed  (stop_armed),
    .stopped     (stopped),
    .cmd_pending (cmd_pending),
    .rd_start    (rd_start),
    .rd_kind     (rd_kind),
    .rd_credit   (rd_credit),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_header   (rd_header),
    .rd_last     (rd_last)
  );

  // CLOCK GATES
  // The list of gates is written from the netlist before each run.
  int gates = 0;
  int inferred_gates = 0;
  int samples = 0;
  int problems = 0;
  int unknown_gates[string];

  task automatic check_gate(string name, bit inferred, logic enable, logic gated_clock);
    gates++;
    inferred_gates += inferred;
    samples++;
    if ($isunknown(enable) || $isunknown(gated_clock)) begin
      problems++;
      unknown_gates[name]++;
      if (unknown_gates[name] == 1 && unknown_gates.num() <= 20) begin
        $display("%0.3f ns: %s gate %s: ENA %b, GCLK %b (clk %b)", $realtime, inferred ? "inferred" : "instantiated",
                 name, enable, gated_clock, clk);
      end
    end
  endtask

  task automatic check_gates();
    gates = 0;
    inferred_gates = 0;
    `include "clock_gates.svh"
  endtask

  // CONTROL OUTPUTS
  int unknown_outputs[string];

  task automatic check_output(string name, logic value);
    if ($isunknown(value)) begin
      unknown_outputs[name]++;
      if (unknown_outputs[name] == 1) begin
        $display("%0.3f ns: output %s is unknown", $realtime, name);
      end
    end
  endtask

  task automatic check_outputs();
    check_output("cfg_done", cfg_done);
    check_output("frame_start", frame_start);
    check_output("frame_error", frame_error);
    check_output("trig", trig);
    check_output("stop_armed", stop_armed);
    check_output("stopped", stopped);
    check_output("cmd_pending", cmd_pending);
    check_output("rd_valid", rd_valid);
    check_output("rd_header", rd_header);
    check_output("rd_last", rd_last);
  endtask

  // SEQUENCE
  // Each gate is sampled in the middle of both clock phases, so that a gate
  // whose latch holds an unknown enable shows it on GCLK while clk is high.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      #(CLK_HALF_NS / 2.0);
      check_gates();
      check_outputs();
      @(negedge clk);
      #(CLK_HALF_NS / 2.0);
      check_gates();
    end

    if (gates == 0) begin
      $error("RESET X FAIL: no clock gate checked");
    end else if (problems > 0) begin
      $error("RESET X FAIL: %0d of %0d clock gates with an unknown ENA or GCLK after a reset of %0d clk edges (%0d of %0d samples)",
             unknown_gates.num(), gates, RESET_CYCLES, problems, samples);
    end else if (unknown_outputs.num() > 0) begin
      $error("RESET X FAIL: %0d control outputs unknown after a reset of %0d clk edges", unknown_outputs.num(), RESET_CYCLES);
    end else begin
      $display("RESET X PASS: %0d clock gates (%0d inferred, %0d instantiated), no unknown ENA, GCLK or control output in %0d cycles after a reset of %0d clk edges and %0d idle cycles",
               gates, inferred_gates, gates - inferred_gates, CHECK_CYCLES, RESET_CYCLES, IDLE_CYCLES);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $error("RESET X FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
