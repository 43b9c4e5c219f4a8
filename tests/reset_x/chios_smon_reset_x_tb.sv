`timescale 1ns/1ps

module chios_smon_reset_x_tb;

  // RUN SETTINGS
  localparam real CLK_HALF_NS = 0.4445;
  localparam real PCLK_HALF_NS = 2.5;
  localparam int  MAIN_RESET_EDGES = 2;
  localparam int  RESET_PCLK_CYCLES = 4;
  localparam int  IDLE_PCLK_CYCLES = 40;
  localparam real WATCHDOG_NS = 5000.0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b0;
  logic clk_checking = 1'b0;
  logic pclk_checking = 1'b0;

  always #(CLK_HALF_NS) clk = !clk;

  // The APB clock starts a quarter period late so that its edges never meet the main clock's.
  initial begin
    #(PCLK_HALF_NS / 2.0);
    forever #(PCLK_HALF_NS) pclk = !pclk;
  end

  // IDLE INPUTS
  logic [11:0] rx_i [8];
  logic [11:0] rx_q [8];
  logic [7:0]  rx_valid = '0;
  logic [7:0]  rx_sof = '0;
  logic        axis_tready = 1'b1;
  logic        trig_in = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [17:0] scan_in = '0;

  initial begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      rx_i[antenna] = '0;
      rx_q[antenna] = '0;
    end
  end

  // OUTPUTS
  wire [63:0] axis_tdata;
  wire        axis_tvalid;
  wire        axis_tlast;
  wire        axis_tuser;
  wire        trig_out;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  wire [17:0] scan_out;

  chios_smon dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rx0_i       (rx_i[0]),
    .rx0_q       (rx_q[0]),
    .rx0_valid   (rx_valid[0]),
    .rx0_sof     (rx_sof[0]),
    .rx1_i       (rx_i[1]),
    .rx1_q       (rx_q[1]),
    .rx1_valid   (rx_valid[1]),
    .rx1_sof     (rx_sof[1]),
    .rx2_i       (rx_i[2]),
    .rx2_q       (rx_q[2]),
    .rx2_valid   (rx_valid[2]),
    .rx2_sof     (rx_sof[2]),
    .rx3_i       (rx_i[3]),
    .rx3_q       (rx_q[3]),
    .rx3_valid   (rx_valid[3]),
    .rx3_sof     (rx_sof[3]),
    .rx4_i       (rx_i[4]),
    .rx4_q       (rx_q[4]),
    .rx4_valid   (rx_valid[4]),
    .rx4_sof     (rx_sof[4]),
    .rx5_i       (rx_i[5]),
    .rx5_q       (rx_q[5]),
    .rx5_valid   (rx_valid[5]),
    .rx5_sof     (rx_sof[5]),
    .rx6_i       (rx_i[6]),
    .rx6_q       (rx_q[6]),
    .rx6_valid   (rx_valid[6]),
    .rx6_sof     (rx_sof[6]),
    .rx7_i       (rx_i[7]),
    .rx7_q       (rx_q[7]),
    .rx7_valid   (rx_valid[7]),
    .rx7_sof     (rx_sof[7]),
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .axis_tlast  (axis_tlast),
    .axis_tuser  (axis_tuser),
    .trig_in     (trig_in),
    .trig_out    (trig_out),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // UNKNOWN OUTPUTS
  int problems = 0;
  int clk_samples = 0;
  int pclk_samples = 0;

  task automatic report_unknown(string name);
    problems++;
    if (problems <= 20) begin
      $display("%0.3f ns: %s is unknown", $realtime, name);
    end
  endtask

  always @(posedge clk) begin
    if (clk_checking) begin
      clk_samples++;
      if ($isunknown(axis_tvalid)) report_unknown("axis_tvalid");
      if ($isunknown(axis_tlast)) report_unknown("axis_tlast");
      if ($isunknown(axis_tuser)) report_unknown("axis_tuser");
      if ($isunknown(trig_out)) report_unknown("trig_out");
      if (axis_tvalid === 1'b1 && $isunknown(axis_tdata)) begin
        report_unknown($sformatf("axis_tdata (%h) with axis_tvalid", axis_tdata));
      end
    end
  end

  always @(posedge pclk) begin
    if (pclk_checking) begin
      pclk_samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready");
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr");
      if ($isunknown(irq)) report_unknown("irq");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata)) begin
        report_unknown($sformatf("apb_prdata (%h) of a completed read", apb_prdata));
      end
    end
  end

  // PARTITION RESET
  int partition_reset_edges = 0;

  always @(posedge clk) begin
    if (dut.u_ant0.rst_n === 1'b0) partition_reset_edges++;
  end

  // APB ACCESSES
  int accesses = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= 4'hf;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    $display("%0.3f ns: APB %s 0x%03h: data %h, error %b", $realtime, write ? "write" : "read ", address,
             write ? data : apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    accesses++;
  endtask

  // MAIN RESET
  // The shortest main reset: a rst_n pulse that falls and rises before the
  // first clk edge. The synchronizer alone then holds the main domain in
  // reset, for two clk edges. The design's assertions are held off until
  // then, because the partitions' registered reset is unknown at the first
  // edge and does not disable them.
  initial begin
    $assertoff(0, dut);
    #(CLK_HALF_NS / 4.0);
    rst_n = 1'b0;
    #(CLK_HALF_NS / 2.0);
    rst_n = 1'b1;
    repeat (MAIN_RESET_EDGES) @(posedge clk);
    @(negedge clk);
    clk_checking = 1'b1;
    $asserton(0, dut);
  end

  // SEQUENCE
  initial begin
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk);
    presetn = 1'b1;
    pclk_checking = 1'b1;

    repeat (IDLE_PCLK_CYCLES) @(posedge pclk);
    apb_access(1'b0, 12'h000, '0);  // ID
    apb_access(1'b0, 12'h014, '0);  // STATUS
    apb_access(1'b1, 12'h01c, 32'h0000_001f);  // every interrupt enabled
    apb_access(1'b1, 12'h004, 32'h0000_00ff);  // every antenna enabled
    apb_access(1'b0, 12'h014, '0);
    apb_access(1'b0, 12'h018, '0);  // IRQ_STATUS
    apb_access(1'b0, 12'h020, '0);  // FRAME_COUNT
    apb_access(1'b0, 12'h0fc, '0);  // unmapped
    repeat (IDLE_PCLK_CYCLES) @(posedge pclk);

    if (partition_reset_edges != MAIN_RESET_EDGES) begin
      $error("RESET X FAIL: the partitions saw %0d clk edges of reset, not %0d", partition_reset_edges,
             MAIN_RESET_EDGES);
    end else if (problems > 0) begin
      $error("RESET X FAIL: %0d unknown output samples", problems);
    end else if (clk_samples == 0 || pclk_samples == 0 || accesses != 8) begin
      $error("RESET X FAIL: %0d clk and %0d pclk samples, %0d accesses", clk_samples, pclk_samples, accesses);
    end else begin
      $display("RESET X PASS: %0d clk and %0d pclk samples, %0d accesses, no unknown output after a main reset of %0d clk edges",
               clk_samples, pclk_samples, accesses, partition_reset_edges);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $error("RESET X FAIL: watchdog at %0.1f ns, %0d accesses done", $realtime, accesses);
    $finish;
  end

endmodule
