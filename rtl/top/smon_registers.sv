// Register file, command decode and interrupt status in the main clock domain.
module smon_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ACCESS FROM THE BRIDGE
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,    // word address
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_strobe,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // CONFIGURATION
  output logic [31:0] control,
  output logic [4:0]  post_count,
  output logic [31:0] coef_lo,
  output logic [31:0] coef_hi,
  output logic [31:0] mask_data,
  output logic        start_control,
  output logic        start_coefficient,
  output logic        start_mask,
  input  logic        cfg_finished,

  // COMMANDS
  output logic        restart_request,
  output logic        arm_request,
  output logic        release_request,
  output logic        trigger_request,
  output logic        readout_start,
  output logic [7:0]  readout_mask,
  output logic        readout_kind,

  // STATUS
  input  logic        armed,
  input  logic        stop_pending,
  input  logic        frozen,
  input  logic        readout_busy,
  input  logic        restart_pending,
  input  logic        release_pending,
  input  logic [7:0]  stopped,
  input  logic [31:0] frame_count,
  input  logic [31:0] trigger_frame,
  input  logic [31:0] stop_frame,
  input  logic [9:0]  trigger_source,
  input  logic [3:0]  freeze_latency,

  // EVENTS
  input  logic        frozen_event,
  input  logic        readout_done_event,
  input  logic [7:0]  misaligned,
  input  logic [7:0]  frame_error,
  output logic        irq_level
);

  // ADDRESS MAP
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] CONTROL_ADDRESS = 10'h001;
  localparam logic [9:0] POST_TRIGGER_ADDRESS = 10'h002;
  localparam logic [9:0] COMMAND_ADDRESS = 10'h003;
  localparam logic [9:0] READOUT_ADDRESS = 10'h004;
  localparam logic [9:0] STATUS_ADDRESS = 10'h005;
  localparam logic [9:0] IRQ_STATUS_ADDRESS = 10'h006;
  localparam logic [9:0] IRQ_ENABLE_ADDRESS = 10'h007;
  localparam logic [9:0] FRAME_COUNT_ADDRESS = 10'h008;
  localparam logic [9:0] TRIGGER_FRAME_ADDRESS = 10'h009;
  localparam logic [9:0] STOP_FRAME_ADDRESS = 10'h00A;
  localparam logic [9:0] TRIGGER_SOURCE_ADDRESS = 10'h00B;
  localparam logic [9:0] ERROR_DETAIL_ADDRESS = 10'h00C;
  localparam logic [9:0] FREEZE_LATENCY_ADDRESS = 10'h00D;
  localparam logic [9:0] COEF_LO_ADDRESS = 10'h010;
  localparam logic [9:0] COEF_HI_ADDRESS = 10'h011;
  localparam logic [9:0] COEF_WRITE_ADDRESS = 10'h012;
  localparam logic [9:0] MASK_DATA_ADDRESS = 10'h014;
  localparam logic [9:0] MASK_WRITE_ADDRESS = 10'h015;

  localparam logic [31:0] ID_VALUE = 32'h534D_4F4E;

  function automatic logic [31:0] with_strobes(logic [31:0] current, logic [31:0] written, logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        current[8 * lane +: 8] = written[8 * lane +: 8];
      end
    end
    return current;
  endfunction

  // 32/100 is taken as 328/1024. This is exact for 0 to 100 percent, because 32p/100
  // never has a fraction above 24/25 and the error stays below 1/32.
  function automatic logic [4:0] percent_to_frames(logic [6:0] percent);
    logic [6:0]  limited;
    logic [15:0] scaled;
    limited = (percent > 7'd100) ? 7'd100 : percent;
    scaled = {9'd0, limited} * 16'd328;
    return (scaled[15:10] > 6'd31) ? 5'd31 : scaled[14:10];
  endfunction

  // DECODE
  logic write;
  logic read;
  logic mapped;
  logic configures;

  assign write = access_valid && access_write;
  assign read = access_valid && !access_write;

  always_comb begin
    case (access_address)
      ID_ADDRESS, CONTROL_ADDRESS, POST_TRIGGER_ADDRESS, COMMAND_ADDRESS, READOUT_ADDRESS,
      STATUS_ADDRESS, IRQ_STATUS_ADDRESS, IRQ_ENABLE_ADDRESS, FRAME_COUNT_ADDRESS,
      TRIGGER_FRAME_ADDRESS, STOP_FRAME_ADDRESS, TRIGGER_SOURCE_ADDRESS, ERROR_DETAIL_ADDRESS,
      FREEZE_LATENCY_ADDRESS, COEF_LO_ADDRESS, COEF_HI_ADDRESS, COEF_WRITE_ADDRESS,
      MASK_DATA_ADDRESS, MASK_WRITE_ADDRESS: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  assign configures = (access_address == CONTROL_ADDRESS) || (access_address == COEF_WRITE_ADDRESS)
                   || (access_address == MASK_WRITE_ADDRESS);

  // READ-WRITE REGISTERS
  // Each has its own clock gate, opened by a write to it or by reset.
  logic [6:0] post_trigger;
  logic [4:0] irq_enable;
  logic       control_clk;
  logic       post_clk;
  logic       irq_enable_clk;
  logic       coef_lo_clk;
  logic       coef_hi_clk;
  logic       mask_data_clk;

  smon_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == CONTROL_ADDRESS)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      control <= 32'd0;
    end else begin
      control <= with_strobes(control, access_wdata, access_strobe) & 32'h0007_FFFF;
    end
  end

  smon_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == POST_TRIGGER_ADDRESS)),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk) begin
    if (!rst_n) begin
      post_trigger <= 7'd0;
      post_count <= 5'd0;
    end else if (access_strobe[0]) begin
      post_trigger <= access_wdata[6:0];
      post_count <= percent_to_frames(access_wdata[6:0]);
    end
  end

  smon_clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == IRQ_ENABLE_ADDRESS)),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!rst_n) begin
      irq_enable <= 5'd0;
    end else if (access_strobe[0]) begin
      irq_enable <= access_wdata[4:0];
    end
  end

  smon_clock_gate u_coef_lo_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == COEF_LO_ADDRESS)),
    .test_enable (scan_en),
    .gated_clk   (coef_lo_clk)
  );

  always_ff @(posedge coef_lo_clk) begin
    if (!rst_n) begin
      coef_lo <= 32'd0;
    end else begin
      coef_lo <= with_strobes(coef_lo, access_wdata, access_strobe);
    end
  end

  smon_clock_gate u_coef_hi_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == COEF_HI_ADDRESS)),
    .test_enable (scan_en),
    .gated_clk   (coef_hi_clk)
  );

  always_ff @(posedge coef_hi_clk) begin
    if (!rst_n) begin
      coef_hi <= 32'd0;
    end else begin
      coef_hi <= with_strobes(coef_hi, access_wdata, access_strobe);
    end
  end

  smon_clock_gate u_mask_data_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == MASK_DATA_ADDRESS)),
    .test_enable (scan_en),
    .gated_clk   (mask_data_clk)
  );

  always_ff @(posedge mask_data_clk) begin
    if (!rst_n) begin
      mask_data <= 32'd0;
    end else begin
      mask_data <= with_strobes(mask_data, access_wdata, access_strobe);
    end
  end

  // COMMANDS
  logic command_write;
  logic readout_write;
  logic readout_refused;
  logic command_error;

  assign command_write = write && (access_address == COMMAND_ADDRESS);
  assign readout_write = write && (access_address == READOUT_ADDRESS);
  assign readout_refused = readout_busy || (!access_wdata[8] && !frozen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_request <= 1'b0;
      arm_request <= 1'b0;
      release_request <= 1'b0;
      trigger_request <= 1'b0;
      readout_start <= 1'b0;
      readout_mask <= 8'd0;
      readout_kind <= 1'b0;
      command_error <= 1'b0;
      start_control <= 1'b0;
      start_coefficient <= 1'b0;
      start_mask <= 1'b0;
    end else begin
      restart_request <= command_write && access_wdata[0];
      arm_request <= command_write && access_wdata[1];
      release_request <= command_write && access_wdata[2];
      trigger_request <= command_write && access_wdata[3];
      readout_start <= readout_write && !readout_refused;
      command_error <= readout_write && readout_refused;
      if (readout_write) begin
        readout_mask <= access_wdata[7:0];
        readout_kind <= access_wdata[8];
      end
      start_control <= write && (access_address == CONTROL_ADDRESS);
      start_coefficient <= write && (access_address == COEF_WRITE_ADDRESS);
      start_mask <= write && (access_address == MASK_WRITE_ADDRESS);
    end
  end

  // INTERRUPTS AND ERRORS
  // A set in the same cycle as a write-one-to-clear wins, so no event is lost.
  logic [4:0]  irq_status;
  logic [15:0] error_detail;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic [15:0] error_clear;

  assign irq_set = {command_error, (frame_error != 8'd0), (misaligned != 8'd0), readout_done_event, frozen_event};
  assign irq_clear = (write && access_address == IRQ_STATUS_ADDRESS && access_strobe[0]) ? access_wdata[4:0] : 5'd0;
  assign error_clear = (write && access_address == ERROR_DETAIL_ADDRESS)
                     ? (access_wdata[15:0] & {{8{access_strobe[1]}}, {8{access_strobe[0]}}}) : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      error_detail <= 16'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      error_detail <= (error_detail & ~error_clear) | {misaligned, frame_error};
      irq_level <= (irq_status & irq_enable) != 5'd0;
    end
  end

  // READ DATA
  logic [31:0] read_data;
  logic [31:0] status;

  assign status = {16'd0, stopped, 2'b00, release_pending, restart_pending, readout_busy, frozen, stop_pending, armed};

  always_comb begin
    case (access_address)
      ID_ADDRESS: read_data = ID_VALUE;
      CONTROL_ADDRESS: read_data = control;
      POST_TRIGGER_ADDRESS: read_data = {25'd0, post_trigger};
      STATUS_ADDRESS: read_data = status;
      IRQ_STATUS_ADDRESS: read_data = {27'd0, irq_status};
      IRQ_ENABLE_ADDRESS: read_data = {27'd0, irq_enable};
      FRAME_COUNT_ADDRESS: read_data = frame_count;
      TRIGGER_FRAME_ADDRESS: read_data = trigger_frame;
      STOP_FRAME_ADDRESS: read_data = stop_frame;
      TRIGGER_SOURCE_ADDRESS: read_data = {22'd0, trigger_source};
      ERROR_DETAIL_ADDRESS: read_data = {16'd0, error_detail};
      FREEZE_LATENCY_ADDRESS: read_data = {28'd0, freeze_latency};
      COEF_LO_ADDRESS: read_data = coef_lo;
      COEF_HI_ADDRESS: read_data = coef_hi;
      MASK_DATA_ADDRESS: read_data = mask_data;
      default: read_data = 32'd0;
    endcase
  end

  // RESPONSE
  // Writes that reach the partitions answer only when the configuration bus has finished.
  logic waiting_cfg;
  logic respond_now;
  logic response_clk;

  assign respond_now = access_valid && !(write && mapped && configures);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_cfg <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= respond_now || (waiting_cfg && cfg_finished);
      if (access_valid && !respond_now) begin
        waiting_cfg <= 1'b1;
      end else if (cfg_finished) begin
        waiting_cfg <= 1'b0;
      end
    end
  end

  smon_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    access_error <= !mapped;
    access_rdata <= (read && mapped) ? read_data : 32'd0;
  end

endmodule
